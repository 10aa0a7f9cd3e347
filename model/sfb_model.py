#!/usr/bin/env python3
"""Bit-exact reference model of the synthesis filter bank, seen at its ports."""

from __future__ import annotations

from dataclasses import dataclass

# Block figures
BRANCHES = 256
HOP_SAMPLES = 240
HOP_CYCLES = 60
LANES = 4
BEATS_PER_VECTOR = 32
SAMPLES_PER_BEAT = 8
OUTPUT_MIN = -8192
OUTPUT_MAX = 8191
OUTPUT_BITS = 14
OFFSET_BIT = 1 << (OUTPUT_BITS - 1)
BACKLOG_LIMIT = 15
TAPS_ALLOWED = (5, 6, 7)
COUNT_LIMIT = 65535
REVISION = 1

# Port timing in core cycles, counted from the cycle of the first tf_last
HOP_START = 29
OUTPUT_DELAY = 41
WINDOW_OPEN = -31
WINDOW_CLOSE = 24
START_READY_LOW = 28

# A disable or register reset requested in cycle k reaches the core no later
# than k + STOP_SPAN: up to one register cycle before it is sent, two register
# cycles for the write or the reset synchronizer, and three core cycles for
# the core's own synchronizer (about 20 core cycles in all).
STOP_SPAN = 24

# A row's tf_ready that may be either level, where the cycle of a stop is
# known only to within a few cycles
READY_EITHER = 2

# Counter events, in the order of the counter registers
EVENT_SATURATION = (0, 1, 2, 3)
EVENT_UNDERRUN = 4
EVENT_FRAMING = 5
COUNTERS = 6

# EVENTS flags, by bit
FLAG_SATURATED = 0
FLAG_UNDERRUN = 1
FLAG_FRAMING = 2
FLAGS = 3


def event_flags(events: int) -> int:
    """The EVENTS bits that one cycle's counter events set; SATURATED covers every lane."""
    saturated = any(events >> lane & 1 for lane in EVENT_SATURATION)
    return (int(saturated) << FLAG_SATURATED | (events >> EVENT_UNDERRUN & 1) << FLAG_UNDERRUN
            | (events >> EVENT_FRAMING & 1) << FLAG_FRAMING)


class EventFlags:
    """The sticky EVENTS flags, one core cycle at a time.

    A read of 0x01E returns the flags as they stand at the start of its cycle
    and clears them, but an event of that cycle is kept, as a count restarts
    at one. Only a core reset clears them otherwise.
    """

    def __init__(self) -> None:
        self.value = 0

    def step(self, events: int = 0, clear: bool = False) -> int:
        read = self.value
        self.value = (0 if clear else self.value) | event_flags(events)
        return read

    def reset(self) -> None:
        self.value = 0


def to_signed(value: int, bits: int) -> int:
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat14(value: int) -> int:
    return max(OUTPUT_MIN, min(OUTPUT_MAX, value))


def scale(accumulator: int, shift: int) -> tuple[int, bool]:
    """Shift with round half up, then saturate; also tells whether it clamped."""
    if shift:
        accumulator = (accumulator + (1 << (shift - 1))) >> shift
    result = sat14(accumulator)
    return result, result != accumulator


def port_code(value: int, offset_binary: bool = False) -> int:
    """A lane's bits on dac_data: two's complement, or offset binary with bit 13 inverted."""
    code = value & ((1 << OUTPUT_BITS) - 1)
    return code ^ OFFSET_BIT if offset_binary else code


def dac_word(samples: tuple[int, ...], offset_binary: bool = False) -> int:
    word = 0
    for lane, value in enumerate(samples):
        word |= port_code(value, offset_binary) << (OUTPUT_BITS * lane)
    return word


def sample_index(hop: int, phase: int, lane: int) -> int:
    return (HOP_SAMPLES * hop + 4 * phase + lane) % BRANCHES


def word_offset(hop: int, frame: int) -> int:
    return (15 * hop + frame) % 16


def accumulate(coefficients: list[int], taps: int, slots: dict[int, list[int]],
               hop: int, phase: int, lane: int) -> int:
    position = 4 * phase + lane
    index = sample_index(hop, phase, lane)
    total = 0
    for tap in range(taps):
        samples = slots.get(hop - tap)
        if samples is not None:
            total += coefficients[position + HOP_SAMPLES * tap] * samples[index]
    return total


def coefficient_word(index: int, taps: int) -> list[int]:
    """Indices of every coefficient held in the same SRAM word as index."""
    position = index % HOP_SAMPLES
    phase = position // 4
    pair = (position % 4) // 2
    return [4 * phase + 2 * pair + lane + HOP_SAMPLES * tap
            for lane in (0, 1) for tap in range(taps)]


# Input vectors

