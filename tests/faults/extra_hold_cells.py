# deliberate test bug: 940 hold buffers more than the layout needs, one in each of the
# first 940 scan links of the final netlist, so that the hold-cell count is over its limit
import os
import re
import sys

from built_file import read, replace

COUNT = 940

if len(sys.argv) > 1:
    path = sys.argv[1]
else:
    path = os.environ.get("HOLD_FAULT_NETLIST", "build/eco1/flow/results/asap7/portia_blw/base/6_final.v")
text = read(path)

links = []
for flop in re.finditer(r"^\s*SDF\w+\s+(?:\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
    link = re.search(r"\.SI\(\s*([A-Za-z_][\w$]*(?:\[\d+\])?)\s*\)", flop.group(1))
    if link:
        links.append((flop.start(1) + link.start(1), flop.start(1) + link.end(1), link.group(1)))
    if len(links) == COUNT:
        break
if len(links) < COUNT:
    raise SystemExit(f"{path}: {len(links)} scan links found, {COUNT} needed")

# each scan input moves to a new net behind its own buffer
wires = []
buffers = []
for index, (start, end, net) in reversed(list(enumerate(links))):
    text = text[:start] + f"hold_fault_net{index}" + text[end:]
    wires.append(f" wire hold_fault_net{index};\n")
    buffers.append(f" BUFx2_ASAP7_75t_R hold_fault{index} (.A({net}),\n    .Y(hold_fault_net{index}));\n")

declarations = list(re.finditer(r"^\s*wire\s[^;]*;\n", text, re.M))
if not declarations:
    raise SystemExit(f"{path}: no wire declaration")
last = declarations[-1].end()
end = text.rindex("endmodule")
text = text[:last] + "".join(wires) + text[last:end] + "".join(buffers) + text[end:]

replace(path, text)
print(f"extra hold cells: {COUNT} BUFx2_ASAP7_75t_R hold_fault* added on scan links in {path}")
