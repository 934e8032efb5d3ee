#!/usr/bin/env python3

import argparse
import os
import pathlib
import shutil
import subprocess
import sys

TOP = "portia_blw"
MODES = ("func", "shift")
PREFIX = "handoff-trial:"


def run(label, command, environment, work, timeout):
    """Run one session; its verdict is its own last summary line and its exit status."""
    log = work / f"{label.replace(' ', '_')}.log"
    try:
        with log.open("w") as stream:
            status = subprocess.run(command, env={**os.environ, **environment}, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=timeout, cwd=work).returncode
    except subprocess.TimeoutExpired:
        print(f"{PREFIX} {label}: FAIL no result within {timeout} s, log in {log}")
        return False
    lines = [line for line in log.read_text(errors="replace").splitlines() if line.startswith(PREFIX)]
    for line in lines:
        print(line)
    verdict = lines[-1] if lines else ""
    if status == 0 and verdict == f"{PREFIX} {label}: pass" and not any(" FAIL" in line for line in lines):
        return True
    if not verdict.startswith(f"{PREFIX} {label}: FAIL"):
        tail = log.read_text(errors="replace").splitlines()[-5:]
        print(f"{PREFIX} {label}: FAIL no result (exit status {status}), log in {log}:")
        for line in tail:
            print(f"    {line}")
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", type=pathlib.Path, required=True)
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--database", type=pathlib.Path, required=True)
    parser.add_argument("--tech-lef", type=pathlib.Path, required=True)
    parser.add_argument("--cell-lefs", type=pathlib.Path, nargs="*", default=[])
    parser.add_argument("--liberty", type=pathlib.Path, nargs="+", required=True,
                        help="the kit's libraries of one corner, for the netlist")
    parser.add_argument("--liberty-corner", default="ss")
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    scripts = pathlib.Path(__file__).resolve().parent
    handoff = args.handoff.resolve()
    views = {name: handoff / f"{TOP}{suffix}" for name, suffix in
             [("lef", ".lef"), ("pins", ".pins"), ("netlist", ".v")]
             + [(f"sdc_{mode}", f".{mode}.sdc") for mode in MODES]
             + [(f"model_{corner}", f"_{corner}.lib") for corner in args.corners]}
    needed = list(views.values()) + [args.database, args.tech_lef] + args.cell_lefs + args.liberty
    missing = [str(path) for path in needed if not path.is_file()]
    missing += [tool for tool in ("openroad", "sta") if shutil.which(tool) is None]
    if args.database.suffix == ".def" and not args.cell_lefs:
        missing.append("the cell LEFs that a DEF database needs")
    if missing:
        for item in missing:
            print(f"{PREFIX} FAIL missing {item}")
        print(f"{PREFIX} FAIL ({len(missing)} missing)")
        return 1

    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    print(f"{PREFIX} views from {handoff}, routed database {args.database}, work in {work}")
    openroad = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads)]
    sta = ["sta", "-no_splash", "-exit"]
    sessions = []

    # column of four copies, one corner and one mode a session
    for corner in args.corners:
        for mode in MODES:
            sessions.append((f"column {corner} {mode}", openroad + [str(scripts / "handoff_column.tcl")], {
                "TRIAL_TECH_LEF": str(args.tech_lef.resolve()), "TRIAL_LEF": str(views["lef"]),
                "TRIAL_MODEL": str(views[f"model_{corner}"]), "TRIAL_NETLIST": str(views["netlist"]),
                "TRIAL_SDC": str(views[f"sdc_{mode}"]), "TRIAL_MODE": mode, "TRIAL_CORNER": corner,
                "TRIAL_DIR": str(work)}))

    # pin order, abstract and routed database
    sessions.append(("pins", openroad + [str(scripts / "handoff_pins.tcl")], {
        "TRIAL_DATABASE": str(args.database.resolve()), "TRIAL_TECH_LEF": str(args.tech_lef.resolve()),
        "TRIAL_CELL_LEFS": " ".join(str(path.resolve()) for path in args.cell_lefs),
        "TRIAL_LEF": str(views["lef"]), "TRIAL_PINS": str(views["pins"])}))

    # each mode's constraints on the routed netlist
    for mode in MODES:
        sessions.append((f"sdc {mode}", sta + [str(scripts / "handoff_sdc.tcl")], {
            "TRIAL_NETLIST": str(views["netlist"]), "TRIAL_SDC": str(views[f"sdc_{mode}"]),
            "TRIAL_LIBS": " ".join(str(path.resolve()) for path in args.liberty),
            "TRIAL_MODE": mode, "TRIAL_CORNER": args.liberty_corner}))

    failed = [label for label, command, environment in sessions
              if not run(label, command, environment, work, args.timeout)]
    if failed:
        print(f"{PREFIX} FAIL in {len(failed)} of {len(sessions)} sessions: {', '.join(failed)}")
        return 1
    print(f"{PREFIX} pass ({len(sessions)} sessions)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
