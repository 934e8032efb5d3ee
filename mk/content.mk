# Stages restart when the content of an input changes, not its date. Each
# input named through $(call content,FILES) is stood for by a stamp that holds
# its hash and is rewritten only when the hash changes, so a fresh clone
# beside a kept build folder redoes only what its changed files feed. The
# hash is written to a file of the shell's own, since two makes can run side
# by side.
CONTENT_DIR := build/content
content = $(foreach file,$(1),$(CONTENT_DIR)/$(file).sha256)

$(CONTENT_DIR)/%.sha256: % content-force
	@mkdir -p $(dir $@)
	@sha256sum $< | cut -d' ' -f1 > $@.new.$$$$ && \
		if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

.PHONY: content-force
content-force: ;
