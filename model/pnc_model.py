#!/usr/bin/env python3
# PNC reference model

import bisect
import itertools
import math
from collections import namedtuple

# stream
DELAY = 5480
SHORT_PREFIX = 72
LONG_PREFIX = 584
BODY = 1024
DEADLINE_MARGIN = 200
MAX_ADVANCE = 72
LANES = 4

# phase words
PHASE_MASK = (1 << 24) - 1

# smoother
GAIN = ((3763, -2458), (102, 3277))
GAIN_SHIFT = 12
RATE_NOMINAL = 15308
RATE_LONG = 10434

# registers
ID_VALUE = 0x504E4301
REG_ID = 0x000
REG_WINDOW_ADVANCE = 0x004
REG_TAG_OFFSET = 0x008
REG_STATUS = 0x00C
REG_LATE = 0x010
REG_DUPLICATE = 0x014
REG_MISSING = 0x018
REG_LOW_QUALITY = 0x01C
REG_SLOPE_QUALITY = 0x020
HISTORY_BASE = 0x400
HISTORY_WORDS = 128
RESET_REGISTERS = (REG_WINDOW_ADVANCE, REG_TAG_OFFSET, REG_STATUS, REG_LATE, REG_DUPLICATE,
                   REG_MISSING, REG_LOW_QUALITY, REG_SLOPE_QUALITY)

# event bits of STATUS and their counters
LATE, DUPLICATE, MISSING, LOW_QUALITY = 0, 1, 2, 3
COUNTER_OF = {LATE: REG_LATE, DUPLICATE: REG_DUPLICATE, MISSING: REG_MISSING,
              LOW_QUALITY: REG_LOW_QUALITY}

# event kinds of the vector files
CORE_RESET, AXI_RESET, WRITE, READ, WRITE_IN_RESET, READ_IN_RESET, END_READ, END = (
    0x01, 0x02, 0x03, 0x04, 0x05, 0x06, 0x07, 0xFF)
CORE_RESET_MIN = 8
AXI_RESET_MIN = 4

# access timing seen by the model, in clk cycles
WRITE_LANDING = 40
REGISTER_READ_WINDOW = 24
HISTORY_READ_WINDOW = 420
RESET_SETTLE = 8

INFINITY = float("inf")


class ModelError(Exception):
    pass


class Ambiguous(ModelError):
    pass


def wrap24(value):
    value &= PHASE_MASK
    return value - (1 << 24) if value >> 23 else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate16(value):
    return max(-32768, min(32767, value))


# rotation tables and derotator

def rotation_table(depth):
    if depth not in (128, 256, 512):
        raise ModelError("TABLE_DEPTH must be 128, 256 or 512, not %r" % depth)
    cosines = []
    sines = []
    for index in range(depth):
        angle = 2 * math.pi * (index + 0.5) / (4 * depth)
        cosines.append(math.floor(4095 * math.cos(angle) + 0.5))
        sines.append(math.floor(4095 * math.sin(angle) + 0.5))
    return cosines, sines


class Derotator:
    def __init__(self, depth):
        self.depth = depth
        self.index_bits = depth.bit_length() - 1
        self.cosines, self.sines = rotation_table(depth)

    def rotation(self, phase):
        word = phase & PHASE_MASK
        quadrant = word >> 22
        index = (word >> (22 - self.index_bits)) & (self.depth - 1)
        cosine = self.cosines[index]
        sine = self.sines[index]
        if quadrant == 0:
            return cosine, sine
        if quadrant == 1:
            return -sine, cosine
        if quadrant == 2:
            return -cosine, -sine
        return sine, -cosine

    def rotate(self, in_i, in_q, phase):
        cosine, sine = self.rotation(phase)
        return rnd(in_i * cosine + in_q * sine, 11), rnd(in_q * cosine - in_i * sine, 11)


# smoother arithmetic

ForwardState = namedtuple("ForwardState", "t w quality used initialised")
UNINITIALISED = ForwardState(0, 0, 1, 0, 0)


