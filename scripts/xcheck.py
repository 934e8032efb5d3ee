#!/usr/bin/env python3
import argparse
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, NetlistError, cell_models  # noqa: E402

CHECKED = ("dec_valid, pkt_in_ready, pkt_out_valid, pkt_out_start and pkt_out_end at every edge of their clock "
           "once both resets have acted, dec_symbol and dec_error once dec_valid has risen, "
           "pkt_out_data while pkt_out_valid")


def fail(message):
    print(f"xcheck: FAIL {message}")
    sys.exit(1)


def run(label, files, gates, args):
    work = Path(args.work)
    file_list = work / f"{label}.f"
    file_list.write_text("\n".join(str(path) for path in files) + "\n")
    log = work / f"{label}.log"
    log.unlink(missing_ok=True)
    command = shlex.split(args.simulate) + [
        "sim-four-state", f"SIM_FILES={file_list}", "SIM_TOP=xcheck_tb", f"SIM_LOG={log}",
        f"SIM_GATES={1 if gates else 0}", f"SIM_THREADS={args.threads}",
        f"SIM_ARGS=+shift_cycles={args.shift_cycles}"]
    try:
        subprocess.run(command, check=False, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return f"{label}: timed out after {args.timeout} s"
    if not log.is_file():
        return f"{label}: the simulator wrote no log"
    lines = log.read_text().splitlines()
    summary = [line for line in lines if line.startswith("xcheck: ")]
    for line in summary:
        print(f"{label}: {line[len('xcheck: '):]}")
    if "sim: finished, exit 0" not in lines:
        ends = [line for line in lines if line.startswith("sim: ")]
        print("\n".join(lines[-10:]))
        return f"{label}: the run did not finish cleanly ({ends[-1] if ends else 'no end recorded'}), see {log}"
    if "XCHECK PASS" not in lines:
        verdict = [line for line in lines if line.startswith("XCHECK")]
        return f"{label}: {verdict[-1] if verdict else 'no verdict'}, see {log}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="*", default=[], help="label=path")
    parser.add_argument("--top", default="portia_blw")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--harness", required=True)
    parser.add_argument("--shift-cycles", type=int, default=1200)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    netlists = []
    for item in args.netlist:
        label, _, path = item.partition("=")
        if not path:
            fail(f"netlist argument {item} is not label=path")
        netlists.append((label, path))
    for path in args.rtl + args.models + [args.harness] + [path for _, path in netlists]:
        if not Path(path).is_file():
            fail(f"{path} is missing")

    failures = []
    problem = run("rtl", args.rtl + args.models + [args.harness], False, args)
    if problem:
        failures.append(problem)
    for label, path in netlists:
        (work / label).mkdir(parents=True, exist_ok=True)
        try:
            netlist = Netlist(path, args.top)
            models, _ = cell_models(work / label, args.liberty, args.models, netlist)
        except NetlistError as error:
            failures.append(f"{label}: {error}")
            continue
        problem = run(label, models + [path, args.harness], True, args)
        if problem:
            failures.append(problem)

    runs = ", ".join(["rtl"] + [label for label, _ in netlists])
    if failures:
        fail("; ".join(failures))
    print(f"xcheck: PASS {runs}: no unknown on {CHECKED}; scan_out known after {args.shift_cycles} "
          f"management cycles of shift")


if __name__ == "__main__":
    main()
