#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"scan-links: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="layout to check, a final DEF")
    parser.add_argument("--placed-def", required=True, help="placed DEF of the same layout, for the placed stitch")
    parser.add_argument("--spef", help="extracted parasitics of the layout")
    parser.add_argument("--rc", help="wire RC script, to estimate parasitics from placement where there is no SPEF")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--liberty", nargs="+", required=True, help="fast corner")
    parser.add_argument("--bound", type=float, default=float(os.environ.get("SCAN_LINK_BOUND_PS") or 4.0),
                        help="ps a crossing's capture clock may arrive after its launch clock")
    parser.add_argument("--max-late", type=int, default=0, help="crossings beyond the bound that pass")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--compute-chains", type=int, default=7)
    parser.add_argument("--report", help="one line a link")
    parser.add_argument("--log", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    if not args.spef and not args.rc:
        fail("give --spef, or --rc for a layout without extracted parasitics")
    for path in [args.layout, args.placed_def, args.sdc, args.spef or args.rc] + args.lef + args.liberty:
        if not Path(path).is_file():
            fail(f"{path} is missing")

    script = Path(__file__).resolve().parent / "check_scan_links.tcl"
    env = dict(os.environ,
               LINKS_DEF=str(Path(args.layout).resolve()),
               LINKS_PLACED_DEF=str(Path(args.placed_def).resolve()),
               LINKS_SPEF=str(Path(args.spef).resolve()) if args.spef else "",
               LINKS_RC=str(Path(args.rc).resolve()) if args.rc else "",
               LINKS_SDC=str(Path(args.sdc).resolve()),
               LINKS_LEFS=" ".join(str(Path(path).resolve()) for path in args.lef),
               LINKS_LIBERTY=" ".join(str(Path(path).resolve()) for path in args.liberty),
               LINKS_BOUND=str(args.bound),
               LINKS_MAX_LATE=str(args.max_late),
               LINKS_CHAINS=str(args.chains),
               LINKS_COMPUTE_CHAINS=str(args.compute_chains),
               LINKS_REPORT=str(Path(args.report).resolve()) if args.report else "")
    log = Path(args.log)
    log.parent.mkdir(parents=True, exist_ok=True)
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads), str(script)]
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=env, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"the check timed out after {args.timeout} s, see {log}")

    lines = [line for line in log.read_text().splitlines() if line.startswith("scan-links:")]
    for line in lines:
        print(line)
    if result.returncode != 0 or not lines or not lines[-1].startswith("scan-links: PASS"):
        if not lines or not lines[-1].startswith("scan-links: FAIL"):
            print("\n".join(log.read_text().splitlines()[-20:]))
            fail(f"the check exited with {result.returncode} before its verdict, see {log}")
        sys.exit(1)


if __name__ == "__main__":
    main()