def forward_update(state, measurement):
    """measurement is None or (phase in 2^-16 turn, signed, quality bit)"""
    if measurement is None:
        if not state.initialised:
            return UNINITIALISED
        return ForwardState(wrap24(state.t + state.w), state.w, 1, 0, 1)
    phase, quality = measurement
    z = wrap24(phase << 8)
    if not state.initialised:
        return ForwardState(z, 0, quality, 1, 1)
    predicted = wrap24(state.t + state.w)
    error = wrap24(z - predicted)
    t = wrap24(predicted + rnd(error, 2))
    w = wrap24(state.w + rnd(error, 5))
    return ForwardState(t, w, quality, 1, 1)


def smoothed_phase(x0, x1, x2):
    (g11, g12), (g21, g22) = GAIN
    d1t = wrap24(x2.t - x1.t - x1.w)
    d1w = wrap24(x2.w - x1.w)
    s1t = wrap24(x1.t + rnd(g11 * d1t + g12 * d1w, GAIN_SHIFT))
    s1w = wrap24(x1.w + rnd(g21 * d1t + g22 * d1w, GAIN_SHIFT))
    d0t = wrap24(s1t - x0.t - x0.w)
    d0w = wrap24(s1w - x0.w)
    return wrap24(x0.t + rnd(g11 * d0t + g12 * d0w, GAIN_SHIFT))


def centre_slope(phi, phi_next, next_long):
    rate = RATE_LONG if next_long else RATE_NOMINAL
    return saturate16(rnd(wrap24(phi_next - phi) * rate, 24))


def measurement_word(phase, quality):
    return (phase & 0xFFFF) | (quality << 16)


def forward_word(state):
    return ((state.t & PHASE_MASK) | ((state.w & PHASE_MASK) << 24) | (state.quality << 48)
            | (state.used << 49) | (state.initialised << 50))


def history_index(symbol, subarray, kind):
    return ((symbol % 16) << 3) | (subarray << 1) | kind


def history_address(word):
    return HISTORY_BASE + 8 * word


# register behaviour, one address at a time

def register_address(address):
    return address & 0xFFC


def apply_op(address, value, op):
    kind = op[0]
    if kind == "reset":
        return 0
    if kind == "write":
        data = op[2]
        if address == REG_WINDOW_ADVANCE:
            return min(data & 0x7F, MAX_ADVANCE)
        if address == REG_TAG_OFFSET:
            return data & 0x3FF
        if address == REG_STATUS:
            return value & ~(data & 0xF)
        return value
    if kind == "event":
        if address == REG_STATUS:
            return value | (1 << op[1])
        return min(value + 1, 0xFFFF)
    if kind == "lane":
        shift = 2 * op[1]
        return (value & ~(3 << shift)) | (op[2] << shift)
    if kind == "update":
        return (value & ~0x100) | (op[1] << 8)
    if kind == "history":
        if address & 4:
            return op[2] >> 32
        return op[2] & 0xFFFFFFFF
    raise ModelError("unknown op %r" % (op,))


def op_addresses(op):
    kind = op[0]
    if kind == "reset":
        return RESET_REGISTERS
    if kind == "write":
        address = op[1]
        if address in (REG_WINDOW_ADVANCE, REG_TAG_OFFSET, REG_STATUS):
            return (address,)
        return ()
    if kind == "event":
        return (REG_STATUS, COUNTER_OF[op[1]])
    if kind in ("lane", "update"):
        return (REG_SLOPE_QUALITY,)
    if kind == "history":
        base = history_address(op[1])
        return (base, base + 4)
    raise ModelError("unknown op %r" % (op,))


# stimulus

class Stimulus:
    def __init__(self, length):
        self.length = length
        self.valid = [0] * length
        self.user = [0] * length
        self.data = [0] * length
        self.ptrs_valid = [0] * length
        self.ptrs_phase = [0] * length
        self.ptrs_quality = [0] * length
        self.ptrs_subarray = [0] * length

    def word(self, cycle):
        return (self.data[cycle] | (self.user[cycle] << 80) | (self.valid[cycle] << 82)
                | (self.ptrs_phase[cycle] << 83) | (self.ptrs_quality[cycle] << 99)
                | (self.ptrs_subarray[cycle] << 100) | (self.ptrs_valid[cycle] << 102))


