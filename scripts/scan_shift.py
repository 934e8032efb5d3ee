#!/usr/bin/env python3
import argparse
import hashlib
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, NetlistError, cell_models  # noqa: E402

CHAINS = 8
MANAGEMENT_CHAINS = {7}
CLOCKS = {"clk": "compute", "mgmt_clk": "management"}
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
FLOP = re.compile(r"^SDF[HL]x")
CLOCK_GATE = re.compile(r"^ICG")


def fail(message):
    print(f"scan-shift: FAIL {message}")
    sys.exit(1)


class Tracer:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.loads = {}
        self.drivers = {}
        for name, (master, pins) in netlist.instances.items():
            if master not in directions:
                raise NetlistError(f"no model for {master} ({name})")
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise NetlistError(f"{master} has no pin {pin} ({name})")
                net = self.resolve(net)
                if direction == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.sinks = {}
        for port, source in netlist.aliases.items():
            self.sinks.setdefault(self.resolve(source), []).append(port)

    def resolve(self, net):
        seen = set()
        while net in self.netlist.aliases and net not in seen and net not in self.netlist.ports:
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    def output_net(self, name):
        master, pins = self.netlist.instances[name]
        for pin, net in pins.items():
            if self.directions[master][pin] == "output":
                return self.resolve(net)
        return None

    def scan_load(self, net, depth=0):
        # the flop whose SI the net reaches through repeaters, and the inversions on the way
        for name, pin in self.loads.get(net, []):
            if pin == "SI" and FLOP.match(self.netlist.instances[name][0]):
                return name, 0
        if depth < 32:
            for name, pin in self.loads.get(net, []):
                master = self.netlist.instances[name][0]
                if REPEATER.match(master):
                    found, inversions = self.scan_load(self.output_net(name), depth + 1)
                    if found:
                        return found, inversions + master.startswith(("INV", "CKINV"))
        return None, 0

    def reaches_port(self, net, depth=0):
        ports = [port for port in self.sinks.get(net, []) if port.startswith("scan_out")]
        if net.startswith("scan_out"):
            ports.append(net)
        if ports:
            return ports[0], 0
        if depth < 32:
            for name, pin in self.loads.get(net, []):
                master = self.netlist.instances[name][0]
                if REPEATER.match(master):
                    port, inversions = self.reaches_port(self.output_net(name), depth + 1)
                    if port:
                        return port, inversions + master.startswith(("INV", "CKINV"))
        return None, 0

    def clock_root(self, net, depth=0):
        net = self.resolve(net)
        if self.netlist.ports.get(net) == "input":
            return net
        driver = self.drivers.get(net)
        if driver is None or depth > 64:
            return "unknown"
        name, _ = driver
        master, pins = self.netlist.instances[name]
        if CLOCK_GATE.match(master):
            return self.clock_root(pins["CLK"], depth + 1)
        if REPEATER.match(master):
            inputs = [net for pin, net in pins.items() if self.directions[master][pin] == "input"]
            return self.clock_root(inputs[0], depth + 1)
        return f"unknown ({master} {name})"

    def chain(self, index):
        net = self.resolve(f"scan_in[{index}]")
        flops = []
        inversions = 0
        roots = {}
        limit = sum(1 for master, _ in self.netlist.instances.values() if FLOP.match(master))
        while len(flops) <= limit:
            flop, inverted = self.scan_load(net)
            if flop is None:
                break
            flops.append(flop)
            inversions += inverted
            root = self.clock_root(self.netlist.instances[flop][1]["CLK"])
            roots[root] = roots.get(root, 0) + 1
            net = self.resolve(self.netlist.instances[flop][1]["QN"])
        port, inverted = self.reaches_port(net)
        return flops, inversions + inverted, roots, port


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="portia_blw")
    parser.add_argument("--work", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--harness", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--max-spread", type=int, help="largest difference in length between the compute chains")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in [args.netlist, args.harness] + args.models:
        if not Path(path).is_file():
            fail(f"{path} is missing")

    # cell models and netlist structure
    try:
        netlist = Netlist(args.netlist, args.top)
        models, directions = cell_models(work, args.liberty, args.models, netlist)
        tracer = Tracer(netlist, directions)
    except NetlistError as error:
        fail(str(error))

    # chains as stitched
    expected = {}
    failures = []
    stitched = 0
    for index in range(CHAINS):
        flops, inversions, roots, port = tracer.chain(index)
        domains = {CLOCKS.get(root, root) for root in roots}
        domain = domains.pop() if len(domains) == 1 else "mixed"
        wanted = "management" if index in MANAGEMENT_CHAINS else "compute"
        polarity = "inverted" if (len(flops) + inversions) % 2 else "true"
        expected[index] = (len(flops), polarity)
        stitched += len(flops)
        print(f"chain {index}: {len(flops)} flops, {domain} domain "
              f"({', '.join(f'{root} {count}' for root, count in sorted(roots.items()))}), "
              f"ends at {port}, scan_out {polarity}")
        if not flops:
            failures.append(f"chain {index} has no flop")
        if domain != wanted:
            failures.append(f"chain {index} is in the {domain} domain, expected {wanted}")
        if port != f"scan_out[{index}]":
            failures.append(f"chain {index} ends at {port}")
    total = sum(1 for master, _ in netlist.instances.values() if FLOP.match(master))
    if stitched != total:
        failures.append(f"{stitched} of {total} scan flops are in the chains")
    compute = [expected[index][0] for index in range(CHAINS) if index not in MANAGEMENT_CHAINS]
    spread = max(compute) - min(compute)
    print(f"compute chains: {min(compute)} to {max(compute)} flops, spread {spread}"
          + (f", limit {args.max_spread}" if args.max_spread is not None else ""))
    if args.max_spread is not None and spread > args.max_spread:
        failures.append(f"the compute chains differ by {spread} flops, more than {args.max_spread}")
    if failures:
        fail("; ".join(failures))

    # simulation
    longest = max(length for length, _ in expected.values())
    cycles = longest + 256
    build = work / "obj"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique", "--timescale", "1ns/1ps",
               "--top-module", "scan_shift_tb", "--Mdir", str(build), "-o", "scan_shift",
               "--build-jobs", str(args.threads), "-O1",
               # the run is short, so an unoptimized build saves minutes
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + models + [args.netlist, args.harness]
    start = time.time()
    key = hashlib.sha256(" ".join(command).encode())
    for path in models + [args.netlist, args.harness]:
        key.update(Path(path).read_bytes())
    stamp = build / "inputs.sha256"
    binary = build / "scan_shift"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == key.hexdigest():
        print(f"simulator build in {build} is up to date")
    else:
        stamp.unlink(missing_ok=True)
        with open(work / "build.log", "w") as log:
            try:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                fail(f"the simulator build timed out after {args.timeout} s")
        if result.returncode != 0 or not binary.is_file():
            print("\n".join((work / "build.log").read_text().splitlines()[-20:]))
            fail(f"the simulator build failed, see {work / 'build.log'}")
        stamp.write_text(key.hexdigest())
    built = time.time() - start

    mask = sum(1 << index for index in MANAGEMENT_CHAINS)
    run = [str(build / "scan_shift"), f"+cycles={cycles}", f"+mgmt_chains={mask:02x}",
           "+verilator+rand+reset+2", "+verilator+seed+7"]
    try:
        result = subprocess.run(run, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the shift simulation timed out after {args.timeout} s")
    (work / "shift.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"the shift simulation exited with {result.returncode}, see {work / 'shift.log'}")

    # every chain flushes in both clocks together and in its own clock alone
    measured = {}
    for line in result.stdout.splitlines():
        match = re.match(r"shift (\S+) chain (\d+): lag (\d+)\s+(true|inverted)$", line.strip())
        if match:
            phase, index, lag, polarity = match.groups()
            measured[(phase, int(index))] = (int(lag), polarity)
        elif "FAIL" in line and not line.startswith("shift: FAIL"):
            failures.append(line.strip())
    if not re.search(r"^shift: (done|FAIL \d+ chains)$", result.stdout, re.M):
        failures.append("the shift simulation did not finish")
    for index, (length, polarity) in expected.items():
        own = "mgmt_clk" if index in MANAGEMENT_CHAINS else "clk"
        for phase in ("both", own):
            got = measured.get((phase, index))
            if got is None:
                failures.append(f"chain {index} did not flush with {phase} running")
            elif got != (length, polarity):
                failures.append(f"chain {index} with {phase} running: scan_out repeats scan_in after "
                                f"{got[0]} cycles {got[1]}, expected {length} {polarity}")
    if failures:
        fail("; ".join(failures))

    lengths = " ".join(str(expected[index][0]) for index in range(CHAINS))
    print(f"build {built:.0f} s, {cycles} shift cycles a phase, log {work / 'shift.log'}")
    print(f"scan-shift: PASS chain lengths {lengths} (chains 0-6 on clk, 7 on mgmt_clk), "
          f"each flushed after exactly its length with its polarity, no chain crosses domains")


if __name__ == "__main__":
    main()