def pack_beat(samples: list[int]) -> int:
    data = 0
    for position, value in enumerate(samples):
        data |= (value & 0xFFFF) << (16 * position)
    return data


def unpack_beat(data: int) -> list[int]:
    return [to_signed(data >> (16 * position), 16) for position in range(SAMPLES_PER_BEAT)]


def beats_of(samples: list[int]) -> list[int]:
    assert len(samples) == BRANCHES
    return [pack_beat(samples[SAMPLES_PER_BEAT * beat:SAMPLES_PER_BEAT * (beat + 1)])
            for beat in range(BEATS_PER_VECTOR)]


@dataclass
class Vector:
    """One vector as the source sends it: beat data, and the beat that carries tf_last.

    last is None for a vector sent without tf_last, which the block sees run
    on into the next one.
    """
    beats: list[int]
    last: int | None = BEATS_PER_VECTOR - 1

    def __post_init__(self) -> None:
        assert self.last is None or 0 <= self.last < len(self.beats)

    @classmethod
    def from_samples(cls, samples: list[int]) -> Vector:
        return cls(beats_of(samples))

    @property
    def length(self) -> int:
        return len(self.beats) if self.last is None else self.last + 1

    @property
    def well_formed(self) -> bool:
        return self.last == BEATS_PER_VECTOR - 1

    def samples(self) -> list[int]:
        return samples_of(self.beats[:BEATS_PER_VECTOR])

    def tail(self, start: int) -> Vector:
        return Vector(self.beats[start:self.length], None if self.last is None else self.last - start)


def samples_of(beats: list[int]) -> list[int]:
    result = []
    for data in beats:
        result.extend(unpack_beat(data))
    return result


@dataclass
class Offer:
    """A vector and the pace at which the source sends it.

    ready_at is the first cycle, counted from the first tf_last, in which the
    first beat may be offered, and gaps[j] the idle cycles between the transfer
    of beat j-1 and the offer of beat j (for j = 0, after the previous vector).
    A beat once offered is held until it is taken.
    """
    vector: Vector
    ready_at: int = 1
    gaps: list[int] | None = None

    def gap(self, beat: int) -> int:
        return self.gaps[beat] if self.gaps and beat < len(self.gaps) else 0


@dataclass
class Row:
    valid: int = 0
    last: int = 0
    beat: int = 0
    ready: int = 0
    samples: tuple[int, int, int, int] = (0, 0, 0, 0)
    events: int = 0


@dataclass
class SessionResult:
    rows: list[Row]
    slots: dict[int, list[int] | None]
    hops: int
    counts: list[int]
    last_cycles: list[int]
    source_vector: int
    source_beat: int
    source_offered: bool
    first_output: int | None


