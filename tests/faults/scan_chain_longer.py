# deliberate test bug: two consecutive flops of one compute chain are moved into another
# by their SI pins in the DEF's NETS section, so that chain is two flops longer and the
# first two flops shorter, as a restitch that lost a chain's balance would leave them
import re
import sys

from built_file import read, replace

source = sys.argv[1] if len(sys.argv) > 1 else "build/flow/results/asap7/portia_blw/base/6_final.def"
target = sys.argv[2] if len(sys.argv) > 2 else source
FLOP = re.compile(r"^SDF[HL]x")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")

text = read(source)
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
masters = dict(re.findall(r"^\s*- (\S+) (\S+)", components, re.M))
nets_start = text.index("\nNETS ")
nets_end = text.index("\nEND NETS")

# connections of every net, with the span of its connection list
nets = {}
pin_net = {}
for statement in re.finditer(r"^\s*- (\S+)(.*?);\s*$", text[nets_start:nets_end], re.M | re.S):
    body = statement.group(2)
    cut = re.search(r"\s\+\s", body)
    header = body[:cut.start()] if cut else body
    name = statement.group(1)
    start = nets_start + statement.start(2)
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header)
    nets[name] = (start, start + len(header), connections)
    for inst, pin in connections:
        pin_net[(inst, pin)] = name
if not nets:
    raise SystemExit(f"{source}: no NETS section")


def scan_load(net, depth=0):
    for inst, pin in nets[net][2]:
        if pin == "SI" and FLOP.match(masters.get(inst, "")):
            return inst
    if depth < 32:
        for inst, pin in nets[net][2]:
            if pin == "A" and REPEATER.match(masters.get(inst, "")) and (inst, "Y") in pin_net:
                found = scan_load(pin_net[(inst, "Y")], depth + 1)
                if found:
                    return found
    return None


def chain(index):
    net = pin_net.get(("PIN", f"scan_in[{index}]"))
    if net is None:
        raise SystemExit(f"{source}: scan_in[{index}] is on no net")
    flops = []
    while len(flops) <= len(masters):
        flop = scan_load(net)
        if flop is None or (flop, "QN") not in pin_net:
            if flop:
                flops.append(flop)
            break
        flops.append(flop)
        net = pin_net[(flop, "QN")]
    return flops


shorter, longer = chain(0), chain(1)
if len(shorter) < 16 or len(longer) < 16:
    raise SystemExit(f"{source}: chains 0 and 1 hold {len(shorter)} and {len(longer)} flops")

# first, second and the flop after them leave chain 0; they go ahead of a flop of chain 1
first, second, after = shorter[10], shorter[11], shorter[12]
ahead = longer[11]
moves = [(after, pin_net[(first, "SI")]), (first, pin_net[(ahead, "SI")]), (ahead, pin_net[(after, "SI")])]

edits = []
for inst, net in moves:
    old = pin_net[(inst, "SI")]
    start, end, _ = nets[old]
    found = re.search(r"\(\s*" + re.escape(inst) + r"\s+SI\s*\)", text[start:end])
    if not found:
        raise SystemExit(f"{source}: {inst} SI not found on {old}")
    edits.append((start + found.start(), start + found.end(), ""))
    edits.append((nets[net][0], nets[net][0], f" ( {inst} SI )"))
for start, end, new in sorted(edits, key=lambda edit: (edit[0], edit[1]), reverse=True):
    text = text[:start] + new + text[end:]

replace(target, text)
print(f"scan chain longer: {first} and {second} moved from chain 0 ({len(shorter)} flops) ahead of {ahead} "
      f"in chain 1 ({len(longer)} flops), in {target}")
