import re

from built_file import read, replace

path = "build/flow/results/asap7/portia_blw/base/6_final.v"
text = read(path)
flops = list(re.finditer(r"^\s*SDF\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S))
outputs = {}
for flop in flops:
    output = re.search(r"\.QN\(\s*([^()\s]+)\s*\)", flop.group(2))
    if output:
        outputs[output.group(1)] = flop.group(1)

# the first flop whose scan input comes straight from another flop: that link is cut and tied low
for flop in flops:
    link = re.search(r"\.SI\(\s*([^()\s]+)\s*\)", flop.group(2))
    if link and link.group(1) in outputs:
        break
else:
    raise SystemExit(f"{path}: no scan flop takes its scan input straight from another")
start = flop.start(2) + link.start()
end = flop.start(2) + link.end()

replace(path, text[:start] + ".SI(1'b0)" + text[end:])
print(f"scan link: {outputs[link.group(1)]} to {flop.group(1)} cut, scan input tied low in {path}")
