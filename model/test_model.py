#!/usr/bin/env python3
import json
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import blw_model as model
import gen_vectors

from blw_model import (Configuration, ModelError, PacketNode, PacketWord, estimate, header, level,
                       lms_step, saturate, slice_group)


def expect_error(function, *arguments):
    try:
        function(*arguments)
    except ModelError:
        return
    raise AssertionError(f"{function.__name__} accepted {arguments}")


# lms step

def test_lms_step_signs():
    assert lms_step(5, 1, 8) == 1
    assert lms_step(-5, 1, 8) == -1
    assert lms_step(-5, -1, 8) == 1
    assert lms_step(0, 1, 8) == 1
    assert lms_step(0, -3, 0) == -768
    assert lms_step(7, 0, 0) == 0


def test_lms_step_truncates_magnitude_first():
    assert lms_step(1, 3, 9) == 1
    assert lms_step(-1, 3, 9) == -1
    assert lms_step(-1, 1, 9) == 0
    assert lms_step(-1, -5, 4) == 80
    assert lms_step(1, -5, 6) == -20


def test_smallest_regressor_moves_one_lsb():
    mu_gain, mu_dfe, mu_near, mu_far = model.STEP_LIMITS
    assert model.clamp_step(0xFFFF) == 0x9888
    assert lms_step(1, level(2), mu_gain) == 1
    assert lms_step(-1, level(1), mu_dfe) == 1
    assert lms_step(-1, 1, mu_near) == -1
    assert lms_step(1, -2, mu_far) == -1
    assert lms_step(-1, 2, mu_far) == -1


