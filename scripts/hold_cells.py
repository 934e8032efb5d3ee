#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout import LayoutError, read_text  # noqa: E402
from netlist import Netlist, NetlistError  # noqa: E402

CLASSES = {
    "scan_leaf": "scan link, same leaf clock net",
    "scan_branch": "scan link, same clock branch",
    "scan_across": "scan link, across clock branches",
    "scan_port": "scan link from a port",
    "sram_wd_in": "SRAM input, wd_in",
    "sram_addr_in": "SRAM input, addr_in",
    "sram_ce_in": "SRAM input, ce_in",
    "sram_we_in": "SRAM input, we_in",
    "sram_w_mask_in": "SRAM input, w_mask_in",
    "register": "register to register",
    "port": "port",
    "other": "other",
}
RULE = "a cell that serves endpoints of several classes is counted once, under the first class of the table"


def fail(message):
    print(f"hold-cells: FAIL {message}")
    sys.exit(1)


def is_buffer(master):
    return re.match(r"(BUF|INV|HB|CKINV)", master) is not None


def is_flop(master):
    return re.match(r"(SDF|DFF)", master) is not None


def read_macros(paths):
    # output pins and area of every macro
    outputs = {}
    areas = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2), re.M)
            if not size:
                raise LayoutError(f"{path}: macro {match.group(1)} has no SIZE")
            areas[match.group(1)] = float(size.group(1)) * float(size.group(2))
            pins = outputs.setdefault(match.group(1), set())
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", match.group(2), re.S | re.M):
                if re.search(r"DIRECTION\s+OUTPUT", pin.group(2)):
                    pins.add(pin.group(1).split("[")[0])
    if not outputs:
        raise LayoutError("no macro in " + " ".join(paths))
    return outputs, areas


class Graph:
    def __init__(self, netlist, outputs):
        self.masters = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in netlist.instances.items():
            if master not in outputs:
                raise NetlistError(f"{master} ({name}) is in no LEF")
            self.masters[name] = master
            self.pins[name] = {}
            for pin, net in pins.items():
                # a bus pin takes a concatenation, most significant bit first
                if net.startswith("{"):
                    bits = net[1:-1].split(",")
                    connections = [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
                else:
                    connections = [(pin, net)]
                for pin_bit, bit in connections:
                    if re.fullmatch(r"\d*'[bBhHdD][0-9a-fA-FxXzZ]+", bit):
                        continue
                    self.pins[name][pin_bit] = bit
                    if pin in outputs[master]:
                        self.driver[bit] = (name, pin_bit)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin_bit))
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                net = netlist.aliases.get(port, port)
                self.loads.setdefault(net, []).append(("port", port))

    def input_net(self, name):
        master = self.masters[name]
        nets = [net for pin, net in self.pins[name].items() if (name, pin) != self.driver.get(net)]
        if len(nets) != 1:
            raise NetlistError(f"{name} ({master}) has {len(nets)} connected inputs")
        return nets[0]

    def output_net(self, name):
        nets = [net for pin, net in self.pins[name].items() if self.driver.get(net) == (name, pin)]
        if len(nets) != 1:
            raise NetlistError(f"{name} ({self.masters[name]}) has {len(nets)} connected outputs")
        return nets[0]

    def endpoints(self, name):
        found = []
        queue = [self.output_net(name)]
        seen = set(queue)
        while queue:
            net = queue.pop()
            for load, pin in self.loads.get(net, []):
                if load != "port" and is_buffer(self.masters[load]):
                    following = self.output_net(load)
                    if following not in seen:
                        seen.add(following)
                        queue.append(following)
                else:
                    found.append((load, pin))
        return found

    def launch(self, name):
        net = self.input_net(name)
        while True:
            source = self.driver.get(net)
            if source is None or source[0] == "port" or not is_buffer(self.masters[source[0]]):
                return source
            net = self.input_net(source[0])

    def nearest_sources(self, name):
        # sources of the fewest logic levels behind a cell, buffers and inverters not counted
        level = {self.input_net(name)}
        seen = set(level)
        while level:
            sources = []
            following = set()
            queue = list(level)
            while queue:
                net = queue.pop()
                source = self.driver.get(net)
                if source is None:
                    continue
                if source[0] == "port" or re.match(r"(SDF|DFF|ICG|fakeram)", self.masters[source[0]]):
                    sources.append(source)
                    continue
                for pin, input_net in self.pins[source[0]].items():
                    if input_net == net or input_net in seen:
                        continue
                    seen.add(input_net)
                    if is_buffer(self.masters[source[0]]):
                        queue.append(input_net)
                    else:
                        following.add(input_net)
            if sources:
                return sources
            level = following
        return []

    def clock_branch(self, net):
        # nearest clock gate above a leaf net, or the clock port where no gate is passed
        while True:
            source = self.driver.get(net)
            if source is None:
                return ("undriven", net)
            if source[0] == "port":
                return source
            if not is_buffer(self.masters[source[0]]):
                return source
            net = self.input_net(source[0])


