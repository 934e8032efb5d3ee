#!/usr/bin/env python3
import argparse
import filecmp
import json
import math
import random
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import blw_model as model

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
FILES = ("meta", "compute", "packets", "control", "snapshots")

ADDRESSES = {
    "CONTROL": 0x00, "STEP": 0x01, "STATE": 0x10, "FRAMES": 0x11,
    "GAIN": 0x12, "DFE_TAP": 0x13, "ESTIMATE": 0x14, "FAR_SUM": 0x15,
}
OPERATIONS = {"read": 0, "write": 1, "reserved2": 2, "reserved3": 3}


def spans(pairs, length, inside, outside):
    values = [outside] * length
    for first, last in pairs:
        for index in range(first, min(last, length)):
            values[index] = inside
    return values


# sample generators

def pam4_samples(segment, edges):
    rng = random.Random(segment.get("seed", 1))
    amplitude = segment.get("level", 100)
    isi = segment.get("isi", 0.0)
    noise = segment.get("noise", 0.0)
    wander = segment.get("wander", {})
    swing = wander.get("amplitude", 0.0)
    period = wander.get("period", 1) * model.LANES
    step_at = wander.get("step_at")
    step = wander.get("step", 0.0)
    pole = wander.get("coupling_pole", 0.0)
    coupling = wander.get("coupling_gain", 0.0)
    previous = 0.0
    baseline = 0.0
    for k in edges:
        group = []
        for lane in range(model.LANES):
            n = model.LANES * k + lane
            symbol = rng.choice((-3, -1, 1, 3))
            baseline = pole * baseline + (1 - pole) * coupling * amplitude * previous
            value = amplitude * (symbol + isi * previous) - baseline
            value += swing * math.sin(2 * math.pi * n / period)
            if step_at is not None and k >= step_at:
                value += step
            value += rng.gauss(0.0, noise) if noise else 0.0
            group.append(model.saturate(round(value), 10))
            previous = symbol
        yield group


def uniform_samples(segment, edges):
    rng = random.Random(segment.get("seed", 1))
    low, high = segment.get("range", [-512, 511])
    for _ in edges:
        yield [rng.randint(low, high) for _ in range(model.LANES)]


def held_samples(segment, edges):
    value = segment["value"]
    group = list(value) if isinstance(value, list) else [value] * model.LANES
    for _ in edges:
        yield group


