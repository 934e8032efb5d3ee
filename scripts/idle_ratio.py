#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, NetlistError, cell_models  # noqa: E402

BENCH_TOP = "portia_blw_tb"
SCOPE = "portia_blw_tb.dut"
WINDOWS = (("load", "load_start_ns", "load_end_ns"), ("idle", "idle_start_ns", "idle_end_ns"))
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
INSTANCE_PARTS = ("internal", "switching", "leakage", "total")


def fail(message):
    print(f"idle-ratio: FAIL {message}")
    sys.exit(1)


def simulate(args, target, log, extra):
    command = shlex.split(args.simulate) + [
        target, f"SIM_FILES={args.file_list}", f"SIM_TOP={BENCH_TOP}", f"SIM_LOG={log}", "SIM_GATES=1",
        f"SIM_THREADS={args.threads}"] + extra
    log.unlink(missing_ok=True)
    try:
        subprocess.run(command, check=False, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation timed out after {args.timeout} s, see {log}")
    if not log.is_file():
        fail(f"the simulator wrote no log {log}")
    return log.read_text().splitlines()


# the STA reader takes escaped dots and dollars in instance names literally
def clean_saif(path, window_ps):
    text = path.read_text()
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    scale = re.search(r"\(TIMESCALE\s+1\s*ps\)", text)
    if not duration or not scale:
        fail(f"{path} has no DURATION or no 1 ps TIMESCALE")
    duration = int(duration.group(1))
    if abs(duration - window_ps) > 0.01 * window_ps:
        fail(f"{path} covers {duration} ps, the window {window_ps} ps")
    path.write_text(re.sub(r"\\([.$])", r"\1", text))
    return duration


def window_power(args, name, saif):
    work = Path(args.work)
    report = work / f"{name}.power.json"
    log = work / f"{name}.power.log"
    report.unlink(missing_ok=True)
    instances = work / f"{name}.instances.tsv" if args.instances else None
    if instances:
        instances.unlink(missing_ok=True)
    environment = dict(os.environ, POWER_DEF=args.def_file, POWER_LEFS=" ".join(args.lef),
                       POWER_LIBERTY=" ".join(args.power_liberty), POWER_SDC=args.sdc, POWER_RC=args.rc,
                       POWER_SPEF=args.spef or "", POWER_SAIF=str(saif), POWER_SCOPE=SCOPE.replace(".", "/"),
                       POWER_JSON=str(report), POWER_INSTANCES=str(instances or ""))
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
               str(Path(__file__).resolve().parent / "window_power.tcl")]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"the power analysis of the {name} window timed out, see {log}")
    text = log.read_text()
    if result.returncode != 0 or not report.is_file() or re.search(r"^(Error|\[ERROR)", text, re.M):
        print("\n".join(text.splitlines()[-15:]))
        fail(f"the power analysis of the {name} window failed, see {log}")

    # nearly every pin must take its activity from the simulation
    annotated = re.search(r"^saif\s+(\d+)", text, re.M)
    missing = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not annotated or not missing:
        fail(f"no activity annotation counts in {log}")
    annotated, missing = int(annotated.group(1)), int(missing.group(1))
    coverage = 100.0 * annotated / max(1, annotated + missing)
    if coverage < 95.0:
        fail(f"{name} window: only {coverage:.1f}% of the pins have simulated activity, see {log}")
    groups = json.loads(report.read_text())
    try:
        total = groups["Total"]["total"]
        macro = groups["Macro"]["total"]
    except KeyError:
        fail(f"{report} has no Total or Macro group")
    if instances:
        check_instances(name, instances, groups["Total"], text, log)
    return total, macro, coverage