def classify(graph, name, load, pin):
    if load == "port":
        return "port"
    master = graph.masters[load]
    if master.startswith("fakeram"):
        kind = "sram_" + pin.split("[")[0]
        return kind if kind in CLASSES else "other"
    if is_flop(master) and pin == "SI":
        launch = graph.launch(name)
        if launch is None:
            return "other"
        if launch[0] == "port":
            return "scan_port"
        if not is_flop(graph.masters[launch[0]]):
            return "other"
        launch_clock = graph.pins[launch[0]].get("CLK")
        capture_clock = graph.pins[load].get("CLK")
        if launch_clock == capture_clock:
            return "scan_leaf"
        if graph.clock_branch(launch_clock) == graph.clock_branch(capture_clock):
            return "scan_branch"
        return "scan_across"

    # data paths start at the nearest sources, and a port among them sets the hold
    sources = graph.nearest_sources(name)
    if any(source[0] == "port" for source in sources):
        return "port"
    if sources and (pin == "D" or not re.match(r"(SDF|DFF|ICG)", master)):
        return "register"
    return "other"


def read_stage(argument):
    name, separator, path = argument.partition("=")
    if not separator or not name:
        raise LayoutError(f"--stage {argument} is not NAME=TSV")
    lines = read_text(path).splitlines()
    cells = {line.split("\t")[0].replace("\\", "") for line in lines[1:] if line.strip()}
    if not cells:
        raise LayoutError(f"stage {name}: {path} names no cell")
    return name, cells


def write_table(stages, counts, mixed, areas, path_text, path_tsv, source):
    totals = {stage: sum(counts[stage].values()) for stage in stages}
    width = max(len(label) for label in CLASSES.values())
    header = f"{'class':{width}s}" + "".join(f"{stage:>14s}" for stage in stages) + f"{'total':>9s}"
    lines = [f"hold cells of {source} by the stage that inserted them", "", header]
    rows = ["class\t" + "\t".join(stages) + "\ttotal"]
    for key, label in list(CLASSES.items()) + [("total", "total")]:
        values = [totals[stage] if key == "total" else counts[stage].get(key, 0) for stage in stages]
        if key == "total":
            lines.append("-" * len(header))
        lines.append(f"{label:{width}s}" + "".join(f"{value:14d}" for value in values) + f"{sum(values):9d}")
        rows.append(f"{key}\t" + "\t".join(str(value) for value in values) + f"\t{sum(values)}")
    values = [mixed.get(stage, 0) for stage in stages]
    lines.append(f"{'of these, mixed':{width}s}" + "".join(f"{value:14d}" for value in values) + f"{sum(values):9d}")
    rows.append("mixed\t" + "\t".join(str(value) for value in values) + f"\t{sum(values)}")
    values = [areas.get(stage, 0.0) for stage in stages]
    lines.append(f"{'area, um2':{width}s}" + "".join(f"{value:14.2f}" for value in values) + f"{sum(values):9.2f}")
    rows.append("area_um2\t" + "\t".join(f"{value:.4f}" for value in values) + f"\t{sum(values):.4f}")
    lines += ["", RULE + "; mixed cells serve endpoints of more than one class"]
    text = "\n".join(lines) + "\n"
    Path(path_text).write_text(text)
    Path(path_tsv).write_text("\n".join(rows) + "\n")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="portia_blw")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stage", action="append", default=[], help="NAME=TSV, earliest first")
    parser.add_argument("--last-stage", default="final")
    parser.add_argument("--out", help="prefix of the .txt, .tsv and .cells.tsv files")
    parser.add_argument("--limit", type=int)
    args = parser.parse_args()

    try:
        stages = [read_stage(argument) for argument in args.stage]
        outputs, cell_areas = read_macros(args.lef)
        if not Path(args.netlist).is_file():
            raise LayoutError(f"{args.netlist} is missing")
        netlist = Netlist(args.netlist, args.top)
        if not netlist.instances:
            raise NetlistError(f"no instance in {args.netlist}")
        graph = Graph(netlist, outputs)
    except (LayoutError, NetlistError, OSError) as error:
        fail(str(error))

    # trace every hold cell
    names = [stage for stage, _ in stages] + [args.last_stage]
    counts = {stage: {} for stage in names}
    mixed = {}
    areas = {}
    lines = ["name\tmaster\tstage\tclass\tclasses\tlaunch\tnearest_sources\tendpoints"]
    holds = sorted(name for name in graph.masters if name.startswith("hold"))
    for name in holds:
        stage = next((stage for stage, cells in stages if name in cells), args.last_stage)
        try:
            launch = graph.launch(name)
            endpoints = graph.endpoints(name)
            found = {classify(graph, name, load, pin) for load, pin in endpoints} or {"other"}
            sources = graph.nearest_sources(name)
        except NetlistError as error:
            fail(str(error))
        order = [key for key in CLASSES if key in found]
        counts[stage][order[0]] = counts[stage].get(order[0], 0) + 1
        if len(order) > 1:
            mixed[stage] = mixed.get(stage, 0) + 1
        areas[stage] = areas.get(stage, 0.0) + cell_areas[graph.masters[name]]
        launch_text = "none" if launch is None else "/".join(launch)
        lines.append("\t".join([name, graph.masters[name], stage, order[0], ",".join(order), launch_text,
                                " ".join("/".join(source) for source in sources),
                                " ".join(f"{load}/{pin}" for load, pin in endpoints)]))

    if args.out:
        Path(args.out + ".cells.tsv").write_text("\n".join(lines) + "\n")
        print(write_table(names, counts, mixed, areas, args.out + ".txt", args.out + ".tsv", args.netlist), end="")

    total = len(holds)
    if args.limit is not None:
        verdict = "PASS" if total <= args.limit else "FAIL"
        print(f"hold-cells: {verdict} {total} hold cells (limit {args.limit}) in {args.netlist}")
        if verdict != "PASS":
            sys.exit(1)
    else:
        print(f"hold-cells: {total} hold cells in {args.netlist}")


if __name__ == "__main__":
    main()