def pack_lanes(samples):
    word = 0
    for lane, (in_i, in_q) in enumerate(samples):
        word |= ((in_i & 0x3FF) | ((in_q & 0x3FF) << 10)) << (20 * lane)
    return word


def unpack_lanes(word):
    lanes = []
    for lane in range(LANES):
        field = (word >> (20 * lane)) & 0xFFFFF
        lanes.append((signed(field, 10), signed(field >> 10, 10)))
    return lanes


def pack_output(lanes):
    word = 0
    for lane, (out_i, out_q) in enumerate(lanes):
        word |= ((out_i & 0xFFF) | ((out_q & 0xFFF) << 12)) << (24 * lane)
    return word


Event = namedtuple("Event", "kind cycle value data")


# Latencies inside the block are unknown to the model. Every decision that the vectors depend on
# is evaluated at each corner of these ranges and must agree, or the stimulus is rejected.
EARLY, LATE_LANDING, DROPPED = 0, 1, 2

Timing = namedtuple("Timing", "boundary_shift ingest_delay read_delay deadline_delay close_delay "
                              "process_cycles entry_delay write_mode")
TIMING_RANGE = dict(boundary_shift=(-2, 2), ingest_delay=(0, 6), read_delay=(-2, 24),
                    deadline_delay=(0, 6), close_delay=(1, 8), process_cycles=(4, 160),
                    entry_delay=(0, 6), write_mode=(EARLY, LATE_LANDING, DROPPED))


def timing_corners():
    ranges = [TIMING_RANGE[name] for name in Timing._fields]
    return [Timing(*values) for values in itertools.product(*ranges)]


Write = namedtuple("Write", "index cycle earliest latest droppable address data")
Measurement = namedtuple("Measurement", "cycle subarray phase quality")

ACCEPTED, LATE_ARRIVAL, DUPLICATE_ARRIVAL = "accepted", "late", "duplicate"


def write_landing(write, timing):
    if timing.write_mode == EARLY:
        return write.earliest
    if timing.write_mode == DROPPED and write.droppable:
        return None
    return write.latest


