import re

from built_file import read, replace

path = "build/flow/results/asap7/portia_blw/base/6_final.v"
text = read(path)

# the first scan flop on the scan enable tree keeps its links but has SE tied low, so it captures D while the chain shifts
for flop in re.finditer(r"^\s*SDF\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
    enable = re.search(r"\.SE\(\s*([^()\s']+)\s*\)", flop.group(2))
    if enable:
        break
else:
    raise SystemExit(f"{path}: no scan flop has its SE on a net")
start = flop.start(2) + enable.start()
end = flop.start(2) + enable.end()

replace(path, text[:start] + ".SE(1'b0)" + text[end:])
print(f"scan enable: SE of {flop.group(1)} taken off {enable.group(1)} and tied low in {path}")
