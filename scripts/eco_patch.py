#!/usr/bin/env python3
import argparse
import collections
import gzip
import hashlib
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, NetlistError  # noqa: E402

TOP = "portia_blw"
OUTPUT_PINS = {"Y", "QN", "CON", "SN", "GCLK", "L", "H", "rd_out"}
CLOCK_PINS = {"CLK", "clk"}
SCAN_PINS = {"SI", "SE"}
BUS_PINS = {"rd_out", "wd_in", "addr_in"}


def cell_kind(master):
    if master.startswith(("DFF", "SDF")):
        return "flop"
    if master.startswith("ICG"):
        return "gate"
    if master.startswith("fakeram"):
        return "macro"
    return "logic"


def register_name(instance):
    # synthesis appends the inferred register type after a dollar sign
    return instance.split("$")[0]


def split_bus(text):
    if text.startswith("{"):
        return [part for part in text[1:-1].split(",") if part]
    return [text]


def constant_value(net):
    match = re.fullmatch(r"\d*'[bh]([01])", net)
    return int(match.group(1)) if match else None


# cell functions from Liberty

class Library:
    def __init__(self, paths):
        self.functions = {}
        for path in paths:
            opener = gzip.open if str(path).endswith(".gz") else open
            with opener(path, "rt") as handle:
                self._read(handle.read())

    def _read(self, text):
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = cell.group(1)
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            outputs = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                if function and re.search(r"direction\s*:\s*output", pin.group(2)):
                    outputs[pin.group(1)] = self._python(function.group(1))
            if outputs:
                self.functions[name] = outputs

    @staticmethod
    def _python(function):
        text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
        text = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", text)
        return compile(text.strip(), function, "eval")


# netlist with its cut points

class Design:
    def __init__(self, path):
        netlist = Netlist(path, TOP)
        self.ports = netlist.ports
        aliases = dict(netlist.aliases)
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)

        def resolve(net):
            seen = set()
            while net in aliases and net not in seen:
                seen.add(net)
                net = aliases[net]
            return net

        for name, (master, pins) in netlist.instances.items():
            split = {}
            for pin, text in pins.items():
                nets = split_bus(text)
                width = len(nets)
                for position, net in enumerate(nets):
                    net = resolve(net)
                    bit = f"{pin}[{width - 1 - position}]" if pin in BUS_PINS else pin
                    split[bit] = net
                    if pin in OUTPUT_PINS:
                        self.driver[net] = (name, bit)
                    else:
                        self.loads[net].append((name, bit))
            self.cells[name] = (master, split)
        self.port_net = {}
        for port, direction in self.ports.items():
            net = resolve(port)
            self.port_net[port] = net
            if direction == "input":
                self.driver.setdefault(net, (None, port))
        self.clock_of = {}
        self.keys = self._element_keys()

    def _clock_sinks(self, net, depth=0):
        # registers under a clock net, through the tree's buffers and inverters
        sinks = []
        for load, pin in self.loads[net]:
            master = self.cells[load][0]
            if cell_kind(master) == "flop" and pin == "CLK":
                sinks.append(load)
            elif cell_kind(master) == "logic" and depth < 40:
                output = [n for p, n in self.cells[load][1].items() if p in OUTPUT_PINS]
                for net_out in output:
                    sinks.extend(self._clock_sinks(net_out, depth + 1))
        return sinks

    def _element_keys(self):
        keys = {}
        for name, (master, pins) in self.cells.items():
            kind = cell_kind(master)
            if kind == "flop":
                keys[name] = register_name(name)
            elif kind == "macro":
                keys[name] = name
        for name, (master, pins) in self.cells.items():
            if cell_kind(master) != "gate":
                continue
            sinks = self._clock_sinks(pins["GCLK"])
            for sink in sinks:
                self.clock_of[sink] = name
            if name.startswith("u_"):
                keys[name] = name
            elif sinks:
                # an inferred gate is known by the first register that it clocks
                keys[name] = "gate_of:" + min(keys[sink] for sink in sinks)
            else:
                keys[name] = "gate:" + name
        return keys

    def cut(self, net):
        # a port, a constant, or an output of a register, clock gate or macro
        value = constant_value(net)
        if value is not None:
            return f"const:{value}"
        if net not in self.driver:
            raise NetlistError(f"net {net} has no driver")
        instance, pin = self.driver[net]
        if instance is None:
            return "port:" + pin
        if instance in self.keys:
            return self.keys[instance] + "/" + pin
        return None

    def compare_points(self):
        points = {}
        for name, (master, pins) in self.cells.items():
            if name not in self.keys:
                continue
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS and pin not in CLOCK_PINS and pin not in SCAN_PINS:
                    points[self.keys[name] + "/" + pin] = net
        for port, direction in self.ports.items():
            if direction == "output" and not port.startswith("scan_out"):
                points["port:" + port] = self.port_net[port]
        return points

    def by_key(self):
        return {key: name for name, key in self.keys.items()}