class Segment:
    """Traffic between two core resets."""

    def __init__(self, number, stimulus, first_cycle, end_cycle, writes):
        self.number = number
        self.first_cycle = first_cycle
        self.end_cycle = end_cycle
        self.writes = writes

        # frame the input beats
        self.beat_cycle = []
        self.samples = []
        self.starts = []
        self.prefixes = []
        started = False
        for cycle in range(first_cycle, end_cycle):
            if not stimulus.valid[cycle]:
                continue
            user = stimulus.user[cycle]
            if not started:
                if not user & 1:
                    continue
                started = True
            if user & 1:
                self.starts.append(len(self.beat_cycle))
                self.prefixes.append(LONG_PREFIX if user & 2 else SHORT_PREFIX)
            self.beat_cycle.append(cycle)
            self.samples.append(stimulus.data[cycle])
        self.sample_count = len(self.beat_cycle)
        for symbol in range(len(self.starts) - 1):
            length = self.starts[symbol + 1] - self.starts[symbol]
            if length != BODY + self.prefixes[symbol]:
                raise ModelError("segment %d: symbol %d has %d samples, its prefix needs %d"
                                 % (number, symbol, length, BODY + self.prefixes[symbol]))

        # collect the measurements
        self.measurements = []
        for cycle in range(first_cycle, end_cycle):
            if stimulus.ptrs_valid[cycle]:
                self.measurements.append(Measurement(cycle, stimulus.ptrs_subarray[cycle],
                                                     signed(stimulus.ptrs_phase[cycle], 16),
                                                     stimulus.ptrs_quality[cycle]))
        self.output_count = max(0, self.sample_count - DELAY)
        self.check_writes()

    def check_writes(self):
        """Keep configuration writes 64 samples clear of the boundaries that load them."""
        boundaries = {REG_TAG_OFFSET: self.starts[1:],
                      REG_WINDOW_ADVANCE: [start + DELAY for start in self.starts]}
        for write in self.writes:
            if write.address not in boundaries:
                continue
            first = bisect.bisect_left(self.beat_cycle, write.earliest)
            last = bisect.bisect_right(self.beat_cycle, write.latest)
            for boundary in boundaries[write.address]:
                if first - 64 <= boundary <= last + 64 and boundary < self.sample_count:
                    raise Ambiguous("write at cycle %d lands within 64 samples of sample %d"
                                    % (write.cycle, boundary))

    def configuration(self, timing, address, time):
        value = 0
        for write in self.writes:
            if write.address != address:
                continue
            landing = write_landing(write, timing)
            if landing is not None and landing < time:
                value = apply_op(address, value, ("write", address, write.data))
        return value

    def schedule(self, timing):
        beat = self.beat_cycle
        count = self.sample_count

        # tag boundaries
        bounds = []
        tag_offsets = []
        for symbol in range(len(self.starts) - 1):
            load = beat[self.starts[symbol + 1]] + timing.ingest_delay
            offset = self.configuration(timing, REG_TAG_OFFSET, load)
            sample = self.starts[symbol + 1] + offset
            if sample >= count:
                break
            tag_offsets.append(offset)
            bounds.append(beat[sample])

        # read side: shadows, deadlines, centres
        def read_time(sample):
            if sample + DELAY >= count:
                return None
            return beat[sample + DELAY] + timing.read_delay

        advances = []
        centres = []
        centre_times = []
        deadlines = []
        for symbol, start in enumerate(self.starts):
            shadow_time = read_time(start)
            if shadow_time is None:
                break
            advance = self.configuration(timing, REG_WINDOW_ADVANCE, shadow_time)
            centre = self.prefixes[symbol] + 512 - advance
            advances.append(advance)
            centres.append(centre)
            deadline = read_time(start + centre - DEADLINE_MARGIN)
            deadlines.append(None if deadline is None else deadline + timing.deadline_delay)
            centre_times.append(read_time(start + centre))

        # tag the measurements
        shifted = [bound + timing.boundary_shift for bound in bounds]
        by_symbol = {}
        classes = [None] * len(self.measurements)
        tags = [None] * len(self.measurements)
        for index, measurement in enumerate(self.measurements):
            symbol = bisect.bisect_left(shifted, measurement.cycle) - 1
            if symbol < 0:
                classes[index] = LATE_ARRIVAL
                continue
            tags[index] = symbol
            by_symbol.setdefault(symbol, []).append((measurement.cycle + timing.ingest_delay, index))

        # close and process symbols in order
        closes = []
        accepted = []
        free_at = -INFINITY
        symbol = 0
        while True:
            triggers = []
            if symbol + 1 < len(bounds):
                triggers.append(bounds[symbol + 1] + timing.boundary_shift + timing.ingest_delay)
            if symbol >= 3 and symbol - 3 < len(deadlines) and deadlines[symbol - 3] is not None:
                triggers.append(deadlines[symbol - 3])
            close = max(min(triggers) + timing.close_delay, free_at) if triggers else INFINITY
            present = {}
            for arrival, index in sorted(by_symbol.get(symbol, [])):
                if arrival >= close:
                    classes[index] = LATE_ARRIVAL
                    continue
                subarray = self.measurements[index].subarray
                if subarray in present:
                    classes[index] = DUPLICATE_ARRIVAL
                    continue
                present[subarray] = index
                classes[index] = ACCEPTED
                if len(present) == LANES:
                    close = min(close, max(arrival + timing.close_delay, free_at))
            accepted.append(present)
            if close == INFINITY:
                break
            closes.append(close)
            free_at = close + timing.process_cycles
            symbol += 1
        for later in sorted(by_symbol):
            if later <= symbol:
                continue
            present = {}
            for arrival, index in sorted(by_symbol[later]):
                subarray = self.measurements[index].subarray
                if subarray in present:
                    classes[index] = DUPLICATE_ARRIVAL
                else:
                    present[subarray] = index
                    classes[index] = ACCEPTED

        # smoother results of the processed symbols
        states = [UNINITIALISED] * LANES
        forward = []
        phis = []
        entries = []
        for symbol, close in enumerate(closes):
            row = []
            for subarray in range(LANES):
                index = accepted[symbol].get(subarray)
                if index is None:
                    states[subarray] = forward_update(states[subarray], None)
                else:
                    measurement = self.measurements[index]
                    states[subarray] = forward_update(states[subarray],
                                                      (measurement.phase, measurement.quality))
                row.append(states[subarray])
            forward.append(row)
            if symbol >= 2:
                phis.append([smoothed_phase(forward[symbol - 2][s], forward[symbol - 1][s],
                                            forward[symbol][s]) for s in range(LANES)])
            if symbol >= 3:
                centre = symbol - 3
                next_long = self.prefixes[centre + 1] == LONG_PREFIX
                lanes = []
                for s in range(LANES):
                    slope = centre_slope(phis[centre][s], phis[centre + 1][s], next_long)
                    qualities = forward[centre][s].quality | (forward[centre + 1][s].quality << 1)
                    lanes.append((phis[centre][s], slope, qualities))
                arrival = close + timing.process_cycles + timing.entry_delay
                entries.append((arrival, tuple(lanes)))

        # entry present at each centre
        loads = []
        for centre, centre_time in enumerate(centre_times):
            if centre_time is None:
                break
            load = None
            if centre < len(entries) and entries[centre][0] < centre_time:
                replaced = centre + 2 < len(entries) and entries[centre + 2][0] < centre_time
                if not replaced:
                    load = entries[centre][1]
            loads.append(load)

        # register and history changes
        end = self.end_cycle
        ops = []

        def add(key, low, high, op, maybe=False):
            if low >= end:
                return
            ops.append((key, low, high, maybe or high >= end, op))

        for index, measurement in enumerate(self.measurements):
            low = measurement.cycle + timing.ingest_delay
            high = low + 2
            kind = classes[index]
            if kind == LATE_ARRIVAL:
                add(("late", index), low, high, ("event", LATE))
            elif kind == DUPLICATE_ARRIVAL:
                add(("duplicate", index), low, high, ("event", DUPLICATE))
            else:
                word = history_index(tags[index], measurement.subarray, 0)
                add(("measurement", index), low, high,
                    ("history", word, measurement_word(measurement.phase, measurement.quality)))
                if not measurement.quality:
                    add(("low", index), low, high, ("event", LOW_QUALITY))
        for symbol, close in enumerate(closes):
            high = close + timing.process_cycles
            for subarray in range(LANES):
                if subarray not in accepted[symbol]:
                    add(("missing", symbol, subarray), close, high, ("event", MISSING))
                word = history_index(symbol, subarray, 1)
                add(("forward", symbol, subarray), close, high,
                    ("history", word, forward_word(forward[symbol][subarray])))
            qualities = {state.quality for state in forward[symbol]}
            if len(qualities) == 1:
                add(("update", symbol), close, high, ("update", qualities.pop()))
            else:
                # The order of the subarrays inside a symbol is left open, so the bit may be either.
                for quality in (0, 1):
                    add(("update", symbol), close, high, ("update", quality), maybe=True)
        for centre, load in enumerate(loads):
            if load is not None:
                for s in range(LANES):
                    add(("lane", centre, s), centre_times[centre], centre_times[centre],
                        ("lane", s, load[s][2]))
        for write in self.writes:
            landing = write_landing(write, timing)
            if landing is None:
                continue
            add(("write", write.index), landing, landing, ("write", write.address, write.data))

        # observable decisions
        signature = (tuple(advances), tuple(loads))
        detail = dict(advances=advances, centres=centres, loads=loads, classes=classes, tags=tags,
                      tag_offsets=tag_offsets, bounds=bounds, deadlines=deadlines, closes=closes,
                      centre_times=centre_times)
        return signature, ops, detail

    def outputs(self, advances, centres, loads, derotator):
        beats = []
        accumulators = [0] * LANES
        slopes = [0] * LANES
        symbol = -1
        position = 0
        start_set = set(self.starts)
        for sample in range(self.output_count):
            if sample in start_set:
                symbol += 1
                position = 0
            else:
                position += 1
            load = None
            if symbol < len(centres) and position == centres[symbol] and symbol < len(loads):
                load = loads[symbol]
            lanes_in = unpack_lanes(self.samples[sample])
            lanes_out = []
            for lane in range(LANES):
                if load is not None:
                    accumulators[lane] = load[lane][0]
                    slopes[lane] = load[lane][1]
                else:
                    accumulators[lane] = wrap24(accumulators[lane] + slopes[lane])
                lanes_out.append(derotator.rotate(lanes_in[lane][0], lanes_in[lane][1],
                                                  accumulators[lane]))
            user = 0
            if sample in start_set:
                user = 1 | (2 if self.prefixes[symbol] == LONG_PREFIX else 0)
            beats.append((pack_output(lanes_out), user))
        return beats


