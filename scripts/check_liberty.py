#!/usr/bin/env python3
"""Compare the port arcs of a macro's timing models with the same arcs timed
through its netlist and parasitics, in each mode, one model a corner.

Every rise or fall table of a setup, hold or clock-to-output group in a model
must stand for an arc that some mode compares, and every compared arc must
agree within the limit.
"""

import argparse
import pathlib
import re
import sys

CHECKS = {"setup_rising": "setup", "setup_falling": "setup", "hold_rising": "hold", "hold_falling": "hold"}
OUTPUTS = {"rising_edge", "falling_edge"}
CLOCK_PIN_ONLY = {"min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path"}
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}

TOKEN = re.compile(r"""
    (?P<space>\s+|\\\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<group>\w+)\s*\((?P<args>[^)]*)\)\s*\{
  | (?P<complex>\w+)\s*\((?P<values>[^)]*)\)\s*;?
  | (?P<name>\w+)\s*:\s*(?P<value>"[^"]*"|[^;{}"]*?)\s*;
  | (?P<close>\})
""", re.X | re.S)


class Group:
    def __init__(self, kind, args, line):
        self.kind, self.args, self.line = kind, args.strip().strip('"'), line
        self.attributes = {}
        self.children = []

    def attribute(self, name):
        return self.attributes.get(name, [None])[0]


def fail(message):
    sys.exit(f"check-liberty: {message}")


def read_liberty(path):
    text = path.read_text()
    root = Group("file", "", 0)
    stack = [root]
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"{path}:{line}: unreadable Liberty text: {text[position:position + 40]!r}")
        if match["group"]:
            group = Group(match["group"], match["args"], line)
            stack[-1].children.append(group)
            stack.append(group)
        elif match["complex"]:
            stack[-1].attributes.setdefault(match["complex"], []).append(match["values"])
        elif match["name"]:
            stack[-1].attributes.setdefault(match["name"], []).append(match["value"].strip('"'))
        elif match["close"]:
            if len(stack) == 1:
                fail(f"{path}:{line}: unmatched closing brace")
            stack.pop()
        line += match[0].count("\n")
        position = match.end()
    if len(stack) != 1:
        fail(f"{path}: group {stack[-1].kind} from line {stack[-1].line} is not closed")
    return root


def model_arcs(path):
    """Port arc tables of a model: {(pin, check, edge, related pin): line}, and its faults."""
    tables = {}
    faults = []

    def add(key, line):
        if key in tables:
            faults.append(f"{' '.join(key)}: two tables of the model for one arc (lines {tables[key]} and {line})")
        tables[key] = line

    def walk(group, pin):
        if group.kind == "pin":
            pin = group
        outputs = {}
        for child in group.children:
            if child.kind != "timing":
                walk(child, pin)
                continue
            kind = child.attribute("timing_type") or "combinational"
            if kind in CLOCK_PIN_ONLY:
                continue
            if pin is None:
                faults.append(f"line {child.line}: timing group outside a pin")
                continue
            related = (child.attribute("related_pin") or "").split()
            if len(related) != 1:
                faults.append(f"{pin.args}: timing group at line {child.line} has related pins {related}")
                continue
            if kind in CHECKS:
                for table in child.children:
                    if table.kind in TABLES:
                        add((pin.args, CHECKS[kind], TABLES[table.kind], related[0]), table.line)
            elif kind in OUTPUTS:
                outputs.setdefault((kind, related[0]), []).append(child)
            else:
                faults.append(f"{pin.args}: timing type {kind} at line {child.line} is no port arc that this check compares")

        # the early delays of an output stand in the group with an sdf_cond, the late ones in the other
        for (kind, related), groups in outputs.items():
            early = [child for child in groups if child.attribute("sdf_cond") is not None]
            if len(groups) == 1:
                roles = [(groups[0], ("early", "late"))]
            elif len(groups) == 2 and len(early) == 1:
                late = groups[1 - groups.index(early[0])]
                roles = [(early[0], ("early",)), (late, ("late",))]
            else:
                faults.append(f"{pin.args}: {len(groups)} {kind} groups from {related}, "
                              f"{len(early)} of them early")
                continue
            for child, names in roles:
                for table in child.children:
                    if table.kind in TABLES:
                        for role in names:
                            add((pin.args, role, TABLES[table.kind], related), table.line)

    walk(read_liberty(path), None)
    if not tables:
        faults.append("no port arc tables")
    return tables, faults


