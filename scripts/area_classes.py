#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_classes import CLASSES, cell_class, threshold  # noqa: E402
from layout import Def, LayoutError, read_lef  # noqa: E402
from netlist import Netlist, NetlistError  # noqa: E402

LABELS = {
    "register": "registers",
    "clock": "clock-tree buffers and gates",
    "hold": "hold cells",
    "repair": "other repair buffers",
    "logic": "logic",
}
THRESHOLDS = ("LVT", "RVT", "SLVT")


def physical_group(master):
    for prefix, group in (("TAPCELL", "taps"), ("DECAP", "decap"), ("FILL", "fill")):
        if master.startswith(prefix):
            return group
    return master


def fail(message):
    print(f"area-classes: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--netlist")
    parser.add_argument("--top", default="portia_blw")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--signoff", help="sign-off report whose cell_area_um2 the total must equal")
    parser.add_argument("--out", help="prefix of the .txt and .tsv files")
    args = parser.parse_args()
    if bool(args.def_file) == bool(args.netlist):
        fail("give exactly one of --def and --netlist")

    try:
        macros, _ = read_lef(args.lef)
        if args.def_file:
            source = args.def_file
            instances = [(name.replace("\\", ""), master) for name, master in Def(args.def_file).components]
        else:
            source = args.netlist
            if not Path(args.netlist).is_file():
                raise LayoutError(f"{args.netlist} is missing")
            instances = [(name, master) for name, (master, _) in Netlist(args.netlist, args.top).instances.items()]
    except (LayoutError, NetlistError) as error:
        fail(str(error))

    # cells, area and thresholds by class
    cells = {key: {vt: 0 for vt in THRESHOLDS} for key in CLASSES}
    areas = {key: {vt: 0.0 for vt in THRESHOLDS} for key in CLASSES}
    apart = {}
    for name, master in instances:
        if master not in macros:
            fail(f"{master} ({name}) is in no LEF")
        kind, width, height = macros[master]
        key = cell_class(name, master)
        if key is None:
            group = "SRAMs" if kind.startswith("BLOCK") else physical_group(master)
            count, area = apart.get(group, (0, 0.0))
            apart[group] = (count + 1, area + width * height)
            continue
        if not kind.startswith("CORE"):
            fail(f"{name} ({master}) has LEF class {kind} but is counted as {key}")
        vt = threshold(master)
        if vt is None:
            fail(f"{master} has no threshold suffix")
        cells[key][vt] += 1
        areas[key][vt] += width * height

    total_cells = sum(sum(row.values()) for row in cells.values())
    total_area = sum(sum(row.values()) for row in areas.values())
    if total_cells == 0:
        fail(f"no standard cell in {source}")
    cells["total"] = {vt: sum(cells[key][vt] for key in CLASSES) for vt in THRESHOLDS}
    areas["total"] = {vt: sum(areas[key][vt] for key in CLASSES) for vt in THRESHOLDS}
    labels = dict(LABELS, total="total")

    lines = [f"standard cells of {source} by class and threshold voltage", "",
             f"{'class':30s}{'cells':>8s}{'area um2':>11s}{'area':>7s}"
             + "".join(f"{vt + ' cells':>17s}" for vt in THRESHOLDS)]
    for key, label in labels.items():
        count = sum(cells[key].values())
        area = sum(areas[key].values())
        shares = "".join(f"{cells[key][vt]:>9d} ({100 * cells[key][vt] / max(count, 1):4.1f}%)" for vt in THRESHOLDS)
        lines.append(f"{label:30s}{count:8d}{area:11.2f}{100 * area / total_area:6.1f}%{shares}")
    lines += ["", f"{'area by threshold, um2':30s}" + "".join(f"{vt:>19s}" for vt in THRESHOLDS)]
    for key, label in labels.items():
        area = sum(areas[key].values())
        lines.append(f"{label:30s}" + "".join(
            f"{areas[key][vt]:>11.2f} ({100 * areas[key][vt] / max(area, 1e-9):4.1f}%)" for vt in THRESHOLDS))
    lines += ["", "left out: " + (", ".join(f"{group} {count} cells {area:.2f} um2"
                                           for group, (count, area) in sorted(apart.items())) or "nothing")]

    rows = ["class\tcells\tarea_um2\tarea_pct\t" + "\t".join(f"{vt}_cells" for vt in THRESHOLDS) + "\t"
            + "\t".join(f"{vt}_area_um2" for vt in THRESHOLDS)]
    for key in labels:
        area = sum(areas[key].values())
        rows.append(f"{key}\t{sum(cells[key].values())}\t{area:.4f}\t{100 * area / total_area:.2f}\t"
                    + "\t".join(str(cells[key][vt]) for vt in THRESHOLDS) + "\t"
                    + "\t".join(f"{areas[key][vt]:.4f}" for vt in THRESHOLDS))
    for group, (count, area) in sorted(apart.items()):
        rows.append(f"apart:{group}\t{count}\t{area:.4f}\t\t\t\t\t\t\t")

    # sign-off counts every placed cell with a signal pin in the rows, ties included
    verdict = None
    if args.signoff:
        try:
            figure = float(json.loads(Path(args.signoff).read_text())["figures"]["cell_area_um2"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"no cell_area_um2 in {args.signoff}: {error}")
        verdict = "PASS" if abs(total_area - figure) < 0.001 else "FAIL"
        lines += ["", f"area-classes: {verdict} total {total_area:.5f} um2 of {total_cells} cells, "
                  f"sign-off's cell_area_um2 {figure:.5f} um2 in {args.signoff}"]

    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out + ".txt").write_text(text)
        Path(args.out + ".tsv").write_text("\n".join(rows) + "\n")
    print(text, end="")
    if verdict == "FAIL":
        sys.exit(1)


if __name__ == "__main__":
    main()