def drift_samples(segment, edges):
    # error signs follow a pattern of period 8 with a half-period flip, the
    # decision sums one of period 4, and every frame inverts the symbols, so
    # each loop's sign products cancel over 512 groups
    amplitude = segment.get("level", 128)
    positive = segment.get("positive_error", 6)
    negative = segment.get("negative_error", 2)
    lanes = {1: (1, 1, 1, -1, -1), -1: (-1, -1, -1, 1, 1)}
    pattern = (1, 1, -1, 1)
    for k in edges:
        group_index = k - edges.start
        polarity = -1 if ((group_index + 3) // model.FRAME_CYCLES) % 2 else 1
        decision_sum = pattern[group_index % 4] * polarity
        error = positive if (group_index // 4) % 2 == 0 else -negative
        yield [amplitude * symbol + error for symbol in lanes[decision_sum]]


GENERATORS = {
    "pam4": pam4_samples,
    "uniform": uniform_samples,
    "held": held_samples,
    "drift": drift_samples,
}


def build_samples(segments, edges, idle_request, timing):
    samples = [[0] * model.LANES for _ in range(edges)]
    segments = [dict(segment, first=timing.clk_edge(segment["from"])) for segment in segments]
    segments.sort(key=lambda segment: segment["first"])
    for index, segment in enumerate(segments):
        first = segment["first"]
        last = segments[index + 1]["first"] if index + 1 < len(segments) else edges
        generator = GENERATORS[segment["kind"]](segment, range(first, last))
        for k, group in zip(range(first, last), generator):
            samples[k] = [model.saturate(x, 10) for x in group]
    for k in range(edges):
        if idle_request[k]:
            samples[k] = [0] * model.LANES
    return samples


# packet list

class Timing:
    def __init__(self, schedule):
        self.schedule = schedule

    def frame_edge(self, frame, epoch):
        gated = model.FRAME_CYCLES * (frame + 1)
        zero = self.schedule.edge_zero[epoch]
        for k in range(zero, self.schedule.edges):
            if self.schedule.gated_index[k] == gated:
                return k
        raise model.ModelError(f"frame {frame} of reset epoch {epoch} does not begin within the run")

    def clk_edge(self, at):
        if isinstance(at, int):
            return at
        if "frame" in at:
            return self.frame_edge(at["frame"], at.get("epoch", 0))
        if "clk" in at:
            return at["clk"]
        raise model.ModelError(f"cannot place an event at {at}")

    def mgmt_edge(self, at):
        if isinstance(at, int):
            return at
        time_ps = model.clk_time_ps(self.clk_edge(at)) + round(at.get("ns", 0) * 1000)
        return model.first_mgmt_edge_at(time_ps)


def word_flags(text):
    return "s" in text, "e" in text


def packet_words(entry, offer):
    if "words" in entry:
        words = []
        for position, (flags, data) in enumerate(entry["words"]):
            start, end = word_flags(flags)
            words.append(model.PacketWord(offer + position * entry.get("spacing", 1), start, end, parse_number(data)))
        return words
    address = entry.get("addr", 0)
    address = ADDRESSES[address] if isinstance(address, str) else address
    operation = entry.get("op", "read")
    operation = OPERATIONS[operation] if isinstance(operation, str) else operation
    first = model.header(entry.get("hop", 0), operation, address,
                         entry.get("response", False), entry.get("status", 0))
    second = parse_number(entry.get("data", 0))
    return [model.PacketWord(offer, True, False, first), model.PacketWord(offer + 1, False, True, second)]


def parse_number(value, bits=16):
    number = int(value, 0) if isinstance(value, str) else value
    if not 0 <= number < 1 << bits:
        raise model.ModelError(f"{value} does not fit in {bits} bits")
    return number


def expand_frame_plans(scenario):
    # one control value and one held sample pattern per frame; each control
    # write goes 20 ns after the boundary before the frame that it is for
    packets = []
    segments = []
    for plan in scenario.get("frame_plans", []):
        epoch = plan.get("epoch", 0)
        control = None
        for frame, (value, pattern) in enumerate(plan["frames"]):
            start = {"frame": frame - 1, "epoch": epoch}
            if frame == 0:
                segments.append({"from": start, "kind": "held", "value": pattern})
                if "step" in plan:
                    packets.append({"at": dict(start, ns=20), "op": "write", "addr": "STEP", "data": plan["step"]})
            segments.append({"from": {"frame": frame, "epoch": epoch}, "kind": "held", "value": pattern})
            if value != control:
                offset = 32 if frame == 0 and "step" in plan else 20
                packets.append({"at": dict(start, ns=offset), "op": "write", "addr": "CONTROL", "data": value})
                control = value
    return packets, segments


def traffic_packets(entry, timing, earliest):
    # packets for the other ports of the column: requests that pass on with a
    # lower hop count, responses from the ports above, and longer packets
    rng = random.Random(entry.get("seed", 1))
    offer = max(timing.mgmt_edge(entry["at"]), earliest)
    last = timing.mgmt_edge(entry["until"])
    packets = []
    while offer < last:
        kind = rng.random()
        if kind < 0.5:
            first = model.header(rng.randint(1, 15), rng.randint(0, 1), rng.choice((0, 1, 0x10, 0x12, 0x15)))
            body = [rng.randint(0, 0xFFFF)]
        elif kind < 0.8:
            first = model.header(rng.randint(0, 15), rng.randint(0, 1), rng.choice((0, 1, 0x11, 0x14)),
                                 response=True, status=rng.randint(0, 2))
            body = [rng.randint(0, 0xFFFF)]
        else:
            first = model.header(rng.randint(1, 15), rng.randint(0, 3), rng.randint(0, 0x7F))
            body = [rng.randint(0, 0xFFFF) for _ in range(rng.randint(2, 5))]
        if offer + len(body) >= last:
            break
        flags = ["s"] + [""] * (len(body) - 1) + ["e"]
        packets.append({"at": offer, "words": [[flag, word] for flag, word in zip(flags, [first] + body)]})
        offer += max(entry.get("every", 8), len(body) + 1)
    return packets


def build_packets(entries, timing):
    words = []
    for entry in entries:
        if "until" in entry:
            expanded = traffic_packets(entry, timing, words[-1].offer + 1 if words else 0)
        else:
            expanded = [entry]
        for packet_entry in expanded:
            packet = packet_words(packet_entry, timing.mgmt_edge(packet_entry["at"]))
            if words and packet[0].offer <= words[-1].offer:
                raise model.ModelError(f"packet {packet_entry} is offered at mgmt edge {packet[0].offer}, "
                                       f"not after the word before it ({words[-1].offer})")
            words.extend(packet)
    return words


def ready_pattern(scenario, length):
    ready = spans(scenario.get("pkt_out_ready_low", []), length, 0, 1)
    for burst in scenario.get("pkt_out_ready_random", []):
        rng = random.Random(burst.get("seed", 1))
        for j in range(burst["from"], min(burst["to"], length)):
            ready[j] = 0 if rng.random() < burst.get("low_probability", 0.5) else 1
    return ready


# one run

class Run:
    def __init__(self, name, scenario):
        self.name = name
        self.scenario = scenario
        edges = scenario["clk_edges"]
        self.reset_n = spans(scenario.get("rst_n_low", []), edges, 0, 1)
        self.idle_request = spans(scenario.get("eq_idle_req", []), edges, 1, 0)
        self.schedule = model.ClockSchedule(self.reset_n, self.idle_request)
        self.timing = Timing(self.schedule)
        plan_packets, plan_segments = expand_frame_plans(scenario)
        self.samples = build_samples(scenario.get("signal", []) + plan_segments, edges, self.idle_request, self.timing)
        mgmt_edges = (model.clk_time_ps(edges - 1) - 1000) // model.MGMT_PERIOD_PS + 1
        self.mgmt_reset_n = spans(scenario.get("mgmt_rst_n_low", []), mgmt_edges, 0, 1)
        self.out_ready = ready_pattern(scenario, mgmt_edges)
        entries = sorted(scenario.get("packets", []) + plan_packets, key=lambda entry: self.timing.mgmt_edge(entry["at"]))
        self.words = build_packets(entries, self.timing)
        self.management = model.ManagementRun(self.mgmt_reset_n, self.out_ready, self.words, self.schedule)
        self.timeline = model.ConfigurationTimeline(self.management.events, self.schedule)
        self.boundaries = self.timeline.at_boundaries()
        self.check_expectations()

    def simulate(self, trace=None):
        self.outputs, self.events = model.run_compute(self.schedule, self.samples, self.idle_request,
                                                       self.boundaries, trace=trace)
        return self

    def check_expectations(self):
        expect = self.scenario.get("expect", {})
        for low, parity in expect.get("transfers_at_management_reset", {}).items():
            counted = self.management.parity.get(int(low))
            if counted is None or counted[0] != counted[1] or counted[0] % 2 != (parity == "odd"):
                raise model.ModelError(f"{self.name}: transfers before the management reset at mgmt edge "
                                       f"{low} are {counted}, expected an {parity} number")
        for item in expect.get("active", []):
            k = self.timing.frame_edge(item["frame"], item.get("epoch", 0))
            configuration, allowed = self.boundaries[k]
            wanted = model.Configuration(parse_number(item["control"]), parse_number(item["step"]))
            if configuration != wanted or allowed != item.get("allowed", True):
                raise model.ModelError(f"{self.name}: frame {item['frame']} is active with "
                                       f"{configuration} allowed={allowed}, expected {wanted}")

    def unchecked_edges(self):
        ranges = []
        for k, value in enumerate(self.outputs):
            if value is None:
                if ranges and ranges[-1][1] == k - 1:
                    ranges[-1][1] = k
                else:
                    ranges.append([k, k])
        return ranges

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        banner = f"// generated by model/gen_vectors.py from tests/cases/{self.name}.json; do not edit\n"
        compute = [self.compute_line(k) for k in range(self.schedule.edges)]
        packets = [f"{(w.offer << 20) | (int(w.start) << 17) | (int(w.end) << 16) | w.data:013x}" for w in self.words]
        control = [f"{(self.out_ready[j] << 1) | self.mgmt_reset_n[j]:x}" for j in range(len(self.out_ready))]
        snapshots = [self.snapshot_line(event) for event in self.events]
        meta = [len(compute), len(packets), len(control), len(snapshots), self.scenario.get("flags", 0), 0, 0, 0]
        notes = []
        for first, last in self.unchecked_edges():
            notes.append(f"// clk edges {first} to {last} not compared: the reset synchronizer has not yet "
                         f"taken in rst_n, so the outputs are undefined")
        files = {
            "meta": notes + [f"{value:08x}" for value in meta],
            "compute": compute,
            "packets": packets,
            "control": control,
            "snapshots": snapshots,
        }
        for name, lines in files.items():
            (folder / f"{name}.hex").write_text(banner + "".join(line + "\n" for line in lines))

    def compute_line(self, k):
        expected = self.outputs[k]
        value = (int(self.reset_n[k]) << 102) | (int(self.idle_request[k]) << 101)
        for lane, x in enumerate(self.samples[k]):
            value |= model.to_unsigned(x, 10) << (51 + 10 * lane)
        if expected is not None:
            valid, decisions, errors = expected
            value |= 1 << 103
            value |= valid << 50
            for lane in range(model.LANES):
                value |= decisions[lane] << (40 + 2 * lane)
                value |= model.to_unsigned(errors[lane], 8) << (8 * lane)
        return f"{value:026x}"

    def snapshot_line(self, event):
        kind, edge, data = event
        value = (kind << 124) | (edge << 96)
        for index, snapshot in enumerate(data or []):
            value |= model.to_unsigned(snapshot, 16) << (16 * index)
        return f"{value:032x}"


def load(name):
    with open(CASES / f"{name}.json") as handle:
        return Run(name, json.load(handle))


def scenario_names():
    return sorted(path.stem for path in CASES.glob("*.json"))


def generate(names, out):
    for name in names:
        run = load(name).simulate()
        run.write(out / name)
        frames = len(run.schedule.boundaries)
        print(f"{name}: {run.schedule.edges} clk edges, {len(run.out_ready)} mgmt edges, "
              f"{len(run.words)} packet words, {len(run.events)} snapshot events, {frames} frame boundaries")


def compare(names, out):
    failures = []
    for name in names:
        committed = CASES / name
        for file in FILES:
            path = committed / f"{file}.hex"
            shown = path.relative_to(ROOT)
            if not path.exists():
                failures.append(f"{shown} is missing")
            elif not filecmp.cmp(path, out / name / f"{file}.hex", shallow=False):
                failures.append(f"{shown} differs from the model's")
        if committed.exists():
            failures.extend(f"{path.relative_to(ROOT)} is not written by the model"
                            for path in sorted(committed.iterdir()) if path.stem not in FILES)
    return failures


def main():
    parser = argparse.ArgumentParser(description="write the vector files of each run from its scenario")
    parser.add_argument("names", nargs="*", help="runs to generate (default: every scenario)")
    parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare")
    arguments = parser.parse_args()
    names = arguments.names or scenario_names()
    if not names:
        print("no scenarios found", file=sys.stderr)
        return 1
    try:
        if not arguments.check:
            generate(names, CASES)
            return 0
        with tempfile.TemporaryDirectory() as temporary:
            generate(names, Path(temporary))
            failures = compare(names, Path(temporary))
        if not arguments.names:
            failures.extend(f"{folder.relative_to(ROOT)} has no scenario" for folder in sorted(CASES.iterdir())
                            if folder.is_dir() and folder.name not in names)
    except model.ModelError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    for failure in failures:
        print(failure, file=sys.stderr)
    if failures:
        print(f"{len(failures)} problems with the committed vectors; run make vectors and review the change",
              file=sys.stderr)
        return 1
    print(f"vectors of {len(names)} runs match the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