class Session:
    """The block from one enable (or core reset release) to its stop.

    Cycle 0 is the cycle of the first vector's tf_last; every row is one cycle
    from cycle 1 on. The first vector is sent before cycle 0 by the testbench,
    so only its content and framing matter here.
    """

    def __init__(self, taps: int, coefficients: list[int], shift: int,
                 first: Vector, offers: list[Offer], beat_ids: list[list[int]],
                 offset_binary: bool = False):
        assert taps in TAPS_ALLOWED
        assert len(coefficients) >= HOP_SAMPLES * taps
        self.taps = taps
        self.coefficients = coefficients
        self.shift = shift
        self.first = first
        self.offers = offers
        self.beat_ids = beat_ids
        self.offset_binary = offset_binary

    def dac_data(self, row: Row) -> int:
        """The row's dac_data; the core holds its format from the enable to the stop."""
        return dac_word(row.samples, self.offset_binary)

    def run(self, stop_at: int | None = None, reset_at: int | None = None, exact: bool = False) -> SessionResult:
        """Plays the session up to its stop or core reset.

        A stop requested at cycle stop_at may reach the core up to STOP_SPAN
        cycles later, and the session must then come out the same for every
        cycle of that span. With exact set, stop_at is the first cycle in
        which the core sees the enable low.
        """
        assert (stop_at is None) != (reset_at is None)
        rows: list[Row] = []
        slots: dict[int, list[int] | None] = {0: self.first.samples() if self.first.well_formed else None}
        counts = [0] * COUNTERS
        if not self.first.well_formed:
            counts[EVENT_FRAMING] += 1
        last_cycles = [0]

        # source position
        offer_index = 0
        beat = 0
        offered_from = self._first_offer(0, 1) if self.offers else None

        # input stage
        receiving: dict | None = None
        done: set[int] = {0}
        ended_inside: set[int] = set()
        backlog = 0
        stop_hop = None
        if stop_at is not None:
            # a stop seen before hop 0 runs no hop at all
            assert stop_at >= 1
            stop_hop = (stop_at - HOP_START) // HOP_CYCLES
            hop_begin = HOP_START + HOP_CYCLES * stop_hop
            if not exact:
                assert stop_at + STOP_SPAN < hop_begin + HOP_CYCLES, "stop may land in the next hop"
            end = OUTPUT_DELAY + HOP_CYCLES * (stop_hop + 1) - 1
            hop_end = hop_begin + HOP_CYCLES - 1
        else:
            end = reset_at + 2

        for cycle in range(1, end + 1):
            row = Row()
            window = self._window(cycle)
            stopped = stop_at is not None and cycle >= stop_at
            if window is not None and stop_hop is not None and window > stop_hop + 1:
                window = None

            # tf_ready
            if receiving is not None and receiving["slot"] is None:
                ready = 1
            elif backlog:
                ready = 1
            elif window is not None and window not in done:
                ready = 1
            else:
                ready = 0
            # a stop closes the port at once and cuts off a vector in progress
            if stopped:
                if cycle <= hop_end and not exact:
                    assert ready == 0 and receiving is None, \
                        f"stop at {stop_at} meets an open window in cycle {cycle}"
                ready = 0
            if reset_at is not None and cycle >= reset_at + 2:
                ready = 0
            row.ready = ready

            # source drive
            if offered_from is not None and offer_index < len(self.offers) and cycle >= offered_from:
                offer = self.offers[offer_index]
                row.valid = 1
                row.last = int(beat == offer.vector.last)
                row.beat = self.beat_ids[offer_index + 1][beat]

            # transfer
            if row.valid and ready:
                offer = self.offers[offer_index]
                if receiving is None:
                    if backlog:
                        receiving = {"slot": None, "backlog": True}
                    else:
                        assert window is not None and window not in done
                        receiving = {"slot": window, "backlog": False}
                    receiving["beats"] = []
                    receiving["misframed"] = False
                receiving["beats"].append(offer.vector.beats[beat])
                count = len(receiving["beats"])
                if (count == BEATS_PER_VECTOR and not row.last) or (row.last and count < BEATS_PER_VECTOR):
                    receiving["misframed"] = True
                    row.events |= 1 << EVENT_FRAMING
                    counts[EVENT_FRAMING] = min(counts[EVENT_FRAMING] + 1, COUNT_LIMIT)
                if row.last:
                    last_cycles.append(cycle)
                    if window is not None:
                        ended_inside.add(window)
                    if receiving["slot"] is not None:
                        slot = receiving["slot"]
                        done.add(slot)
                        slots[slot] = None if receiving["misframed"] else samples_of(receiving["beats"])
                    elif receiving["backlog"]:
                        backlog -= 1
                    receiving = None
                beat += 1
                if beat == offer.vector.length:
                    offer_index += 1
                    beat = 0
                    offered_from = self._first_offer(offer_index, cycle + 1)
                else:
                    offered_from = cycle + 1 + offer.gap(beat)

            # window close: a vector still in progress is discarded from here
            # on, and the block owes the source a vector only if nothing was
            # in progress and nothing ended inside the window
            closing = self._closing(cycle)
            if stop_hop is not None and closing is not None and (closing > stop_hop + 1 or stopped):
                closing = None
            if closing is not None and closing not in done:
                row.events |= 1 << EVENT_UNDERRUN
                counts[EVENT_UNDERRUN] = min(counts[EVENT_UNDERRUN] + 1, COUNT_LIMIT)
                done.add(closing)
                slots[closing] = None
                if receiving is not None:
                    receiving["slot"] = None
                elif closing not in ended_inside:
                    backlog = min(backlog + 1, BACKLOG_LIMIT)

            rows.append(row)

        # arithmetic
        hops = stop_hop + 1 if stop_hop is not None else (end - OUTPUT_DELAY) // HOP_CYCLES + 1
        first_output = None
        for cycle in range(1, end + 1):
            offset = cycle - OUTPUT_DELAY
            if offset < 0:
                continue
            hop, phase = divmod(offset, HOP_CYCLES)
            if hop >= hops:
                continue
            values = []
            row = rows[cycle - 1]
            for lane in range(LANES):
                total = accumulate(self.coefficients, self.taps, slots, hop, phase, lane)
                value, clamped = scale(total, self.shift)
                if clamped:
                    row.events |= 1 << EVENT_SATURATION[lane]
                    counts[EVENT_SATURATION[lane]] = min(counts[EVENT_SATURATION[lane]] + 1, COUNT_LIMIT)
                values.append(value)
            row.samples = tuple(values)
            if first_output is None and any(values):
                first_output = cycle

        source_offered = bool(rows and rows[-1].valid)
        return SessionResult(rows, slots, max(hops, 0), counts, last_cycles,
                             offer_index, beat, source_offered, first_output)

    def run_stops(self, stops: list[int], observed: bool = False) -> SessionResult:
        """A stop seen in any one of the cycles `stops`, which must all end
        the same hop and give the same output; tf_ready may differ. With
        observed, tf_ready is high up to every one of them, so its fall
        shows the stop's cycle."""
        results = [self.run(stop_at=stop, exact=True) for stop in stops]
        if observed:
            for stop, result in zip(stops, results):
                assert stop >= 2 and result.rows[stop - 2].ready == 1, f"tf_ready low before the stop at {stop}"
        merged = results[0]
        for result in results[1:]:
            assert result.hops == merged.hops and result.counts == merged.counts, "stops differ in outcome"
            assert result.slots == merged.slots and len(result.rows) == len(merged.rows)
            assert result.source_vector == merged.source_vector and result.source_beat == merged.source_beat
            for row, other in zip(merged.rows, result.rows):
                assert (row.valid, row.last, row.beat, row.samples, row.events) == \
                    (other.valid, other.last, other.beat, other.samples, other.events), "stops differ in a row"
                if row.ready != other.ready:
                    row.ready = READY_EITHER
        return merged

    def _first_offer(self, index: int, earliest: int) -> int | None:
        if index >= len(self.offers):
            return None
        offer = self.offers[index]
        return max(offer.ready_at, earliest + offer.gap(0))

    @staticmethod
    def _window(cycle: int) -> int | None:
        vector = (cycle - WINDOW_OPEN) // HOP_CYCLES
        if vector >= 1 and HOP_CYCLES * vector + WINDOW_OPEN <= cycle <= HOP_CYCLES * vector + WINDOW_CLOSE:
            return vector
        return None

    @staticmethod
    def _closing(cycle: int) -> int | None:
        vector, remainder = divmod(cycle - WINDOW_CLOSE, HOP_CYCLES)
        return vector if remainder == 0 and vector >= 1 else None


