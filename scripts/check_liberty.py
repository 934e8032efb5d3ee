#!/usr/bin/env python3
"""Compare the port arcs timed through a macro's timing model with the same
arcs timed through its netlist and parasitics, one corner a pair of files."""

import argparse
import pathlib
import re
import sys

PORT_ARCS = {"setup_rising", "setup_falling", "hold_rising", "hold_falling", "rising_edge", "falling_edge"}


def read_arcs(path):
    arcs = {}
    text = path.read_text() if path.is_file() else ""
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            sys.exit(f"check-liberty: {path}:{number}: unreadable line: {line!r}")
        port, check, edge, clock, slack = fields
        arcs[(port, check, edge, clock)] = float(slack)
    if not arcs:
        sys.exit(f"check-liberty: no arcs in {path}")
    return arcs


def count_model_arcs(path):
    """Port arcs in a model: each rise or fall table of a check or clock-to-output group."""
    text = path.read_text()
    arcs = 0
    for group in re.split(r"\btiming\s*\(\s*\)", text)[1:]:
        kind = re.search(r"timing_type\s*:\s*(\w+)", group)
        if kind and kind.group(1) in PORT_ARCS:
            arcs += len(re.findall(r"\b(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\(", group))
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=5.0, help="largest difference in ps")
    parser.add_argument("--report", type=pathlib.Path)
    parser.add_argument("corners", nargs="+", help="CORNER=NETLIST_ARCS,MODEL_ARCS,MODEL")
    args = parser.parse_args()

    lines = []
    failures = 0
    for entry in args.corners:
        corner, files = entry.split("=", 1)
        netlist_file, model_file, model_lib = (pathlib.Path(name) for name in files.split(","))
        netlist = read_arcs(netlist_file)
        model = read_arcs(model_file)
        in_model = count_model_arcs(model_lib)

        missing = sorted(set(netlist) - set(model))
        extra = sorted(set(model) - set(netlist))
        for key in missing:
            lines.append(f"{corner}: FAIL {' '.join(key)}: timed in the netlist, missing from the model")
        for key in extra:
            lines.append(f"{corner}: FAIL {' '.join(key)}: in the model, not timed in the netlist")
        failures += len(missing) + len(extra)

        worst_key = None
        worst = 0.0
        over = 0
        for key in sorted(set(netlist) & set(model)):
            difference = model[key] - netlist[key]
            if worst_key is None or abs(difference) > abs(worst):
                worst_key, worst = key, difference
            if abs(difference) > args.limit:
                over += 1
                lines.append(f"{corner}: FAIL {' '.join(key)}: model slack {model[key]:.2f} ps, "
                             f"netlist {netlist[key]:.2f} ps, difference {difference:+.2f} ps")
        failures += over
        compared = len(set(netlist) & set(model))
        if worst_key is None:
            lines.append(f"{corner}: FAIL no arc in common")
            failures += 1
        else:
            lines.append(f"{corner}: {compared} of the model's {in_model} port arcs timed and compared, "
                         f"{over} over {args.limit:g} ps, worst {worst:+.2f} ps at {' '.join(worst_key)}")

    verdict = "FAIL" if failures else "pass"
    lines.append(f"check-liberty: {verdict} ({failures} faults)")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        args.report.write_text(text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