def read_arcs(path):
    """{(port, check, edge, clock, clock port): slack in ps}"""
    if not path.is_file():
        fail(f"{path} is missing")
    arcs = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            arcs[tuple(fields[:5])] = float(fields[5])
        except ValueError:
            fail(f"{path}:{number}: unreadable line: {line!r}")
    if not arcs:
        fail(f"no arcs in {path}")
    return arcs


def arc_name(key):
    return " ".join(key[:4])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=5.0, help="largest difference in ps")
    parser.add_argument("--report", type=pathlib.Path)
    parser.add_argument("--arcs", type=pathlib.Path, required=True,
                        help="folder of netlist_MODE_CORNER.tsv and model_MODE_CORNER.tsv")
    parser.add_argument("--mode", dest="modes", action="append", required=True,
                        help="once a mode, the first compared first")
    parser.add_argument("corners", nargs="+", help="CORNER=MODEL.lib")
    args = parser.parse_args()

    lines = []
    failures = 0
    for entry in args.corners:
        corner, model_lib = entry.split("=", 1)
        tables, faults = model_arcs(pathlib.Path(model_lib))
        for fault in faults:
            lines.append(f"{corner}: FAIL {fault}")
        failures += len(faults)

        # each mode on its own: the same arcs on both sides, each within the limit
        compared = {}
        for mode in args.modes:
            netlist = read_arcs(args.arcs / f"netlist_{mode}_{corner}.tsv")
            model = read_arcs(args.arcs / f"model_{mode}_{corner}.tsv")
            for key in sorted(set(netlist) - set(model)):
                lines.append(f"{corner} {mode}: FAIL {arc_name(key)}: timed in the netlist, missing from the model")
            for key in sorted(set(model) - set(netlist)):
                lines.append(f"{corner} {mode}: FAIL {arc_name(key)}: in the model, not timed in the netlist")
            failures += len(set(netlist) ^ set(model))

            common = sorted(set(netlist) & set(model))
            if not common:
                lines.append(f"{corner} {mode}: FAIL no arc in common")
                failures += 1
                continue
            over = 0
            worst_key, worst = None, 0.0
            for key in common:
                difference = model[key] - netlist[key]
                if worst_key is None or abs(difference) > abs(worst):
                    worst_key, worst = key, difference
                if abs(difference) > args.limit:
                    over += 1
                    lines.append(f"{corner} {mode}: FAIL {arc_name(key)}: model slack {model[key]:.2f} ps, "
                                 f"netlist {netlist[key]:.2f} ps, difference {difference:+.2f} ps, "
                                 f"over the {args.limit:g} ps limit")
                compared.setdefault((key[0], key[1], key[2], key[4]), []).append((mode, key))
            failures += over
            lines.append(f"{corner} {mode}: {len(common)} arcs compared, {over} over {args.limit:g} ps, "
                         f"worst {worst:+.2f} ps at {arc_name(worst_key)}")

        # each table of the model against the arcs compared
        first = {mode: 0 for mode in args.modes}
        missed = 0
        for key in sorted(tables):
            if key not in compared:
                missed += 1
                lines.append(f"{corner}: FAIL {' '.join(key)}: model arc compared in no mode "
                             f"(line {tables[key]} of {pathlib.Path(model_lib).name})")
                continue
            first[compared[key][0][0]] += 1
        for key in sorted(set(compared) - set(tables)):
            lines.append(f"{corner}: FAIL {arc_name(compared[key][0][1])}: compared, but the model has no table for it")
            failures += 1
        failures += missed
        counts = ", ".join(f"{count} {'in' if index == 0 else 'more in'} {mode}"
                           for index, (mode, count) in enumerate(first.items()))
        lines.append(f"{corner}: {len(tables) - missed} of the model's {len(tables)} port arcs compared "
                     f"({counts}), {missed} in no mode")

    verdict = "FAIL" if failures else "pass"
    lines.append(f"check-liberty: {verdict} ({failures} faults)")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        args.report.write_text(text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