def self_test() -> None:
    """Worked examples: indexing, word rotation, the first window, rounding and saturation."""
    assert sample_index(1, 5, 2) == 6 and HOP_SAMPLES + 22 == 262
    assert word_offset(1, 1) == 0
    for hop in range(48):
        for phase in range(HOP_CYCLES):
            for lane in range(LANES):
                word = word_offset(hop, phase // 4)
                assert sample_index(hop, phase, lane) == 16 * word + 4 * (phase % 4) + lane

    # first tf_last in cycle 100: ready low 101..128, window 1 is 129..184, first sample in 141
    assert 100 + START_READY_LOW == 128
    assert Session._window(129 - 100) == 1 and Session._window(128 - 100) is None
    assert Session._window(184 - 100) == 1 and Session._window(185 - 100) is None
    assert 100 + OUTPUT_DELAY == 141

    assert scale(1, 1) == (1, False) and scale(-1, 1) == (0, False) and scale(-3, 1) == (-1, False)
    assert scale(8191, 0) == (8191, False) and scale(8192, 0) == (8191, True)
    assert scale(-8192, 0) == (-8192, False) and scale(-8193, 0) == (-8192, True)
    assert scale((8191 << 7) + 63, 7) == (8191, False) and scale((8191 << 7) + 64, 7) == (8191, True)
    assert scale(-(8192 << 7) - 64, 7) == (-8192, False) and scale(-(8192 << 7) - 65, 7) == (-8192, True)
    assert 7 * (32768 * 2048) < 1 << 30

    # output formats: -8192, 0 and 8191 in each
    assert [port_code(value) for value in (-8192, 0, 8191)] == [8192, 0, 8191]
    assert [port_code(value, True) for value in (-8192, 0, 8191)] == [0, 8192, 16383]
    assert dac_word((0, 0, 0, 0), True) == 0x2000 << 42 | 0x2000 << 28 | 0x2000 << 14 | 0x2000
    assert dac_word((-1, 1, -8192, 8191)) == 0x1FFF << 42 | 0x2000 << 28 | 1 << 14 | 0x3FFF

    assert sorted(coefficient_word(5, 6)) == sorted([4, 5, 244, 245, 484, 485, 724, 725, 964, 965, 1204, 1205])

    # event flags: sticky, SATURATED from any lane, and an event in a clearing cycle kept
    flags = EventFlags()
    assert event_flags(1 << 2) == 1 << FLAG_SATURATED and event_flags(0b110000) == 0b110
    flags.step(1 << EVENT_UNDERRUN)
    assert flags.step() == flags.step() == 1 << FLAG_UNDERRUN
    assert flags.step(1 << 3, clear=True) == 1 << FLAG_UNDERRUN and flags.value == 1 << FLAG_SATURATED
    assert flags.step(clear=True) == 1 << FLAG_SATURATED and flags.value == 0

    samples = [to_signed(k * 2654435761, 16) for k in range(BRANCHES)]
    vector = Vector.from_samples(samples)
    assert vector.samples() == samples and vector.well_formed


if __name__ == "__main__":
    self_test()
    print("model self-test passed")