class Case:
    """A whole bench run: stimulus, events, expected beats and register values."""

    def __init__(self, stimulus, events, depth, corners=None):
        self.stimulus = stimulus
        self.events = list(events)
        self.depth = depth
        self.corners = corners or timing_corners()
        self.derotator = Derotator(depth)

        # resets
        self.core_resets = [(e.cycle, e.value) for e in self.events if e.kind == CORE_RESET]
        self.axi_resets = [(e.cycle, e.value) for e in self.events if e.kind == AXI_RESET]
        for cycle, length in self.core_resets:
            if length < CORE_RESET_MIN:
                raise ModelError("core reset at %d shorter than %d cycles" % (cycle, CORE_RESET_MIN))
        for cycle, length in self.axi_resets:
            if length < AXI_RESET_MIN:
                raise ModelError("AXI reset at %d shorter than %d cycles" % (cycle, AXI_RESET_MIN))
        self.check_events()

        # segments between core resets
        bounds = [0]
        ends = []
        for cycle, length in self.core_resets:
            ends.append(cycle)
            for quiet in range(cycle + length, cycle + length + 3):
                if quiet < stimulus.length and (stimulus.ptrs_valid[quiet]
                                                or (stimulus.valid[quiet] and stimulus.user[quiet] & 1)):
                    raise Ambiguous("cycle %d after a core reset may be accepted or dropped" % quiet)
            bounds.append(cycle + length + 3)
        ends.append(stimulus.length)
        self.segments = []
        for number, (first, end) in enumerate(zip(bounds, ends)):
            writes = self.segment_writes(first, end)
            self.segments.append(Segment(number, stimulus, first, end, writes))

        # evaluate every corner
        self.ops = []
        self.beats = []
        self.details = []
        for segment in self.segments:
            self.evaluate(segment)

        # register resets
        for cycle, length in self.core_resets:
            self.ops.append(dict(key=("reset", cycle), low=cycle, high=cycle, certain=True,
                                 op=("reset",)))
        self.ops_by_address = {}
        for op in self.ops:
            for address in op_addresses(op["op"]):
                self.ops_by_address.setdefault(address, []).append(op)

    def in_core_reset(self, cycle, settle):
        for start, length in self.core_resets:
            if start <= cycle < start + length + settle:
                return True
        return False

    def check_events(self):
        previous = -1
        for event in self.events:
            if event.kind in (END_READ, END):
                continue
            if event.cycle < previous:
                raise ModelError("events out of cycle order at %d" % event.cycle)
            previous = event.cycle
            if event.kind in (WRITE, READ):
                if self.in_core_reset(event.cycle, RESET_SETTLE):
                    raise Ambiguous("access at %d falls in or just after a core reset" % event.cycle)
            if event.kind in (WRITE_IN_RESET, READ_IN_RESET):
                inside = any(start <= event.cycle <= start + length - 2
                             for start, length in self.core_resets)
                if not inside:
                    raise ModelError("access at %d is meant to meet a core reset" % event.cycle)

    def segment_writes(self, first, end):
        writes = []
        for index, event in enumerate(self.events):
            if event.kind != WRITE or not first - 3 <= event.cycle < end:
                continue
            earliest = event.cycle
            latest = event.cycle + WRITE_LANDING
            droppable = False
            for start, length in self.axi_resets:
                reset_end = start + 2 * length + 2
                if start - WRITE_LANDING <= event.cycle <= reset_end + 14:
                    droppable = True
                    latest = max(latest, reset_end + 16 + WRITE_LANDING)
            address = register_address(event.value)
            writes.append(Write(index, event.cycle, earliest, latest, droppable, address,
                                event.data))
        return writes

    def evaluate(self, segment):
        reference = None
        merged = {}
        details = []
        for timing in self.corners:
            signature, ops, detail = segment.schedule(timing)
            if reference is None:
                reference = signature
                chosen = detail
            elif signature != reference:
                raise Ambiguous("segment %d: %s" % (segment.number,
                                                    describe_difference(reference, signature)))
            details.append(detail)
            for key, low, high, maybe, op in ops:
                slot = merged.setdefault((key, op), [0, low, high, False])
                slot[0] += 1
                slot[1] = min(slot[1], low)
                slot[2] = max(slot[2], high)
                slot[3] = slot[3] or maybe
        corners = len(self.corners)
        for (key, op), (count, low, high, maybe) in merged.items():
            self.ops.append(dict(key=(segment.number,) + key, low=low, high=high,
                                 certain=count == corners and not maybe, op=op))
        self.beats.append(segment.outputs(chosen["advances"], chosen["centres"], chosen["loads"],
                                          self.derotator))
        self.details.append((chosen, details))

    def value(self, address, cycle=None, window=0):
        address = register_address(address)
        if address == REG_ID:
            return ID_VALUE
        ops = self.ops_by_address.get(address)
        tracked = address in RESET_REGISTERS or HISTORY_BASE <= address < HISTORY_BASE + 0x400
        if not tracked:
            return 0
        ops = ops or []
        if cycle is None:
            horizon = INFINITY
        else:
            horizon = cycle - 2
            ops = [op for op in ops if op["low"] <= cycle + window]

        # start from the last clean overwrite, such as a reset
        def done(op):
            return op["certain"] and op["high"] < horizon

        def overwrites(op):
            kind = op["op"][0]
            return kind in ("reset", "history") or (
                kind == "write" and address in (REG_WINDOW_ADVANCE, REG_TAG_OFFSET))

        for anchor in sorted(ops, key=lambda item: item["low"], reverse=True):
            if not (done(anchor) and overwrites(anchor)):
                continue
            clean = all(other is anchor or other["high"] < anchor["low"] or other["low"] > anchor["high"]
                        for other in ops)
            if clean:
                ops = [op for op in ops if op is anchor or op["low"] > anchor["high"]]
                break

        # split into changes that surely happened and those that may have
        certain = [op for op in ops if done(op)]
        uncertain = [op for op in ops if not done(op)]
        initial = None if address >= HISTORY_BASE else 0
        results = set()
        for order in ("low", "high"):
            values = {initial}
            for op in sorted(certain + uncertain, key=lambda item: (item[order], item["low"], item["high"])):
                applied = {apply_op(address, value, op["op"]) for value in values}
                values = applied if done(op) else values | applied
            results |= values
        if len(results) != 1:
            raise Ambiguous("address %#05x has %d possible values" % (address, len(results)))
        return results.pop()

    def read(self, address, cycle):
        window = HISTORY_READ_WINDOW if register_address(address) >= HISTORY_BASE else REGISTER_READ_WINDOW
        return self.value(address, cycle, window)

    def final(self, address):
        return self.value(address)

    def history_image(self):
        image = []
        for word in range(HISTORY_WORDS):
            try:
                low = self.final(history_address(word))
                high = self.final(history_address(word) + 4)
            except Ambiguous:
                low = high = None
            image.append(None if low is None or high is None else low | (high << 32))
        return image


def describe_difference(first, second):
    advances_a, loads_a = first
    advances_b, loads_b = second
    for symbol, (a, b) in enumerate(zip(advances_a, advances_b)):
        if a != b:
            return "window advance of output symbol %d is %d or %d" % (symbol, a, b)
    if len(advances_a) != len(advances_b):
        return "output symbols differ"
    for centre, (a, b) in enumerate(zip(loads_a, loads_b)):
        if a != b:
            return "entry of centre %d differs (%s / %s)" % (centre, a, b)
    return "centre count differs"