# bit-parallel random simulation from the cut points

class Simulation:
    def __init__(self, design, library, width, seed):
        self.design = design
        self.library = library
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.values = {}

    def cut_value(self, key):
        if key.startswith("const:"):
            return self.mask if key.endswith("1") else 0
        generator = random.Random(f"{self.seed}:{key}")
        return generator.getrandbits(self.width)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.design.cut(current)
            if key is not None:
                self.values[current] = self.cut_value(key)
                stack.pop()
                continue
            instance, pin = self.design.driver[current]
            master, pins = self.design.cells[instance]
            missing = [n for p, n in pins.items() if p not in OUTPUT_PINS and n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            functions = self.library.functions.get(master)
            if functions is None or pin not in functions:
                raise NetlistError(f"no function for {master} pin {pin}")
            inputs = {p: self.values[n] for p, n in pins.items() if p not in OUTPUT_PINS}
            for output, code in functions.items():
                if output in pins:
                    self.values[pins[output]] = eval(code, {}, {"pins": inputs}) & self.mask
            stack.pop()
        return self.values[net]


# the patch

class Patch:
    def __init__(self, released, patched, library, width, seed):
        self.old = released
        self.new = patched
        self.old_sim = Simulation(released, library, width, seed)
        self.new_sim = Simulation(patched, library, width, seed)
        self.mask = self.old_sim.mask
        self.cells = []
        self.mapped = {}
        self.old_by_key = released.by_key()
        self.reused = collections.Counter()
        self._index_old()

    def _index_old(self):
        # every logic net of the released layout, by its simulated value
        self.old_nets = {}
        for net, (instance, pin) in self.old.driver.items():
            if instance is not None and cell_kind(self.old.cells[instance][0]) in ("gate",):
                continue
            value = self.old_sim.value(net)
            if value in (0, self.mask):
                continue
            # repair buffers' outputs last
            buffered = instance is not None and self.old.cells[instance][0].startswith("BUF")
            self.old_nets.setdefault(value, []).append((buffered, net))
        for value in self.old_nets:
            self.old_nets[value] = [net for _, net in sorted(self.old_nets[value], key=lambda item: item[0])]

    @staticmethod
    def support(design, net, limit=400):
        # the cut points that a net depends on, or None past the limit
        seen, leaves, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            key = design.cut(current)
            if key is not None:
                leaves.add(key)
                if len(leaves) > limit:
                    return None
                continue
            instance, _ = design.driver[current]
            stack.extend(n for p, n in design.cells[instance][1].items() if p not in OUTPUT_PINS)
            if len(seen) > 20 * limit:
                return None
        return frozenset(leaves)

    def equal_net(self, net):
        # A released net of equal value serves only where it reads the same
        # cut points: a net of equal value deep in another cone would work,
        # but its timing is that cone's.
        candidates = self.old_nets.get(self.new_sim.value(net), [])
        if not candidates:
            return None
        wanted = self.support(self.new, net)
        if wanted is None:
            return None
        for candidate in candidates:
            if self.support(self.old, candidate) == wanted:
                return candidate
        return None

    def changes(self):
        old_points = self.old.compare_points()
        new_points = self.new.compare_points()
        changed, added = [], []
        for point, net in sorted(new_points.items()):
            if point not in old_points:
                added.append(point)
            elif self.new_sim.value(net) != self.old_sim.value(old_points[point]):
                changed.append(point)
        removed = sorted(set(old_points) - set(new_points))
        return changed, added, removed

    def map_cut(self, key):
        if key.startswith("const:"):
            return "const:" + key[-1]
        if key.startswith("port:"):
            return "net:" + self.old.port_net[key[5:]]
        element, _, pin = key.rpartition("/")
        if element not in self.old_by_key:
            return None
        instance = self.old_by_key[element]
        net = self.old.cells[instance][1].get(pin)
        if net is None:
            raise NetlistError(f"{instance} has no pin {pin} in the released layout")
        return "net:" + net

    def map_net(self, net):
        # an existing net of equal value, or a copy of the driving cell
        if net in self.mapped:
            return self.mapped[net]
        key = self.new.cut(net)
        if key is not None:
            mapped = self.map_cut(key)
            if mapped is None:
                mapped = "new:" + key
        else:
            existing = self.equal_net(net)
            if existing is not None:
                mapped = "net:" + existing
                self.reused[existing] += 1
            else:
                mapped = "eco:" + net
                instance, _ = self.new.driver[net]
                master, pins = self.new.cells[instance]
                self.mapped[net] = mapped
                connections = {}
                for pin, pin_net in pins.items():
                    if pin in OUTPUT_PINS:
                        connections[pin] = "eco:" + pin_net
                        self.mapped[pin_net] = "eco:" + pin_net
                    else:
                        connections[pin] = self.map_net(pin_net)
                self.cells.append((instance, master, connections))
        self.mapped[net] = mapped
        return mapped


    def fitting_gate(self, register, gate, data, output):
        # A new gate has no twin in the layout. The register goes on the gate
        # whose enable covers the new one most tightly, and holds through a
        # multiplexer when the new enable is low.
        enable_net = self.new.cells[gate][1]["ENA"]
        enable = self.new_sim.value(enable_net)
        candidates = []
        for name, (master, pins) in self.old.cells.items():
            if cell_kind(master) != "gate" or name.startswith("u_clock_control"):
                continue
            covering = self.old_sim.value(pins["ENA"])
            if enable & ~covering & self.mask == 0:
                candidates.append((bin(covering).count("1"), name))
        if not candidates:
            raise NetlistError(f"no clock gate of the released layout covers the enable of {gate}")
        tightest = min(count for count, _ in candidates)
        gates = sorted(name for count, name in candidates if count == tightest)
        if self.old_sim.value(self.old.cells[gates[0]][1]["ENA"]) == enable:
            return "gates:" + " ".join(gates), data
        enable_ref = self.map_net(enable_net)
        inverted = "eco:" + gate + "_enable_n"
        if not any(name == gate + "_enable_inverter" for name, _, _ in self.cells):
            self.cells.append((gate + "_enable_inverter", "INVx1_ASAP7_75t_R", {"A": enable_ref, "Y": inverted}))
        stored = "eco:" + register + "_stored"
        held = "eco:" + register + "_held"
        self.cells.append((register + "_stored_inverter", "INVx1_ASAP7_75t_R", {"A": "eco:" + output, "Y": stored}))
        self.cells.append((register + "_hold_mux", "AO22x1_ASAP7_75t_R",
                           {"A1": enable_ref, "A2": data, "B1": inverted, "B2": stored, "Y": held}))
        return "gates:" + " ".join(gates), held


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="functional patch from a resynthesized netlist onto the released layout")
    parser.add_argument("--released", required=True, help="netlist of the released routed layout")
    parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="Tcl file with the patch for the layout stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--width", type=int, default=65536, help="random patterns simulated at once")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    library = Library(arguments.liberty)
    released = Design(arguments.released)
    patched = Design(arguments.patched)
    patch = Patch(released, patched, library, arguments.width, arguments.seed)
    changed, added, removed = patch.changes()
    if removed:
        raise NetlistError("points of the released layout are missing from the patched netlist: " + " ".join(removed[:20]))

    new_points = patched.compare_points()
    new_by_key = patched.by_key()
    rewires = []
    for point in changed:
        element, _, pin = point.rpartition("/")
        if element.startswith("port:"):
            raise NetlistError(f"output port {element} changes; the patch handles registers and clock gates only")
        rewires.append((element, pin, patch.map_net(new_points[point])))

    # new registers with their clock and their inputs
    registers = []
    added_elements = sorted({point.rpartition("/")[0] for point in added})
    for element in added_elements:
        instance = new_by_key[element]
        master, pins = patched.cells[instance]
        if cell_kind(master) != "flop":
            continue
        gate = patched.clock_of.get(instance)
        if gate is None:
            raise NetlistError(f"new register {instance} has no clock gate")
        gate_key = patched.keys[gate]
        output = pins["QN"]
        patch.mapped[output] = "eco:" + output
        inputs = {"D": patch.map_net(pins["D"])}
        if gate_key in patch.old_by_key:
            clock = "gate:" + patch.old_by_key[gate_key]
        else:
            clock, inputs["D"] = patch.fitting_gate(instance, gate, inputs["D"], output)
        registers.append((instance, master, clock, inputs, "eco:" + output))
    added_gates = [e for e in added_elements if cell_kind(patched.cells[new_by_key[e]][0]) != "flop"]

    # every reference to a new register's output
    for name, master, connections in patch.cells:
        for pin, ref in connections.items():
            if ref.startswith("new:"):
                element, _, out_pin = ref[4:].rpartition("/")
                instance = new_by_key.get(element)
                if instance is None or cell_kind(patched.cells[instance][0]) != "flop":
                    raise NetlistError(f"{name}/{pin} reads {ref[4:]}, which is neither released nor a new register")
                connections[pin] = "eco:" + patched.cells[instance][1][out_pin]
    for index, (element, pin, ref) in enumerate(rewires):
        if ref.startswith("new:"):
            instance = new_by_key[ref[4:].rpartition("/")[0]]
            rewires[index] = (element, pin, "eco:" + patched.cells[instance][1]["QN"])
    for register in registers:
        for pin, ref in register[3].items():
            if ref.startswith("new:"):
                instance = new_by_key[ref[4:].rpartition("/")[0]]
                register[3][pin] = "eco:" + patched.cells[instance][1]["QN"]

    # the Tcl data for the layout stage
    lines = [f"# written by scripts/eco_patch.py from {arguments.patched} onto {arguments.released}"]
    lines.append("set eco_cells {")
    for name, master, connections in patch.cells:
        pins = " ".join(f"{pin} {tcl_word(ref)}" for pin, ref in sorted(connections.items()))
        lines.append(f"  {{{tcl_word(name)} {master} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_registers {")
    for name, master, clock, inputs, output in registers:
        pins = " ".join(f"{pin} {tcl_word(ref)}" for pin, ref in sorted(inputs.items()))
        lines.append(f"  {{{tcl_word(name)} {master} {tcl_word(clock)} {{{pins}}} {tcl_word(output)}}}")
    lines.append("}")
    lines.append("set eco_rewires {")
    for element, pin, ref in rewires:
        lines.append(f"  {{{tcl_word(released.by_key()[element])} {pin} {tcl_word(ref)}}}")
    lines.append("}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")

    report = [f"patched netlist {arguments.patched}, released layout {arguments.released}",
              f"{arguments.width} random patterns, seed {arguments.seed}",
              f"changed points {len(changed)}, new registers {len(registers)}, new clock gates {len(added_gates)}",
              f"cells copied from the patched netlist {len(patch.cells)}, released nets reused {len(patch.reused)}"]
    report += [f"changed {point}" for point in changed]
    report += [f"new {name} {master} clock {clock}" for name, master, clock, _, _ in registers]
    report += [f"new gate {element} (its registers go on an existing gate)" for element in added_gates]
    report += [f"copied {name} {master}" for name, master, _ in patch.cells]
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:4]))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except NetlistError as error:
        print(f"eco patch: error: {error}", file=sys.stderr)
        sys.exit(1)
