# deliberate test bug: pkt_in_data[5] of the release 1.2 layout moved one M5
# track east, off the slot that release 1.1 fixed
import re

from built_file import read, replace

path = "build/rel12/flow/results/asap7/portia_blw/base/6_final.def"
pin = "pkt_in_data[5]"
pitch = 48

text = read(path)
start = text.index("\nPINS ")
end = text.index("\nEND PINS", start)
pins = text[start:end]
match = re.search(r"(^\s*-\s+" + re.escape(pin) + r"\s.*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))", pins, re.M | re.S)
if not match:
    raise SystemExit(f"{path}: no placed pin {pin}")

moved = f"{match.group(1)}{int(match.group(2)) + pitch} {match.group(3)}{match.group(4)}"
pins = pins[:match.start()] + moved + pins[match.end():]
replace(path, text[:start] + pins + text[end:])
print(f"pin moved: {pin} one M5 track ({pitch} database units) east in {path}")
