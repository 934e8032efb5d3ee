#!/usr/bin/env python3
"""Write a mode's constraints as one file, with the shared file written in.

With --no-drivers the set_driving_cell lines are left out. Timing models are
written from that copy, because the clock port's driving cell would otherwise
be counted into every arc of the model.

With --resolve the copy no longer needs the sign-off helper. Its source line
is dropped and each at_mean_arrival call is replaced by the register pin that
scripts/resolve_arrival.tcl found, so the copy loads where the helper is not
installed.
"""

import argparse
import pathlib
import re
import sys

SOURCE_COMMON = re.compile(r"^source\s+\[file join \[file dirname \[info script\]\] (\S+\.sdc)\]\s*$")
DRIVER = re.compile(r"^\s*set_driving_cell\b")
HELPER = "/opt/signoff/sdc.tcl"
SOURCE_HELPER = re.compile(r"^\s*source\s+" + re.escape(HELPER) + r"\s*$")
ARRIVAL = re.compile(r"^(\s*)set\s+(\S+)\s+\[at_mean_arrival\s+(\S+)\]\s*$")


def read_resolution(path, sdc):
    """{(variable, clock): pin} and the corner, from the tab-separated records sdc, corner and arrival."""
    if not path.is_file():
        sys.exit(f"views_sdc: no reference pins for {sdc}: {path} is missing")
    pins = {}
    fields = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        record = line.split("\t")
        if record[0] in ("sdc", "corner") and len(record) == 2 and record[0] not in fields:
            fields[record[0]] = record[1]
        elif record[0] == "arrival" and len(record) == 4 and record[3] and not set("{}") & set(record[3]):
            pins[(record[1], record[2])] = record[3]
        else:
            sys.exit(f"views_sdc: {path} line {number} is not understood: {line!r}")
    if set(fields) != {"sdc", "corner"} or not pins:
        sys.exit(f"views_sdc: {path} lacks its sdc, corner or arrival records")
    if pathlib.Path(fields["sdc"]).name != sdc.name:
        sys.exit(f"views_sdc: {path} was resolved from {fields['sdc']}, not {sdc}")
    return pins, fields["corner"]


def resolve(lines, path, sdc):
    """The lines with the helper's source line dropped and each at_mean_arrival written out."""
    pins, corner = read_resolution(path, sdc)
    resolved = []
    used = set()
    for line in lines:
        if SOURCE_HELPER.match(line):
            continue
        match = ARRIVAL.match(line)
        if match:
            indent, variable, clock = match.groups()
            if (variable, clock) not in pins:
                sys.exit(f"views_sdc: {path} has no reference pin for {variable} = at_mean_arrival {clock}")
            used.add((variable, clock))
            line = f"{indent}set {variable} [list -clock {clock} -reference_pin [get_pins {{{pins[(variable, clock)]}}}]]"
        resolved.append(line)

    # the copy must stand alone, so no file may be sourced from it either
    left = [line for line in resolved
            if re.search(r"at_mean_arrival|mean_clock_arrival|/opt/signoff|^\s*source\b", line.split("#")[0])]
    if left:
        sys.exit(f"views_sdc: {sdc} still needs the sign-off helper or another file: {left}")
    unused = sorted(set(pins) - used)
    if unused:
        sys.exit(f"views_sdc: {path} resolves budgets that {sdc} does not set: {unused}")
    return resolved, corner, len(used)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--no-drivers", action="store_true")
    parser.add_argument("--resolve", type=pathlib.Path, metavar="FILE",
                        help="reference pins that at_mean_arrival chose, from scripts/resolve_arrival.tcl")
    args = parser.parse_args()

    lines = []
    inlined = 0
    dropped = 0
    shared_files = []
    for line in args.sdc.read_text().splitlines():
        match = SOURCE_COMMON.match(line)
        if not match:
            lines.append(line)
            continue
        shared = args.sdc.parent / match.group(1)
        shared_files.append(shared)
        for shared_line in shared.read_text().splitlines():
            if args.no_drivers and DRIVER.match(shared_line):
                dropped += 1
                continue
            lines.append(shared_line)
        inlined += 1

    if inlined != 1:
        sys.exit(f"views_sdc: {args.sdc} sources the shared constraints {inlined} times, expected once")
    if args.no_drivers:
        if dropped == 0:
            sys.exit(f"views_sdc: no set_driving_cell line found for {args.sdc}")
        left = [line for line in lines if DRIVER.match(line) or "driving_cell" in line.split("#")[0]]
        if left:
            sys.exit(f"views_sdc: driving cells left in {args.output}: {left}")

    note = f", {dropped} set_driving_cell lines left out" if args.no_drivers else ""
    if args.resolve:
        lines, corner, count = resolve(lines, args.resolve, args.sdc)
        sources = " and ".join(str(path) for path in [args.sdc] + shared_files)
        lines.insert(0, f"# generated by scripts/views_sdc.py from {sources}, with the reference pins "
                        f"that at_mean_arrival chose at the {corner.upper()} corner")
        note += f", {count} reference pins from {args.resolve} ({corner})"

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    print(f"views: {args.output} from {args.sdc}{note}")


if __name__ == "__main__":
    main()
