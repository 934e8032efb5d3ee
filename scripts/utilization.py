#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout import Def, LayoutError, read_lef, read_text  # noqa: E402


def fail(message):
    print(f"utilization: FAIL {message}")
    sys.exit(1)


# area of the netlist and the outline that the floorplan stage took from it
def read_outline(path):
    text = read_text(path)
    areas = re.search(r"^#\s*cells\s+([\d.]+)\s+um2.*?SRAMs\s+([\d.]+)\s+um2", text, re.M)
    die = re.search(r"^export\s+DIE_AREA\s*=\s*([-\d.\s]+)$", text, re.M)
    core = re.search(r"^export\s+CORE_AREA\s*=\s*([-\d.\s]+)$", text, re.M)
    if not areas or not die or not core:
        raise LayoutError(f"{path}: the cell and SRAM areas, DIE_AREA or CORE_AREA line was not found")
    die = [float(value) for value in die.group(1).split()]
    core = [float(value) for value in core.group(1).split()]
    if len(die) != 4 or len(core) != 4:
        raise LayoutError(f"{path}: DIE_AREA or CORE_AREA is not four numbers")
    return float(areas.group(1)), float(areas.group(2)), die, core


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--target", type=float, default=54.0)
    parser.add_argument("--tolerance", type=float, default=1.0)
    args = parser.parse_args()

    try:
        macros, sites = read_lef(args.lef)
        layout = Def(args.def_file)
        core = layout.core(sites)
        cells_then, srams_then, die_then, core_then = read_outline(args.outline)
    except LayoutError as error:
        fail(str(error))

    # areas by LEF class
    cells = 0.0
    taps = 0.0
    spacers = 0.0
    srams = 0.0
    for name, master in layout.components:
        if master not in macros:
            fail(f"{master} ({name}) is in no LEF")
        kind, width, height = macros[master]
        area = width * height
        if kind.startswith("BLOCK"):
            srams += area
        elif kind == "CORE WELLTAP":
            taps += area
        elif kind == "CORE SPACER":
            spacers += area
        elif kind.startswith("CORE"):
            cells += area
        else:
            fail(f"{master} has LEF class {kind}")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    now = 100.0 * (cells + srams) / core_area
    with_taps = 100.0 * (cells + taps + srams) / core_area

    # the floorplan's own figure, from the outline file that the layout was built with
    core_then_area = (core_then[2] - core_then[0]) * (core_then[3] - core_then[1])
    derived = 100.0 * (cells_then + srams_then) / core_then_area
    problems = []
    if any(abs(a - b) > 0.0005 for a, b in zip(layout.die, die_then)):
        problems.append(f"the DEF's die {layout.die} is not the outline's {tuple(die_then)}")
    if any(abs(a - b) > 0.0005 for a, b in zip(core, core_then)):
        problems.append(f"the DEF's rows span {core}, not the outline's core {tuple(core_then)}")
    if abs(derived - args.target) > args.tolerance:
        problems.append(f"the outline was derived at {derived:.2f}%, not {args.target:g}% +- {args.tolerance:g}%")

    print(f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um = {core_area:.1f} um2")
    print(f"standard cells {cells:.1f} um2 (without taps, fill and decap), taps {taps:.1f} um2, "
          f"fill and decap {spacers:.1f} um2, SRAMs {srams:.1f} um2")
    print(f"floorplan: netlist cells {cells_then:.1f} um2 + SRAMs {srams_then:.1f} um2 over "
          f"{core_then_area:.1f} um2 = {derived:.2f}% in {args.outline}")
    verdict = "FAIL" if problems else "PASS"
    print(f"utilization: {verdict} {now:.1f}% (cells and SRAMs over the core; {with_taps:.1f}% with taps) in "
          f"{args.def_file}, outline derived at {derived:.1f}% (target {args.target:g}% +- {args.tolerance:g}%)")
    if problems:
        for problem in problems:
            print(f"utilization: {problem}")
        sys.exit(1)


if __name__ == "__main__":
    main()
