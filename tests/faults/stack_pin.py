import re

from built_file import read, replace

path = "build/views/portia_blw.lef"
pin = "pkt_in_data[5]"
pitches = {"M5": 0.048, "M7": 0.064}

text = read(path)
match = re.search(r"^\s*PIN " + re.escape(pin) + r"\s*$(.*?)^\s*END " + re.escape(pin) + r"\s*$", text, re.M | re.S)
if not match:
    raise SystemExit(f"{path}: no pin {pin}")
body = match.group(1)
layer = re.search(r"LAYER (\w+) ;", body)
if not layer or layer.group(1) not in pitches:
    raise SystemExit(f"{path}: pin {pin} is on none of {', '.join(pitches)}")
pitch = pitches[layer.group(1)]


# one track east, off its south twin
def move(rect):
    x1, y1, x2, y2 = (float(value) for value in rect.group(1).split())
    return f"RECT  {x1 + pitch:.3f} {y1:g} {x2 + pitch:.3f} {y2:g} ;"


moved, count = re.subn(r"RECT\s+([-\d.\s]+?)\s*;", move, body)
if count == 0:
    raise SystemExit(f"{path}: pin {pin} has no shape")

replace(path, text[:match.start(1)] + moved + text[match.end(1):])
print(f"stack pin: {pin} moved one {layer.group(1)} track ({pitch:g} um) east in {path}")