def test_zero_mean_error_gives_no_drift():
    # R2: largest step, error signs alternating, regressors of both signs
    loop = model.GainLoop()
    configuration = Configuration(0x1F, 0x9888)
    start = (loop.gain_state, loop.dfe_state)
    for index in range(4000):
        group = slice_group([0] * 5, True, 0, 512, 0, 0)
        group.decisions = [1, 2, 1, 2, 2] if (index // 2) % 2 else [2, 1, 2, 1, 1]
        group.previous = [2, 1, 2, 1, 2] if (index // 2) % 2 else [1, 2, 1, 2, 1]
        group.errors = [9 if index % 2 else -9] * 5
        loop.update(group, configuration, True)
        if index % 4 == 3:
            assert (loop.gain_state, loop.dfe_state) == start
    near = model.NearTail()
    state = 0
    for index in range(4000):
        error = 0 if index % 2 else -1
        state = saturate(state + lms_step(error, -1, 8), 24)
        assert state in (0, 1)
        group = slice_group([0] * 5, True, 0, 512, 0, 0)
        group.error_sum = error
        near.update(group, [1] * model.NEAR_TAPS, configuration, True)
        assert set(near.tap_states) <= {0, -1}


# estimate

def test_estimate_rounds_half_up():
    assert estimate(511, 0) == 0
    assert estimate(512, 0) == 1
    assert estimate(0, 512) == 1
    assert estimate(1535, 0) == 1
    assert estimate(1536, 0) == 2
    assert estimate(-512, 0) == 0
    assert estimate(-513, 0) == -1
    assert estimate(-1536, 0) == -1
    assert estimate(-1537, 0) == -2


def test_estimate_saturates_at_12_bits():
    assert estimate(2047 * 1024 + 511, 0) == 2047
    assert estimate(2047 * 1024 + 512, 0) == 2047
    assert estimate(1 << 33, 0) == 2047
    assert estimate(-2048 * 1024 - 512, 0) == -2048
    assert estimate(-(1 << 33), 0) == -2048


# saturation of the states

def test_saturations():
    assert saturate(127, 8) == 127 and saturate(128, 8) == 127
    assert saturate(-128, 8) == -128 and saturate(-129, 8) == -128
    group = slice_group([511] * 5, True, -2048, 1, 0, 3)
    assert group.errors == [127] * 5
    group = slice_group([-512] * 5, True, 2047, 1, 0, 0)
    assert group.errors == [-128] * 5

    loop = model.GainLoop()
    up = slice_group([0] * 5, True, 0, 512, 0, 0)
    up.decisions = [3] * 5
    up.previous = [3] * 5
    up.errors = [1] * 5
    for _ in range(300):
        loop.update(up, Configuration(0x1F, 0x0000), True)
    assert loop.gain_state == (1 << 20) - 1 and loop.gain == 4095
    assert loop.dfe_state == (1 << 20) - 1 and loop.dfe_tap == 4095
    up.errors = [-1] * 5
    for _ in range(600):
        loop.update(up, Configuration(0x1F, 0x0000), True)
    assert loop.gain_state == -(1 << 20) and loop.gain == -4096

    near = model.NearTail()
    group = slice_group([0] * 5, True, 0, 512, 0, 0)
    group.error_sum = 5
    for _ in range(2200):
        near.update(group, [15] * model.NEAR_TAPS, Configuration(0x1F, 0x0000), True)
    assert near.tap_states == [(1 << 23) - 1] * model.NEAR_TAPS
    assert near.tap(0) == 32767

    far = model.FarTail()
    far.far_sum = 1 << 30
    far.frame_boundary(256, (0, 0, 0), Configuration(), True)
    assert far.snapshots[5] == 32767
    far.far_sum = -(1 << 30)
    far.frame_boundary(512, (0, 0, 0), Configuration(), True)
    assert far.snapshots[5] == -32768


# slicer

def test_slicer_dfe_select():
    group = slice_group([0, 50, 53, -50, -58], True, 0, 100, 10, 0)
    assert group.previous == [0, 2, 2, 3, 0]
    assert group.decisions == [2, 2, 3, 0, 0]
    assert group.errors == [-70, 90, -98, 70, 98]
    assert group.decision_sum == -1
    assert group.error_sum == 90
    invalid = slice_group([0, 50, 53, -50, -58], False, 0, 100, 10, 0)
    assert invalid.decisions == group.decisions and invalid.decision_sum == 0


def test_slicer_ties_go_up():
    assert slice_group([50] * 5, True, 0, 100, 0, 0).decisions == [3] * 5
    assert slice_group([0] * 5, True, 0, 100, 0, 0).decisions == [2] * 5
    assert slice_group([-50] * 5, True, 0, 100, 0, 0).decisions == [1] * 5
    assert slice_group([-51] * 5, True, 0, 100, 0, 0).decisions == [0] * 5
    assert slice_group([1] * 5, True, 5, 100, 0, 0).decisions == [1] * 5


def test_dfe_seed_after_reset_and_across_groups():
    domain = model.ComputeDomain()
    domain.edge([0] * 5, True)
    first = domain.groups[0]
    assert first.previous[0] == 0
    domain.edge([100, 0, 0, 0, -200], True)
    assert domain.groups[1].previous[0] == first.decisions[4]


# frames, sleep and outputs

def schedule(reset_low, idle_high, edges=1400):
    reset_n = gen_vectors.spans(reset_low, edges, 0, 1)
    idle = gen_vectors.spans(idle_high, edges, 1, 0)
    return model.ClockSchedule(reset_n, idle), idle


def test_reset_synchronizer_and_frames():
    clocks, _ = schedule([[0, 10]], [])
    assert clocks.kind[:2] == ["undefined", "undefined"]
    assert clocks.kind[2:12] == ["reset"] * 10
    assert clocks.edge_zero == [12] and clocks.gated_index[12] == 0
    assert clocks.boundaries[:3] == [268, 524, 780]
    assert (model.EVENT_RESET_BEGINS, 1, None) in clocks.events
    assert (model.EVENT_RESET_ENDS, 11, None) in clocks.events
    clocks, _ = schedule([[0, 10], [600, 601]], [])
    assert clocks.kind[600:605] == ["gated", "gated", "reset", "gated", "gated"]
    assert clocks.edge_zero == [12, 603] and clocks.boundaries[:3] == [268, 524, 859]


def test_idle_controller_and_root_gate():
    clocks, _ = schedule([[0, 10]], [[300, 400]])
    assert clocks.kind[300:305] == ["gated"] * 5
    assert clocks.kind[305:401] == ["stopped"] * 96
    assert clocks.kind[401] == "gated"
    assert (model.EVENT_GATE_CLOSES, 304, None) in clocks.events
    assert (model.EVENT_GATE_OPENS, 400, None) in clocks.events
    assert clocks.boundaries[:3] == [268, 620, 876]
    clocks, _ = schedule([[0, 10]], [[300, 304]])
    assert "stopped" not in clocks.kind
    clocks, _ = schedule([[0, 10]], [[300, 305]])
    assert clocks.kind.count("stopped") == 1 and clocks.kind[305] == "stopped"


def test_reset_forces_gate_open_during_sleep():
    clocks, _ = schedule([[0, 10], [500, 540]], [[300, 530]])
    assert clocks.kind[501] == "stopped" and clocks.kind[502:542] == ["reset"] * 40
    assert clocks.edge_zero[1] == 542
    expect_error(schedule, [[0, 10], [500, 540]], [[300, 542]])


def test_outputs_through_sleep():
    # R5: dec_valid falls at r + 4, holds low through the sleep, and the last
    # valid set is seen once
    clocks, idle = schedule([[0, 10]], [[700, 900]])
    rng = random.Random(3)
    samples = [[rng.randint(-400, 400) for _ in range(5)] for _ in range(clocks.edges)]
    boundaries = {k: (Configuration(), True) for k in clocks.boundaries}
    outputs, _ = model.run_compute(clocks, samples, idle, boundaries)
    assert outputs[0] is None and outputs[1] is None
    assert all(outputs[k] == (0, [0] * 5, [0] * 5) for k in range(2, 16))
    assert outputs[16][0] == 1
    assert [outputs[k][0] for k in range(699, 705)] == [1, 1, 1, 1, 1, 0]
    assert all(outputs[k] == outputs[704] for k in range(704, 901))
    assert outputs[703] != outputs[702]
    assert [outputs[k][0] for k in range(901, 906)] == [0, 0, 0, 0, 1]


# far tail schedule

def test_error_window_bounds():
    far = model.FarTail()
    group = slice_group([0] * 5, True, 0, 512, 0, 0)
    for index in (0, 248, 249, 504, 505, 760):
        far.add_error(index, group)
    share = group.error_sum
    assert far.error_windows == {0: 2 * share, 1: 2 * share, 2: 2 * share}
    invalid = slice_group([0] * 5, False, 0, 512, 0, 0)
    far.add_error(300, invalid)
    assert far.error_windows[1] == 2 * share


def traced_run(frames, configurations, seed=5):
    edges = model.FRAME_CYCLES * (frames + 1)
    rng = random.Random(seed)
    domain = model.ComputeDomain()
    record = {"s": {}, "valid": {}, "error": {}, "taps": {}, "near": {}, "estimate": {}, "gain": {},
              "far": {}, "active": {}, "allowed": {}}
    for t in range(edges):
        valid = not (1500 <= t < 1530)
        samples = [model.saturate(rng.choice((-3, -1, 1, 3)) * 100 + rng.randint(-60, 60) + (t // 50) % 40, 10)
                   for _ in range(5)]
        boundary = None
        if t > 0 and t % model.FRAME_CYCLES == 0:
            boundary = configurations[t // model.FRAME_CYCLES - 1]
        domain.edge(samples, valid, boundary)
        group = domain.groups[t]
        record.setdefault("group", {})[t] = group
        record["s"][t] = group.decision_sum
        record["valid"][t] = group.valid
        record["error"][t] = group.error_sum
        record["taps"][t] = list(domain.near.tap_states)
        record["near"][t] = domain.near.near_sum
        record["estimate"][t] = domain.estimate
        record["gain"][t] = (domain.loop.gain_state, domain.loop.dfe_state, domain.loop.gain, domain.loop.dfe_tap)
        record["far"][t] = domain.far.far_sum
        record["active"][t] = domain.far.active
        record["allowed"][t] = domain.far.allowed
    return domain, record


FRAME_CONFIGURATIONS = ([(Configuration(0x1F, 0x4332), True)] * 3
                        + [(Configuration(0x17, 0x4332), True), (Configuration(0x0F, 0x0000), True),
                           (Configuration(0x1B, 0x9888), True), (Configuration(0x1F, 0x1234), False)]
                        + [(Configuration(0x1F, 0x3222), True)] * 4)


def test_near_tail_matches_direct_form():
    domain, record = traced_run(10, FRAME_CONFIGURATIONS)
    s = lambda j: record["s"].get(j, 0)
    tap = lambda k, t: record["taps"][t][k] >> 8 if t >= 0 else 0
    for t in range(6, len(record["s"])):
        direct = sum(tap(k, t - 1 - k) * s(t - 4 - k) for k in range(model.NEAR_TAPS))
        assert record["near"][t] == direct, t
        active = record["active"][t - 1]
        allowed = record["allowed"][t - 1]
        far = record["far"][t - 1] if active.far_enable else 0
        assert record["estimate"][t] == saturate((record["near"][t - 1] + far + 512) >> 10, 12), t
        m = t - 5
        moves = m >= 0 and record["valid"][m] and allowed and active.adapt_near
        for k in range(model.NEAR_TAPS):
            step = lms_step(record["error"][m], s(m - 5 - k), active.step_near) if moves else 0
            assert record["taps"][t][k] == saturate(record["taps"][t - 1][k] + step, 24), (t, k)
    moved = [t for t in range(1, len(record["s"])) if record["taps"][t] != record["taps"][t - 1]]
    assert moved and min(moved) > model.FRAME_CYCLES


def test_gain_loop_timing():
    domain, record = traced_run(4, FRAME_CONFIGURATIONS)
    for t in range(5, len(record["s"])):
        gain_state, dfe_state = record["gain"][t][:2]
        before = record["gain"][t - 1]
        active, allowed = record["active"][t - 1], record["allowed"][t - 1]
        group = record["group"][t - 4]
        moves = group.valid and allowed
        step = sum(lms_step(e, level(d), active.step_gain) for e, d in zip(group.errors, group.decisions))
        wanted = saturate(before[0] + step, 21) if moves and active.adapt_gain else before[0]
        assert gain_state == wanted, t
        step = sum(lms_step(e, level(p), active.step_dfe) for e, p in zip(group.errors, group.previous))
        wanted = saturate(before[1] + step, 21) if moves and active.adapt_dfe else before[1]
        assert dfe_state == wanted, t
        current = record["group"][t]
        again = slice_group(current.samples, current.valid, record["estimate"][t], before[0] >> 8,
                            before[1] >> 8, record["group"][t - 1].decisions[4])
        assert again.decisions == current.decisions and again.errors == current.errors, t
    assert record["gain"][len(record["s"]) - 1][0] != 512 << 8


def test_far_tail_matches_definitions():
    frames = 10
    domain, record = traced_run(frames, FRAME_CONFIGURATIONS)
    register_sum = lambda t: record["s"].get(t - 3, 0)
    ring = [0] * 2048
    views = {}
    for p in range(frames):
        views[p] = [ring[((4 * p + i // 16) % 128) * 16 + i % 16] for i in range(2048)]
        base = model.FRAME_CYCLES * (p + 1)
        for j in range(64):
            entry = sum(register_sum(base + 4 * j + i) for i in range(4))
            ring[((4 * p + j // 16) % 128) * 16 + j % 16] = entry
    taps = [0] * 2048
    for q in range(frames):
        far_sum = sum((taps[i] >> 8) * views[q][i] for i in range(2048))
        edge = model.FRAME_CYCLES * (q + 2)
        if edge in record["far"]:
            assert record["far"][edge] == far_sum, q
            assert record["far"][edge - 1] == (0 if q == 0 else record["far"][edge - 256])
        configuration, allowed = FRAME_CONFIGURATIONS[q]
        if allowed and configuration.adapt_far:
            error = sum(record["error"][m] for m in range(max(0, 256 * q - 7), 256 * q + 249)
                        if record["valid"][m])
            regressors = views.get(q - 2, [0] * 2048)
            taps = [saturate(taps[i] + lms_step(error, regressors[i], configuration.step_far), 24)
                    for i in range(2048)]
    assert [x for row in domain.far.tap_states for x in row] == taps
    assert any(taps)


# management

def run_node(words, compute_in_reset=False):
    node = PacketNode()
    out = []
    actions = []
    for offer, (flags, data) in enumerate(words):
        sent, done = node.accept(PacketWord(offer, "s" in flags, "e" in flags, data), compute_in_reset)
        out.extend(sent)
        actions.extend(done)
    return node, out, actions


def test_packet_forwarding():
    _, out, _ = run_node([("s", header(3, 1, 0x00)), ("", 0x1234), ("e", 0x5678)])
    assert out == [(True, False, header(2, 1, 0x00)), (False, False, 0x1234), (False, True, 0x5678)]
    response = header(0, 0, 0x12, response=True, status=0)
    _, out, _ = run_node([("s", response), ("e", 0x00AB)])
    assert out == [(True, False, response), (False, True, 0x00AB)]
    response = header(7, 1, 0x01, response=True, status=2)
    _, out, _ = run_node([("se", response)])
    assert out == [(True, True, response)]
    _, out, _ = run_node([("s", header(1, 0, 0)), ("s", header(0, 1, 0)), ("e", 5)])
    assert out == [(True, False, header(0, 0, 0)), (True, False, header(0, 1, 0)), (False, True, 5)]


def test_packet_own_requests():
    node, out, actions = run_node([("s", header(0, 1, 0x01)), ("e", 0xFFFF)])
    assert out == [(True, False, header(0, 1, 0x01, True, 0)), (False, True, 0x9888)]
    assert ("configuration", Configuration(0x1F, 0x9888)) in actions
    node, out, _ = run_node([("s", header(0, 1, 0x00)), ("e", 0xFFE5), ("s", header(0, 0, 0x00)), ("e", 0)])
    assert out[1] == (False, True, 0x05) and out[3] == (False, True, 0x05)
    _, out, _ = run_node([("s", header(0, 0, 0x01)), ("e", 0x7777)])
    assert out == [(True, False, header(0, 0, 0x01, True, 0)), (False, True, 0x9866)]
    _, out, actions = run_node([("s", header(0, 0, 0x13)), ("e", 0)])
    assert out[1] == (False, True, None) and ("status", 3) in actions
    _, out, actions = run_node([("s", header(0, 0, 0x15)), ("e", 0)], compute_in_reset=True)
    assert out == [(True, False, header(0, 0, 0x15, True, 1)), (False, True, 0)]
    assert not [a for a in actions if a[0] == "status"]


def test_packet_errors():
    for operation, address in ((1, 0x10), (1, 0x14), (0, 0x02), (0, 0x16), (0, 0x7F), (2, 0x00), (3, 0x01)):
        node, out, actions = run_node([("s", header(0, operation, address)), ("e", 0x1234)])
        assert out == [(True, False, header(0, operation, address, True, 2)), (False, True, 0)]
        assert node.registers.configuration == Configuration()
        assert not [a for a in actions if a[0] == "configuration"]
    _, out, _ = run_node([("se", header(0, 1, 0x00))])
    assert out == [(True, True, header(0, 1, 0x00, True, 2))]
    node, out, _ = run_node([("s", header(0, 1, 0x00)), ("", 3), ("", 4), ("e", 5)])
    assert out == [(True, False, header(0, 1, 0x00, True, 2)), (False, False, 0), (False, False, 0), (False, True, 0)]
    assert node.registers.control == 0x1F


def test_packet_malformed():
    node, out, actions = run_node([("", 0x1111), ("e", 0x2222)])
    assert out == [] and [a[0] for a in actions] == ["dropped", "dropped"]
    node, out, actions = run_node([("s", header(0, 1, 0x00)), ("s", header(0, 0, 0x00)), ("e", 0)])
    assert out == [(True, False, header(0, 0, 0x00, True, 0)), (False, True, 0x1F)]
    assert actions[0][0] == "cancelled" and node.registers.control == 0x1F


def test_configuration_window_refuses_boundary():
    clocks, _ = schedule([[0, 10]], [])
    boundary = model.clk_time_ps(clocks.boundaries[1])
    near = model.ConfigurationEvent(boundary - 100000, (boundary - 96000, boundary + 50000),
                                    Configuration(0x1F, 0x9888), "write")
    power_up = model.ConfigurationEvent(13000, (17000, 163000), Configuration(), "defaults")
    expect_error(model.ConfigurationTimeline([power_up, near], clocks).at_boundaries)
    same = model.ConfigurationEvent(boundary - 100000, (boundary - 96000, boundary + 50000),
                                    Configuration(), "rewrite")
    result = model.ConfigurationTimeline([power_up, same], clocks).at_boundaries()
    assert result[clocks.boundaries[0]] == (Configuration(), True)
    late = model.ConfigurationEvent(13000, (17000, model.clk_time_ps(clocks.boundaries[0]) + 1), Configuration(), "x")
    expect_error(model.ConfigurationTimeline([late], clocks).at_boundaries)


def test_write_needs_quiet_port():
    scenario = {"clk_edges": 1200, "rst_n_low": [[0, 10]], "mgmt_rst_n_low": [[0, 3]],
                "packets": [{"at": {"frame": 0, "ns": 0}, "hop": 1, "op": "read", "addr": 0},
                            {"at": {"frame": 0, "ns": 20}, "op": "write", "addr": "STEP", "data": 0}]}
    expect_error(gen_vectors.Run, "quiet", scenario)
    scenario["packets"][0]["at"] = {"frame": 0, "ns": -40}
    gen_vectors.Run("quiet", scenario)


# drift run

def test_drift_run_has_no_drift():
    # R2: at the largest steps the states stay within a step or two of their
    # start and repeat every two frames; far taps join as the history fills
    with open(gen_vectors.CASES / "drift.json") as handle:
        scenario = json.load(handle)
    states = {}

    def trace(k, domain):
        t = domain.edge_index - 1
        if t % model.FRAME_CYCLES == 0:
            far = [x for row in domain.far.tap_states for x in row]
            states[t // model.FRAME_CYCLES] = (domain.loop.gain_state, domain.loop.dfe_state,
                                              list(domain.near.tap_states), far)

    gen_vectors.Run("drift", scenario).simulate(trace)
    frames = sorted(states)
    assert len(frames) >= 24
    for frame in frames:
        gain_state, dfe_state, near, far = states[frame]
        assert abs(gain_state - (512 << 8)) <= 8 and abs(dfe_state) <= 8
        assert max(map(abs, near)) <= 8 and max(map(abs, far)) <= 1
    for frame in frames[-6:]:
        assert states[frame][:3] == states[frame - 2][:3]
        far, earlier = states[frame][3], states[frame - 2][3]
        active = [i for i in range(len(far)) if any(states[frame - j][3][i] for j in (3, 4))]
        assert len(active) > 1000
        assert all(far[i] == earlier[i] for i in active)


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
