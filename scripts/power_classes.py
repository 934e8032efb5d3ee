#!/usr/bin/env python3
import argparse
import json
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_classes import cell_class, threshold  # noqa: E402

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASSES = ("register", "clock", "hold", "repair", "logic")
THRESHOLDS = ("SLVT", "LVT", "RVT")
PARTS = ("internal", "switching", "leakage", "total")
# sums of the same rows in another order differ in the last digits only
TOLERANCE_MW = 1e-6


def fail(message):
    print(f"power-classes: FAIL {message}")
    sys.exit(1)


class Sum:
    def __init__(self):
        self.cells = 0
        self.parts = dict.fromkeys(PARTS, 0.0)

    def add(self, watts):
        self.cells += 1
        for part, value in zip(PARTS, watts):
            self.parts[part] += 1e3 * value


def read_instances(path):
    sums = {}

    def add(key, watts):
        sums.setdefault(key, Sum()).add(watts)

    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path} does not start with the columns {' '.join(COLUMNS)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path} line {number} has {len(fields)} fields")
            name, master = fields[:2]
            try:
                watts = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path} line {number} has a power that is no number")
            if not all(math.isfinite(value) for value in watts):
                fail(f"{path} line {number} has a power that is not finite")
            if abs(sum(watts[:3]) - watts[3]) > 1e-9 * max(1.0, abs(watts[3])) + 1e-15:
                fail(f"{path} line {number}: internal, switching and leakage do not add up to the total")

            kind = cell_class(name, master)
            vt = threshold(master)
            add("all", watts)
            if kind is None:
                add("sram" if vt is None else "physical", watts)
                continue
            if vt is None:
                fail(f"{name} ({master}) is a standard cell of no known threshold")
            add("standard", watts)
            add(kind, watts)
            add(vt, watts)
            add((kind, vt), watts)
    if "all" not in sums:
        fail(f"{path} has no instance")
    return sums


def reconcile(sums, path):
    try:
        figures = json.loads(Path(path).read_text())["figures"]
        signoff = {key: float(figures[key]) for key in (
            "power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw",
            "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "pad_power_mw")}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{path} has no power figures ({error})")

    rows = sums["all"].parts
    sram = sums.get("sram", Sum())
    standard = sums.get("standard", Sum()).parts["total"] + sums.get("physical", Sum()).parts["total"]
    fixed = signoff["macro_power_mw"] - sram.parts["total"]
    checks = [
        ("internal", rows["internal"], signoff["internal_power_mw"]),
        ("switching", rows["switching"], signoff["switching_power_mw"]),
        ("leakage", rows["leakage"], signoff["leakage_power_mw"]),
        ("standard cells", standard, signoff["clock_power_mw"] + signoff["sequential_power_mw"]
         + signoff["combinational_power_mw"] + signoff["pad_power_mw"]),
        ("total", rows["total"] + fixed, signoff["power_mw"]),
    ]
    broken = [f"{name} {ours:.6f} mW against {theirs:.6f} mW" for name, ours, theirs in checks
              if abs(ours - theirs) > TOLERANCE_MW]
    if fixed < -TOLERANCE_MW:
        broken.append(f"the SRAM rows ({sram.parts['total']:.6f} mW) exceed the SRAM power of sign-off")
    return fixed, signoff, broken


def table(sums, fixed):
    standard = sums.get("standard", Sum()).parts["total"]
    lines = []

    def row(label, entry, share=True):
        values = " ".join(f"{entry.parts[part]:10.4f}" for part in PARTS)
        percent = f"{100 * entry.parts['total'] / standard:6.1f}%" if share and standard > 0 else ""
        lines.append(f"{label:<22}{entry.cells:>8} {values} {percent}".rstrip())

    heading = f"{'':<22}{'cells':>8} " + " ".join(f"{part:>10}" for part in PARTS) + "  of std"
    for title, keys in (("class", CLASSES), ("threshold", THRESHOLDS)):
        lines += [f"by {title} (mW)", heading]
        for key in keys:
            row(key, sums.get(key, Sum()))
        row("standard cells", sums.get("standard", Sum()))
        lines.append("")
    lines += ["by class and threshold (mW)", heading]
    for kind in CLASSES:
        for vt in THRESHOLDS:
            if (kind, vt) in sums:
                row(f"{kind} {vt}", sums[(kind, vt)])
    lines += ["", "all instances (mW)", heading]
    row("standard cells", sums.get("standard", Sum()))
    if "physical" in sums:
        row("physical cells", sums["physical"], share=False)
    row("SRAMs, Liberty", sums.get("sram", Sum()), share=False)
    row("rows of the file", sums["all"], share=False)
    if fixed is not None:
        lines.append(f"{'SRAMs, fixed power':<22}{sums.get('sram', Sum()).cells:>8} {'':>32} {fixed:10.4f}")
        lines.append(f"{'sign-off total':<22}{'':>8} {'':>32} {sums['all'].parts['total'] + fixed:10.4f}")
    return lines


def write_tsv(sums, path, fixed):
    lines = ["grouping\tclass\tthreshold\tcells\t" + "\t".join(f"{part}_mw" for part in PARTS)]

    def line(grouping, kind, vt, entry):
        lines.append("\t".join([grouping, kind, vt, str(entry.cells)] + [f"{entry.parts[part]:.6f}" for part in PARTS]))

    for kind in CLASSES:
        line("class", kind, "all", sums.get(kind, Sum()))
    for vt in THRESHOLDS:
        line("threshold", "all", vt, sums.get(vt, Sum()))
    for kind in CLASSES:
        for vt in THRESHOLDS:
            line("class_threshold", kind, vt, sums.get((kind, vt), Sum()))
    line("standard", "all", "all", sums.get("standard", Sum()))
    line("physical", "none", "all", sums.get("physical", Sum()))
    line("sram", "none", "none", sums.get("sram", Sum()))
    line("rows", "all", "all", sums["all"])
    if fixed is not None:
        lines.append("\t".join(["sram_fixed", "none", "none", str(sums.get("sram", Sum()).cells), "", "", "",
                                f"{fixed:.6f}"]))
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="power per instance, in sign-off's columns, watts")
    parser.add_argument("--report", help="sign-off's report.json, whose power figures the file must add up to")
    parser.add_argument("--tsv", help="sums by class, threshold and both, in mW")
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    if not Path(args.instances).is_file():
        fail(f"{args.instances} is missing")

    sums = read_instances(args.instances)
    fixed, broken = None, []
    if args.report:
        fixed, signoff, broken = reconcile(sums, args.report)

    print(args.title or args.instances)
    print("\n".join(table(sums, fixed)))
    if args.tsv:
        write_tsv(sums, args.tsv, fixed)

    if args.report:
        count = sums.get("sram", Sum()).cells
        each = f", {fixed / count:.4f} mW each" if count else ""
        print(f"sign-off: {signoff['power_mw']:.4f} mW = standard cells {sums.get('standard', Sum()).parts['total']:.4f} "
              f"+ SRAMs by Liberty {sums.get('sram', Sum()).parts['total']:.4f} "
              f"+ fixed SRAM power {fixed:.4f} (macro power {signoff['macro_power_mw']:.4f} less the SRAM rows{each})")
        if broken:
            fail(f"{args.instances} does not add up to {args.report}: " + "; ".join(broken))
        print(f"power-classes: PASS the rows add up to the power figures of {args.report}")


if __name__ == "__main__":
    main()
