#!/usr/bin/env python3
"""Write a mode's constraints as one file, with the shared file written in.

With --no-drivers the set_driving_cell lines are left out. Timing models are
written from that copy, because the clock port's driving cell would otherwise
be counted into every arc of the model.
"""

import argparse
import pathlib
import re
import sys

SOURCE_COMMON = re.compile(r"^source\s+\[file join \[file dirname \[info script\]\] (\S+\.sdc)\]\s*$")
DRIVER = re.compile(r"^\s*set_driving_cell\b")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--no-drivers", action="store_true")
    args = parser.parse_args()

    lines = []
    inlined = 0
    dropped = 0
    for line in args.sdc.read_text().splitlines():
        match = SOURCE_COMMON.match(line)
        if not match:
            lines.append(line)
            continue
        shared = args.sdc.parent / match.group(1)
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

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    note = f", {dropped} set_driving_cell lines left out" if args.no_drivers else ""
    print(f"views: {args.output} from {args.sdc}{note}")


if __name__ == "__main__":
    main()
