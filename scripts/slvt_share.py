#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout import Def, LayoutError, read_lef  # noqa: E402
from netlist import Netlist, NetlistError  # noqa: E402

THRESHOLD = re.compile(r"_ASAP7_75t_(L|R|SL)$")
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
COUNTED = "standard cells of LEF class CORE (ties included), without taps (CORE WELLTAP), fill and decap (CORE SPACER) or SRAM macros (BLOCK)"


def fail(message):
    print(f"slvt-share: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--netlist")
    parser.add_argument("--top", default="portia_blw")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=32.0)
    args = parser.parse_args()
    if bool(args.def_file) == bool(args.netlist):
        fail("give exactly one of --def and --netlist")

    try:
        macros, _ = read_lef(args.lef)
        if args.def_file:
            source = args.def_file
            masters = [master for _, master in Def(args.def_file).components]
        else:
            source = args.netlist
            if not Path(args.netlist).is_file():
                raise LayoutError(f"{args.netlist} is missing")
            masters = [master for master, _ in Netlist(args.netlist, args.top).instances.values()]
    except (LayoutError, NetlistError) as error:
        fail(str(error))

    # cells by threshold, with their area
    counts = {key: 0 for key in NAMES}
    areas = {key: 0.0 for key in NAMES}
    left_out = {}
    for master in masters:
        if master not in macros:
            fail(f"{master} is in no LEF")
        kind, width, height = macros[master]
        if not kind.startswith("CORE") or kind in ("CORE WELLTAP", "CORE SPACER"):
            left_out[kind] = left_out.get(kind, 0) + 1
            continue
        match = THRESHOLD.search(master)
        if not match:
            fail(f"{master} has no threshold suffix")
        counts[match.group(1)] += 1
        areas[match.group(1)] += width * height

    total = sum(counts.values())
    area = sum(areas.values())
    if total == 0:
        fail(f"no standard cell in {source}")
    share = 100.0 * counts["SL"] / total
    print(f"counted: {COUNTED}")
    print("left out: " + (", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())) or "nothing"))
    for key, name in NAMES.items():
        print(f"{name:5s} {counts[key]:7d} cells {100.0 * counts[key] / total:5.1f}%, "
              f"{areas[key]:9.1f} um2 {100.0 * areas[key] / area:5.1f}% of the area")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"slvt-share: {verdict} SLVT {counts['SL']} of {total} cells, {share:.1f}% "
          f"(limit {args.limit:g}%), in {source}")
    if verdict != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
