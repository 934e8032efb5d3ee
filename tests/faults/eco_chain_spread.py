import re

from built_file import read, replace

# the ECO's new registers all taken out of their chains and strung together
# ahead of the first one's successor, as an insertion that ignored the
# chains' balance would leave them
path = "build/eco1/flow/results/asap7/portia_blw/base/6_final.v"
report = "build/eco1/flow/reports/asap7/portia_blw/base/5_4_eco1.rpt"
new = [line.split()[1].replace("\\", "") for line in read(report).splitlines() if line.startswith("added ") and line.endswith(" register")]
if len(new) < 2:
    raise SystemExit(f"{report}: fewer than two new registers")

text = read(path)


def statement(name):
    match = re.search(r"^\s*SDF\w+\s+" + re.escape("\\" + name if not re.fullmatch(r"\w+", name) else name)
                      + r"\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        raise SystemExit(f"{path}: register {name} not found")
    return match


def pin(name, which):
    body = statement(name)
    found = re.search(r"\." + which + r"\(\s*([^()\s]+)\s*\)", body.group(1))
    if not found:
        raise SystemExit(f"{path}: {name} has no {which}")
    return found.group(1), body.start(1) + found.start(1), body.start(1) + found.end(1)


def set_si(name, net):
    global text
    _, start, end = pin(name, "SI")
    text = text[:start] + net + text[end:]


def successor(net):
    loads = [m for m in re.finditer(r"^\s*SDF\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S)
             if re.search(r"\.SI\(\s*" + re.escape(net) + r"\s*\)", m.group(2))]
    if len(loads) != 1:
        raise SystemExit(f"{path}: the link from {net} reaches {len(loads)} scan inputs, not one")
    return loads[0].group(1).lstrip("\\")


# each new register out of its chain
anchor = None
for name in new:
    link, _, _ = pin(name, "SI")
    output, _, _ = pin(name, "QN")
    following = successor(output)
    set_si(following, link)
    set_si(name, "1'b0")
    if anchor is None and following not in new:
        anchor = following
if anchor is None:
    raise SystemExit(f"{path}: every new register is followed by another")

# all of them ahead of one released register
previous, _, _ = pin(anchor, "SI")
for name in new:
    set_si(name, previous)
    previous, _, _ = pin(name, "QN")
set_si(anchor, previous)
replace(path, text)
print(f"chain spread: {len(new)} new registers strung ahead of {anchor} in {path}")
