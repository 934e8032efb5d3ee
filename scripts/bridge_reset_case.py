#!/usr/bin/env python3
"""Writes tests/cases/bridge_reset.eco: a compute reset swept clk edge by clk
edge across the flight of a status read of a non-zero snapshot.

Each point reads GAIN or FRAMES once a frame boundary has loaded the
snapshots, and pulls rst_n low for RESET_EDGES clk edges, starting OFFSET clk
edges after the edge at which the read is offered. The reset outlasts the
read's flight, so the only answers that the specification allows are OK with
the snapshot captured before the reset and UNAVAILABLE with data 0. The next
point begins once the frame boundary after that reset has passed.

The case is a scenario of the model like tests/cases/NAME.json, kept as
NAME.eco because only the patched sources of release 1.1 run it: make
eco1-sources copies it in as NAME.json beside the others.

    python3 scripts/bridge_reset_case.py          writes the case
    python3 scripts/bridge_reset_case.py --check  fails if the case differs
"""
import argparse
import json
import sys
from pathlib import Path

CASE = Path(__file__).resolve().parent.parent / "tests" / "cases" / "bridge_reset.eco"
FIRST_READ = 400          # clk edge of the first read, after frame 0 of the first epoch
OFFSETS = range(0, 65)    # reset start after the read is offered, in clk edges
RESET_EDGES = 96          # longer than the read's flight of about 50 clk edges
FRAME_EDGES = 256
SETTLE_EDGES = 40         # synchronizers, frame -1's edge count and the read's start


def scenario():
    reads = []
    resets = [[0, 10]]
    at = FIRST_READ
    for point, offset in enumerate(OFFSETS):
        register = "GAIN" if point % 2 == 0 else "FRAMES"
        reads.append({"at": {"clk": at}, "op": "read", "addr": register})
        start = at + offset
        resets.append([start, start + RESET_EDGES])
        at = start + RESET_EDGES + FRAME_EDGES + SETTLE_EDGES
    return {
        "description": (
            "written by scripts/bridge_reset_case.py: a compute reset of "
            f"{RESET_EDGES} clk edges swept edge by edge, from {OFFSETS[0]} to "
            f"{OFFSETS[-1]} edges after a status read of GAIN or FRAMES is offered, "
            "across the read's flight; each read follows a frame boundary, so its "
            "snapshot is not zero"),
        "clk_edges": at + FRAME_EDGES,
        "rst_n_low": resets,
        "mgmt_rst_n_low": [[0, 3]],
        "signal": [
            {"from": 0, "kind": "pam4", "seed": 47, "level": 100, "isi": 0.2, "noise": 3.0,
             "wander": {"amplitude": 10, "period": 2500, "coupling_pole": 0.995, "coupling_gain": 2.0}}
        ],
        "packets": reads,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="fail if the committed case differs")
    args = parser.parse_args()
    text = json.dumps(scenario(), indent=2) + "\n"
    if args.check:
        if not CASE.exists() or CASE.read_text() != text:
            print(f"bridge-reset case: {CASE.name} differs from what the script writes", file=sys.stderr)
            return 1
        print(f"bridge-reset case: {CASE.name} is current")
        return 0
    CASE.write_text(text)
    print(f"bridge-reset case: wrote {CASE.name}, {len(OFFSETS)} points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
