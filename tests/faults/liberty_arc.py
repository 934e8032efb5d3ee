import re

from built_file import read, replace

path = "build/views/portia_blw_ss.lib"
port = "pkt_out_valid"
shift_ps = 6.0
number = re.compile(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?")

text = read(path)
pin = re.search(r'\n\s*pin\s*\(\s*"?' + re.escape(port) + r'"?\s*\)\s*\{', text)
if not pin:
    raise SystemExit(f"{path}: no pin {port}")
pin_end = text.find("\n    pin", pin.end())
pin_end = len(text) if pin_end < 0 else pin_end

# the late rise arc: of the pin's clock-to-output groups, the one with the larger cell_rise
tables = []
for table in re.finditer(r"cell_rise\s*\(\w*\)\s*\{\s*values\s*\((.*?)\);", text[pin.end():pin_end], re.S):
    largest = max(float(value) for value in number.findall(table.group(1)))
    tables.append((largest, pin.end() + table.start(1), pin.end() + table.end(1)))
if not tables:
    raise SystemExit(f"{path}: pin {port} has no cell_rise table")
_, start, end = max(tables)

moved = number.sub(lambda value: f"{float(value.group(0)) + shift_ps:.2f}", text[start:end])
replace(path, text[:start] + moved + text[end:])
print(f"liberty arc: {port} late rise in {path} moved by {shift_ps:g} ps")
