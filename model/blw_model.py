import re
from dataclasses import dataclass
from pathlib import Path


def package_constant(name):
    text = (Path(__file__).resolve().parent.parent / "rtl" / "blw_pkg.sv").read_text()
    found = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
    if not found:
        raise RuntimeError(f"{name} not found in rtl/blw_pkg.sv")
    return int(found[1])


# the RTL package holds the near-tail length, so the two cannot differ
NEAR_TAPS = package_constant("NEAR_TAPS")
LANES = 5
FRAME_CYCLES = 256
HISTORY_WORDS = 128
WORD_ENTRIES = 16

CONTROL_RESET = 0x001F
STEP_RESET = 0x9866
STEP_LIMITS = (8, 8, 8, 9)

CLK_PERIOD_PS = 888
MGMT_PERIOD_PS = 4000

ADDRESS_CONTROL = 0x00
ADDRESS_STEP = 0x01
ADDRESS_STATE = 0x10
STATUS_ADDRESSES = range(0x10, 0x16)

STATUS_OK = 0
STATUS_UNAVAILABLE = 1
STATUS_ERROR = 2

OPERATION_READ = 0
OPERATION_WRITE = 1


class ModelError(Exception):
    pass


# number rules

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sign(value):
    return 1 if value >= 0 else -1


def level(decision):
    return 2 * decision - 3


def lms_step(error, regressor, mu):
    return sign(error) * sign(regressor) * ((abs(regressor) << 8) >> mu)


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def clk_time_ps(edge):
    return edge * CLK_PERIOD_PS + CLK_PERIOD_PS // 2


def mgmt_time_ps(edge):
    return edge * MGMT_PERIOD_PS + 1000


