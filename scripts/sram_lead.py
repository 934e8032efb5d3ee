#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"sram-lead: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="the routed insertion-delay check's log")
    parser.add_argument("--min-lead", type=float, required=True, help="ps at SS")
    parser.add_argument("--max-lead", type=float, required=True, help="ps at SS")
    args = parser.parse_args()

    path = Path(args.log)
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    if not re.search(r"^insertion: pass$", text, re.M):
        fail(f"{path} is not the log of a passing insertion check")
    mean = re.search(r"^insertion: registers (\d+), mean arrival (-?[\d.]+) ps$", text, re.M)
    srams = re.search(r"^insertion: SRAM clock pins (\d+), late arrival (-?[\d.]+) to (-?[\d.]+) ps$", text, re.M)
    if not mean or not srams:
        fail(f"{path} gives no register mean or no SRAM arrivals")
    if int(srams.group(1)) != 8:
        fail(f"{path} times {srams.group(1)} SRAM clock pins, not 8")

    register_mean = float(mean.group(2))
    earliest, latest = float(srams.group(2)), float(srams.group(3))
    least, most = register_mean - latest, register_mean - earliest
    verdict = "PASS" if least >= args.min_lead and most <= args.max_lead else "FAIL"
    print(f"sram-lead: {verdict} the SRAM clock pins lead the register mean ({register_mean:.1f} ps) by "
          f"{least:.1f} to {most:.1f} ps at SS (bounds {args.min_lead:g} to {args.max_lead:g} ps), {path}")
    if verdict != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