# the rows of the instance report must add up to the window's totals
def check_instances(name, path, totals, text, log):
    cells = re.search(r"^instances\s+(\d+)$", text, re.M)
    if not cells or not path.is_file():
        fail(f"the {name} window wrote no power per instance, see {log}")
    sums = dict.fromkeys(INSTANCE_PARTS, 0.0)
    rows = 0
    with open(path) as handle:
        if handle.readline().rstrip("\n").split("\t") != INSTANCE_COLUMNS:
            fail(f"{path} does not start with the columns {' '.join(INSTANCE_COLUMNS)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                values = []
            if len(fields) != len(INSTANCE_COLUMNS) or len(values) != len(INSTANCE_PARTS):
                fail(f"{path} line {number} does not parse")
            for part, value in zip(INSTANCE_PARTS, values):
                sums[part] += value
            rows += 1
    if rows != int(cells.group(1)):
        fail(f"{path} has {rows} instances, the design {cells.group(1)}")
    # the timer adds up its group totals in single precision, which drifts from
    # the instances' sum by about 1e-5 of the total, so 1e-4 is allowed
    for part in INSTANCE_PARTS:
        if abs(sums[part] - totals[part]) > 1e-4 * abs(totals["total"]) + 1e-12:
            fail(f"{name} window: the instances' {part} power adds up to {sums[part]:.9e} W, "
                 f"the window's total is {totals[part]:.9e} W")
    worst = max(abs(sums[part] - totals[part]) for part in INSTANCE_PARTS)
    print(f"{name} window: {rows} instances in {path}, their sums within {1e9 * worst:.3f} nW "
          f"of the window's totals")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="portia_blw")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--rc", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="cell models for the simulation")
    parser.add_argument("--power-liberty", nargs="+", required=True, help="views for the power analysis")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--limit", type=float, default=15.0)
    parser.add_argument("--full-limit", type=float, metavar="MW", help="bound on the standard cells under full load")
    parser.add_argument("--idle-limit", type=float, metavar="MW", help="bound on the standard cells when idle")
    parser.add_argument("--instances", action="store_true",
                        help="write each window's power per instance to WORK/WINDOW.instances.tsv")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    for limit in (args.full_limit, args.idle_limit):
        if limit is not None and not limit > 0:
            fail(f"a power bound of {limit} mW is not above zero")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    inputs = [args.netlist, args.def_file, args.sdc, args.rc, args.bench] + args.lef + args.power_liberty + args.models
    if args.spef:
        inputs.append(args.spef)
    for path in inputs:
        if not Path(path).is_file():
            fail(f"{path} is missing")

    try:
        netlist = Netlist(args.netlist, args.top)
        models, _ = cell_models(work, args.liberty, args.models, netlist)
    except NetlistError as error:
        fail(str(error))
    args.file_list = work / "workload.f"
    args.file_list.write_text("\n".join(models + [args.netlist, args.bench]) + "\n")

    # whole workload on the netlist, which must pass and print its windows
    lines = simulate(args, "sim-four-state", work / "workload.log", ["SIM_ARGS=+test=workload"])
    if "sim: finished, exit 0" not in lines or "BENCH PASS" not in lines:
        print("\n".join(line for line in lines if "FAIL" in line or line.startswith("sim: ")))
        fail(f"the workload does not pass on {args.netlist}, see {work / 'workload.log'}")
    figures = {}
    for line in lines:
        match = re.match(r"FIGURE (\w+) (-?\d+)$", line.strip())
        if match:
            figures[match.group(1)] = int(match.group(2))
    for _, start, end in WINDOWS:
        if start not in figures or end not in figures or figures[end] <= figures[start]:
            fail(f"the workload printed no window {start} to {end}")

    # activity and power of each window
    results = {}
    for name, start, end in WINDOWS:
        start_ps = figures[start] * 1000
        end_ps = figures[end] * 1000
        saif = work / f"{name}.saif"
        saif.unlink(missing_ok=True)
        lines = simulate(args, "sim-activity", work / f"{name}.log",
                         [f"SIM_SAIF={saif}", f"SIM_SCOPE={SCOPE}", f"SIM_FROM_PS={start_ps}",
                          f"SIM_TO_PS={end_ps}", "SIM_ARGS=+test=workload"])
        if "sim: stopped at the time limit, exit 1" not in lines and "sim: finished, exit 0" not in lines:
            fail(f"the {name} window run ended early, see {work / f'{name}.log'}")
        if not saif.is_file():
            fail(f"the {name} window run wrote no {saif}")
        duration = clean_saif(saif, end_ps - start_ps)
        total, macro, coverage = window_power(args, name, saif)
        results[name] = total - macro
        print(f"{name} window {figures[start]} to {figures[end]} ns ({duration / 1000:.0f} ns simulated): "
              f"total {1e3 * total:.4f} mW, SRAMs {1e3 * macro:.4f} mW, standard cells {1e3 * (total - macro):.4f} mW, "
              f"{coverage:.1f}% of the pins annotated")

    if results["load"] <= 0:
        fail("the standard-cell power under load is not positive")
    ratio = 100.0 * results["idle"] / results["load"]
    parasitics = f"SPEF {args.spef}" if args.spef else "parasitics estimated from placement"
    verdict = "PASS" if ratio <= args.limit else "FAIL"
    print(f"idle-ratio: {verdict} {ratio:.1f}% (limit {args.limit:g}%): standard cells idle "
          f"{1e3 * results['idle']:.4f} mW over full load {1e3 * results['load']:.4f} mW at SS 0.63 V 100 C, "
          f"{parasitics}, {args.netlist}")
    failed = verdict != "PASS"

    for label, name, limit in (("full-power", "load", args.full_limit), ("idle-power", "idle", args.idle_limit)):
        if limit is None:
            continue
        milliwatts = 1e3 * results[name]
        bound = "PASS" if milliwatts <= limit else "FAIL"
        failed = failed or bound != "PASS"
        window = "under full load" if name == "load" else "idle"
        print(f"{label}: {bound} standard cells {window} {milliwatts:.4f} mW (limit {limit:g} mW) at SS 0.63 V 100 C")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