def first_mgmt_edge_at(time_ps):
    return max(0, -(-(time_ps - 1000) // MGMT_PERIOD_PS))


@dataclass(frozen=True)
class Configuration:
    control: int = CONTROL_RESET
    step: int = STEP_RESET

    def bit(self, index):
        return bool((self.control >> index) & 1)

    def mu(self, index):
        return (self.step >> (4 * index)) & 0xF

    adapt_gain = property(lambda self: self.bit(0))
    adapt_dfe = property(lambda self: self.bit(1))
    adapt_near = property(lambda self: self.bit(2))
    adapt_far = property(lambda self: self.bit(3))
    far_enable = property(lambda self: self.bit(4))
    step_gain = property(lambda self: self.mu(0))
    step_dfe = property(lambda self: self.mu(1))
    step_near = property(lambda self: self.mu(2))
    step_far = property(lambda self: self.mu(3))


# slicer

class Group:
    __slots__ = ("samples", "valid", "previous", "decisions", "errors", "decision_sum", "error_sum")


def slice_group(samples, valid, estimate, gain, dfe_tap, previous_decision):
    group = Group()
    group.samples = list(samples)
    group.valid = valid
    group.previous = []
    group.decisions = []
    group.errors = []
    previous = previous_decision
    for x in samples:
        z = 4 * x - estimate - dfe_tap * level(previous)
        decision = (z >= -2 * gain) + (z >= 0) + (z >= 2 * gain)
        group.previous.append(previous)
        group.decisions.append(decision)
        group.errors.append(saturate(z - gain * level(decision), 8))
        previous = decision
    group.decision_sum = sum(level(d) for d in group.decisions) if valid else 0
    group.error_sum = sum(group.errors)
    return group


# gain and dfe-tap adaptation

class GainLoop:
    def __init__(self):
        self.gain_state = 512 << 8
        self.dfe_state = 0

    @property
    def gain(self):
        return self.gain_state >> 8

    @property
    def dfe_tap(self):
        return self.dfe_state >> 8

    def update(self, group, configuration, allowed):
        if group is None or not group.valid or not allowed:
            return
        if configuration.adapt_gain:
            step = sum(lms_step(e, level(d), configuration.step_gain)
                       for e, d in zip(group.errors, group.decisions))
            self.gain_state = saturate(self.gain_state + step, 21)
        if configuration.adapt_dfe:
            step = sum(lms_step(e, level(p), configuration.step_dfe)
                       for e, p in zip(group.errors, group.previous))
            self.dfe_state = saturate(self.dfe_state + step, 21)


# near tail, transposed form

class NearTail:
    def __init__(self, taps=NEAR_TAPS):
        self.taps = taps
        self.tap_states = [0] * taps
        self.partial = [0] * taps

    @property
    def near_sum(self):
        return self.partial[0]

    def tap(self, k):
        return self.tap_states[k] >> 8

    def accumulate(self, decision_sum):
        last = self.taps - 1
        self.partial = [self.partial[k + 1] + self.tap(k) * decision_sum for k in range(last)]
        self.partial.append(self.tap(last) * decision_sum)

    def update(self, group, regressors, configuration, allowed):
        if group is None or not group.valid or not allowed or not configuration.adapt_near:
            return
        mu = configuration.step_near
        for k in range(self.taps):
            step = lms_step(group.error_sum, regressors[k], mu)
            self.tap_states[k] = saturate(self.tap_states[k] + step, 24)


# estimate

def estimate(near_sum, far_sum):
    return saturate((near_sum + far_sum + 512) >> 10, 12)


# far tail

def history_view(ring, frame):
    return [list(ring[(4 * frame + t) % HISTORY_WORDS]) for t in range(HISTORY_WORDS)]


ZERO_HISTORY = [[0] * WORD_ENTRIES for _ in range(HISTORY_WORDS)]


class FarTail:
    def __init__(self):
        self.tap_states = [[0] * WORD_ENTRIES for _ in range(HISTORY_WORDS)]
        self.ring = [[0] * WORD_ENTRIES for _ in range(HISTORY_WORDS)]
        self.views = {}
        self.entry = 0
        self.far_sum = 0
        self.next_far_sum = None
        self.error_windows = {}
        self.active = Configuration()
        self.allowed = False
        self.frames = 0
        self.snapshots = [0] * 6

    def tap(self, address, entry):
        return self.tap_states[address][entry] >> 8

    def add_error(self, group_index, group):
        if group.valid:
            window = (group_index + 7) // FRAME_CYCLES
            self.error_windows[window] = self.error_windows.get(window, 0) + group.error_sum

    def write_history(self, edge, register_sum):
        frame = edge // FRAME_CYCLES - 1
        if frame < 0:
            return
        self.entry += register_sum
        if edge % 4 == 3:
            position = (edge % FRAME_CYCLES) // 4
            word = (4 * frame + position // WORD_ENTRIES) % HISTORY_WORDS
            self.ring[word][position % WORD_ENTRIES] = self.entry
            self.entry = 0

    def frame_boundary(self, edge, status, copy, adapt_ok):
        frame = edge // FRAME_CYCLES - 1
        gain, dfe_tap, estimate_value = status
        self.frames = (self.frames + 1) & 0xFFFF
        self.active = copy
        self.allowed = adapt_ok
        self.snapshots = [int(self.allowed), self.frames, gain, dfe_tap, estimate_value,
                          saturate(self.far_sum >> 10, 16)]
        if self.next_far_sum is not None:
            self.far_sum = self.next_far_sum
        self.run_pass(frame)

    def run_pass(self, frame):
        view = history_view(self.ring, frame)
        self.views[frame] = view
        self.views.pop(frame - 3, None)
        self.next_far_sum = sum(self.tap(t, e) * view[t][e]
                                for t in range(HISTORY_WORDS) for e in range(WORD_ENTRIES))
        error = self.error_windows.pop(frame, 0)
        if not (self.allowed and self.active.adapt_far):
            return
        regressors = self.views.get(frame - 2, ZERO_HISTORY)
        mu = self.active.step_far
        for t in range(HISTORY_WORDS):
            states = self.tap_states[t]
            for e in range(WORD_ENTRIES):
                states[e] = saturate(states[e] + lms_step(error, regressors[t][e], mu), 24)

    def far_output(self):
        return self.far_sum if self.active.far_enable else 0


# compute domain behind the root gate

class ComputeDomain:
    def __init__(self, near_taps=NEAR_TAPS):
        self.near_taps = near_taps
        self.reset()

    def reset(self):
        self.edge_index = 0
        self.estimate = 0
        self.loop = GainLoop()
        self.near = NearTail(self.near_taps)
        self.far = FarTail()
        self.groups = {}
        self.sum_register = 0
        self.outputs = (0, [0] * LANES, [0] * LANES)

    def decision_sum(self, index):
        group = self.groups.get(index)
        return group.decision_sum if group is not None else 0

    def edge(self, samples, valid, boundary=None):
        t = self.edge_index
        far = self.far
        active, allowed = far.active, far.allowed
        status = (self.loop.gain, self.loop.dfe_tap, self.estimate)

        # estimate
        self.estimate = estimate(self.near.near_sum, far.far_output())

        # slicer
        previous = self.groups[t - 1].decisions[-1] if t > 0 else 0
        group = slice_group(samples, valid, self.estimate, self.loop.gain, self.loop.dfe_tap, previous)
        self.groups[t] = group

        # gain and dfe tap from group t - 4
        self.loop.update(self.groups.get(t - 4), active, allowed)

        # near tail
        self.near.accumulate(self.sum_register)
        m = t - 5
        regressors = [self.decision_sum(m - 5 - k) for k in range(self.near_taps)]
        self.near.update(self.groups.get(m), regressors, active, allowed)
        self.sum_register = self.decision_sum(t - 3)

        # far tail
        if t > 0 and t % FRAME_CYCLES == 0:
            if boundary is None:
                raise ModelError(f"no configuration for the frame boundary at gated edge {t}")
            far.frame_boundary(t, status, *boundary)
        far.write_history(t, self.sum_register)
        far.add_error(t, group)

        # east outputs
        out = self.groups.get(t - 4)
        if out is not None:
            self.outputs = (int(out.valid), list(out.decisions), list(out.errors))
        self.groups.pop(t - self.near_taps - 16, None)
        self.edge_index += 1
        return self.outputs


# reset synchronizer, idle controller and root gate

EVENT_SNAPSHOT = 0
EVENT_GATE_CLOSES = 1
EVENT_GATE_OPENS = 2
EVENT_RESET_BEGINS = 3
EVENT_RESET_ENDS = 4


class ClockSchedule:
    def __init__(self, reset_n, idle_request):
        self.edges = len(reset_n)
        self.kind = [None] * self.edges
        self.gated_index = [None] * self.edges
        self.events = []
        self.boundaries = []
        self.edge_zero = []
        self.reset_spans = []
        self.build(reset_n, idle_request)

    def build(self, reset_n, idle_request):
        first = None
        second = None
        count = None
        in_reset = None
        closed = None
        gated = None
        reset_start = None
        for k in range(self.edges):
            request = bool(idle_request[k])

            # edge class from the state after edge k - 1
            if in_reset is None:
                kind = "undefined"
            elif in_reset:
                kind = "reset"
            elif count is None:
                kind = "undefined"
            elif count <= 4:
                kind = "gated"
            else:
                kind = "stopped"
            self.kind[k] = kind
            if kind == "reset":
                if gated != "reset":
                    self.events.append((EVENT_SNAPSHOT, k, [0] * 6))
                gated = "reset"
            elif kind == "gated":
                if gated == "reset":
                    gated = 0
                    self.edge_zero.append(k)
                    self.reset_spans[-1] = (reset_start, k)
                if isinstance(gated, int):
                    self.gated_index[k] = gated
                    if gated > 0 and gated % FRAME_CYCLES == 0:
                        self.boundaries.append(k)
                    gated += 1
                else:
                    self.kind[k] = "undefined"

            # synchronizer and count
            second = first
            first = bool(reset_n[k])
            was_in_reset = in_reset
            in_reset = None if second is None else not second
            if not request:
                count = 0
            elif count is not None:
                count = min(count + 1, 5)
            if in_reset and was_in_reset is not True:
                self.events.append((EVENT_RESET_BEGINS, k, None))
                reset_start = k
                self.reset_spans.append((k, None))
            if was_in_reset and in_reset is False:
                self.events.append((EVENT_RESET_ENDS, k, None))
                if idle_request[k]:
                    raise ModelError(f"eq_idle_req high at edge {k}, the last reset edge: the idle count after a reset is not specified")

            # root gate state after edge k
            was_closed = closed
            if in_reset is None or count is None:
                closed = None if not in_reset else False
            else:
                closed = (not in_reset) and count > 4
            if was_closed is False and closed:
                self.events.append((EVENT_GATE_CLOSES, k, None))
            if was_closed and closed is False:
                self.events.append((EVENT_GATE_OPENS, k, None))
        if self.reset_spans and self.reset_spans[-1][1] is None:
            self.reset_spans[-1] = (self.reset_spans[-1][0], self.edges)

    def in_reset_at(self, time_ps):
        for start, end in self.reset_spans:
            if clk_time_ps(start) <= time_ps <= clk_time_ps(end):
                return True
        return False

    def last_edge_zero_before(self, edge):
        zero = None
        for k in self.edge_zero:
            if k <= edge:
                zero = k
        return zero


def run_compute(schedule, samples, idle_request, boundary_configurations, near_taps=NEAR_TAPS, trace=None):
    domain = ComputeDomain(near_taps)
    outputs = [None] * schedule.edges
    events = [event for event in schedule.events if event[0] != EVENT_SNAPSHOT]
    snapshots = [event for event in schedule.events if event[0] == EVENT_SNAPSHOT]
    current = None
    for k in range(schedule.edges):
        kind = schedule.kind[k]
        if kind == "reset":
            domain.reset()
            current = (0, [0] * LANES, [0] * LANES)
        elif kind == "gated" and schedule.gated_index[k] is not None:
            boundary = boundary_configurations.get(k)
            current = domain.edge(samples[k], not idle_request[k], boundary)
            if boundary is not None:
                snapshots.append((EVENT_SNAPSHOT, k, list(domain.far.snapshots)))
            if trace is not None:
                trace(k, domain)
        outputs[k] = current
    events = sorted(events + snapshots, key=lambda event: (event[1], event[0] == EVENT_SNAPSHOT))
    return outputs, events


# management registers and packet node, transaction level

def clamp_step(value):
    fields = []
    for index, limit in enumerate(STEP_LIMITS):
        fields.append(min((value >> (4 * index)) & 0xF, limit) << (4 * index))
    return sum(fields)


class ManagementRegisters:
    def __init__(self):
        self.reset()

    def reset(self):
        self.control = CONTROL_RESET
        self.step = STEP_RESET

    @property
    def configuration(self):
        return Configuration(self.control, self.step)

    def access(self, operation, address, data, compute_in_reset):
        if operation == OPERATION_READ:
            if address == ADDRESS_CONTROL:
                return STATUS_OK, self.control
            if address == ADDRESS_STEP:
                return STATUS_OK, self.step
            if address in STATUS_ADDRESSES:
                if compute_in_reset:
                    return STATUS_UNAVAILABLE, 0
                return STATUS_OK, None
            return STATUS_ERROR, 0
        if operation == OPERATION_WRITE:
            if address == ADDRESS_CONTROL:
                self.control = data & 0x1F
                return STATUS_OK, self.control
            if address == ADDRESS_STEP:
                self.step = clamp_step(data)
                return STATUS_OK, self.step
        return STATUS_ERROR, 0


def header(hop, operation, address, response=False, status=0):
    return (hop << 12) | (int(response) << 11) | (operation << 9) | (status << 7) | address


def split_header(word):
    return {
        "hop": (word >> 12) & 0xF,
        "response": bool((word >> 11) & 1),
        "operation": (word >> 9) & 3,
        "status": (word >> 7) & 3,
        "address": word & 0x7F,
    }


def response_header(word, status):
    return (word & ~(3 << 7) & 0xFFFF) | (1 << 11) | (status << 7)


@dataclass
class PacketWord:
    offer: int
    start: bool
    end: bool
    data: int


class PacketNode:
    def __init__(self, registers=None):
        self.registers = registers or ManagementRegisters()
        self.reset()

    def reset(self):
        self.state = "idle"
        self.request = []

    def accept(self, word, compute_in_reset=False):
        sent = []
        actions = []
        if word.start and self.state == "forward":
            sent.append((word.start, word.end, word.data))
            if word.end:
                self.state = "idle"
            return sent, actions
        if word.start:
            if self.state == "own":
                actions.append(("cancelled", list(self.request)))
            fields = split_header(word.data)
            if fields["response"]:
                sent.append((True, word.end, word.data))
                self.state = "idle" if word.end else "forward"
            elif fields["hop"] > 0:
                sent.append((True, word.end, word.data - (1 << 12)))
                self.state = "idle" if word.end else "forward"
            else:
                self.request = [word.data]
                self.state = "own"
                if word.end:
                    sent, actions = self.finish(compute_in_reset, actions)
            return sent, actions
        if self.state == "idle":
            actions.append(("dropped", word.data))
        elif self.state == "forward":
            sent.append((False, word.end, word.data))
            if word.end:
                self.state = "idle"
        else:
            self.request.append(word.data)
            if word.end:
                sent, actions = self.finish(compute_in_reset, actions)
        return sent, actions

    def finish(self, compute_in_reset, actions):
        words = self.request
        self.state = "idle"
        self.request = []
        first = words[0]
        fields = split_header(first)
        if len(words) != 2:
            status, data = STATUS_ERROR, 0
            tail = [0] * (len(words) - 1)
        else:
            status, data = self.registers.access(fields["operation"], fields["address"], words[1], compute_in_reset)
            tail = [data]
            if status == STATUS_OK and fields["operation"] == OPERATION_WRITE:
                actions.append(("configuration", self.registers.configuration))
            if status == STATUS_OK and data is None:
                actions.append(("status", fields["address"] - ADDRESS_STATE))
        packet = [response_header(first, status)] + tail
        sent = [(i == 0, i == len(packet) - 1, value) for i, value in enumerate(packet)]
        actions.append(("response", fields["address"], status))
        return sent, actions


# management side over time, for the configuration windows

@dataclass
class ConfigurationEvent:
    time_ps: int
    window: tuple
    configuration: Configuration
    source: str


# acceptance edges are only estimates (one word an edge, a few cycles per own
# request, more for a status read), so the run refuses any scenario whose
# configuration outcome would depend on them
class ManagementRun:
    def __init__(self, reset_n, out_ready, words, schedule):
        self.reset_n = reset_n
        self.out_ready = out_ready
        self.words = words
        self.schedule = schedule
        self.registers = ManagementRegisters()
        self.node = PacketNode(self.registers)
        self.events = []
        self.accepted = []
        self.sent = []
        self.log = []
        self.transfers = (0, 0)
        self.parity = {}
        self.burst = None
        self.resets = self.find_resets()
        self.run()

    def find_resets(self):
        spans = []
        low = None
        for j, value in enumerate(self.reset_n):
            if not value and low is None:
                low = j
            if value and low is not None:
                spans.append((low, j))
                low = None
        if low is not None:
            spans.append((low, len(self.reset_n)))
        return spans

    def timeline(self):
        items = []
        for low, high in self.resets:
            items.append((mgmt_time_ps(low), "management reset", (low, high)))
            if high < len(self.reset_n):
                items.append((mgmt_time_ps(high), "management release", (low, high)))
        for start, end in self.schedule.reset_spans:
            items.append((clk_time_ps(start), "compute reset", start))
        for k in self.schedule.edge_zero:
            items.append((clk_time_ps(k), "edge zero", k))
        return sorted(items, key=lambda item: item[0])

    def run(self):
        for index in range(1, len(self.words)):
            if self.words[index].offer <= self.words[index - 1].offer:
                raise ModelError(f"packet word {index} is offered no later than the word before it")
        items = self.timeline()
        last_accept = -1
        busy_until = 0
        packet_start = 0
        for index, word in enumerate(self.words):
            accept = self.acceptance(max(word.offer, last_accept + 1, busy_until), index)
            while items and items[0][0] <= mgmt_time_ps(accept):
                self.apply(*items.pop(0))
            last_accept = accept
            if word.start:
                packet_start = index
            compute_reset = self.schedule.in_reset_at(mgmt_time_ps(accept))
            sent, actions = self.node.accept(word, compute_reset)
            self.accepted.append((index, accept))
            self.sent.extend((accept,) + s for s in sent)
            for action in actions:
                self.log.append((accept, index) + action)
                kind = action[0]
                if kind == "configuration" and not compute_reset:
                    merged = self.burst is not None and word.offer - self.burst["last"] <= 16
                    self.add_write(range(packet_start, index + 1), accept, action[1])
                    self.count_transfer(merged)
                elif kind == "status":
                    self.count_transfer(False)
                elif kind == "response":
                    status_read = action[2] == STATUS_OK and action[1] in STATUS_ADDRESSES
                    busy_until = accept + 3 + (8 if status_read else 0)
        for item in items:
            self.apply(*item)

    def acceptance(self, edge, index):
        while True:
            if edge >= len(self.out_ready):
                raise ModelError(f"packet word {index} cannot be accepted before the last mgmt edge")
            blocked = False
            for low, high in self.resets:
                if low - 1 <= edge <= low + 2:
                    raise ModelError(f"packet word {index} would be accepted at mgmt edge {edge}, "
                                     f"too close to the management reset sampled at edge {low}")
                if low + 2 < edge < high + 3:
                    edge = high + 3
                    blocked = True
            if blocked:
                continue
            if edge > 0 and not self.out_ready[edge - 1]:
                edge += 1
                continue
            return edge

    def count_transfer(self, merged):
        low, high = self.transfers
        self.transfers = (low + (0 if merged else 1), high + 1)

    def add_write(self, indices, accept, configuration):
        # writes less than 16 mgmt cycles apart form a burst that shares one window
        offer = self.words[indices[-1]].offer
        previous = self.events[-1].configuration if self.events else Configuration()
        burst = self.burst
        if burst is None or offer - burst["last"] > 16:
            burst = self.burst = {"first": offer, "last": offer, "words": set(), "events": []}
        burst["last"] = offer
        burst["words"].update(indices)
        if configuration != previous:
            first = burst["first"]
            if len(burst["events"]) == 0 and accept != offer:
                raise ModelError(f"the configuration write ending with packet word {indices[-1]} waits from mgmt edge "
                                 f"{offer} to {accept}, so its capture window is unknown")
            for j in range(max(0, first - 16), offer + 1):
                if not self.out_ready[j]:
                    raise ModelError(f"pkt_out_ready is low at mgmt edge {j}, before the configuration write "
                                     f"ending with packet word {indices[-1]}")
            for other, word in enumerate(self.words):
                if first - 12 < word.offer <= offer and other not in burst["words"]:
                    raise ModelError(f"packet word {other} is offered less than 12 mgmt cycles before the "
                                     f"configuration write ending with packet word {indices[-1]}")
        event = ConfigurationEvent(mgmt_time_ps(offer), None, configuration,
                                   f"write ending with packet word {indices[-1]}")
        burst["events"].append(event)
        window = (mgmt_time_ps(burst["first"]) + 4000,
                  mgmt_time_ps(offer) + 150000 + 20000 * (len(burst["events"]) - 1))
        for member in burst["events"]:
            member.window = window
        self.events.append(event)

    def apply(self, time_ps, kind, data):
        if kind == "management reset":
            low, high = data
            self.node.reset()
            self.registers.reset()
            self.burst = None
            self.parity[low] = self.transfers
            release = mgmt_time_ps(high) + 150000
            for event in self.events:
                if event.window[1] >= time_ps:
                    event.window = (event.window[0], max(event.window[1], release))
        elif kind == "management release":
            low, high = data
            if self.schedule.in_reset_at(time_ps):
                return
            self.events.append(ConfigurationEvent(time_ps, (time_ps + 4000, time_ps + 150000),
                                                  self.registers.configuration,
                                                  f"defaults after the management reset at mgmt edge {low}"))
            self.count_transfer(False)
        elif kind == "compute reset":
            self.transfers = (0, 0)
        elif kind == "edge zero":
            for low, high in self.resets:
                if mgmt_time_ps(low) <= time_ps <= mgmt_time_ps(high):
                    return
            self.events.append(ConfigurationEvent(time_ps, (time_ps, clk_time_ps(data + 200)),
                                                  self.registers.configuration,
                                                  f"resend after the compute reset ending at clk edge {data}"))
            self.count_transfer(False)


# configuration windows against frame boundaries

class ConfigurationTimeline:
    def __init__(self, events, schedule):
        self.events = sorted(events, key=lambda event: event.time_ps)
        self.schedule = schedule

    def at_boundaries(self):
        result = {}
        for k in self.schedule.boundaries:
            time_ps = clk_time_ps(k)
            zero = self.schedule.last_edge_zero_before(k)
            zero_ps = clk_time_ps(zero)
            ended = [event for event in self.events if event.window[1] < time_ps]
            copy = ended[-1].configuration if ended else Configuration()
            adapt_ok = any(event.time_ps >= zero_ps for event in ended)
            for event in self.events:
                start, end = event.window
                if start <= time_ps <= end:
                    counts = event.time_ps >= zero_ps and not adapt_ok
                    if event.configuration != copy or counts:
                        raise ModelError(
                            f"the frame boundary at clk edge {k} ({time_ps / 1000:.1f} ns) falls inside the capture window "
                            f"{start / 1000:.1f} to {end / 1000:.1f} ns of the {event.source}")
            result[k] = (copy, adapt_ok)
        return result
