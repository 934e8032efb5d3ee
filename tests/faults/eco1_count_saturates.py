from built_file import read, replace

# the clip count saturating at 0xFFFF instead of wrapping, in the patched copy
path = "build/eco1/src/rtl/blw_far_config.sv"
text = read(path)
line = "clip_count <= clip_count + 16'(frame_clipped);"
if text.count(line) != 1:
    raise SystemExit(f"{path}: the count's update line is not there once")
replace(path, text.replace(line, "clip_count <= clip_count + 16'(frame_clipped && clip_count != 16'hFFFF);"))
print(f"clip count: saturates at 0xFFFF in {path}")
