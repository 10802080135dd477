#!/usr/bin/env python3

import argparse
import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

SPAN_SAMPLES = 144
WINDOW = 128
HYPOTHESES = 16
LAGS = 128
TILES = 8
OPERANDS_PER_PASS = 2 * WINDOW
OPERANDS_PER_SEARCH = HYPOTHESES * OPERANDS_PER_PASS
MARKER_SPACING = 128
TIMEOUT_WORDS = 256
ROUND_SHIFT_MAX = 10
ROUND_SHIFT_RESET = 4
SPAN_MIN, SPAN_MAX = -32768, 32767
OPERAND_MIN, OPERAND_MAX = -32, 31
ACCUMULATOR_BITS = 20
X12_MIN, X12_MAX = -2048, 2047
OCCURRENCE_COUNT_MAX = 255
REVISION = 0x0000_0102
ERROR_COUNT_MAX = 0xFFFF

# The bank model counts clk cycles (one stream line each) and brackets what the RTL can do, because the
# model has no pipeline: a close takes up to CLOSE_LATENCY cycles for the tails, a bank may be handed back
# up to FEED_LEAD cycles before its last operand and up to SEARCH_TAIL cycles after it.
CLOSE_LATENCY = 32
FEED_LEAD = 64
SEARCH_TAIL = 128


class AmbiguousTiming(Exception):
    pass


# integer helpers

def wrap(value, bits):
    value = np.asarray(value, dtype=np.int64)
    modulus = 1 << bits
    value = value & (modulus - 1)
    return np.where(value >= modulus >> 1, value - modulus, value)


def count_up(value):
    return min(value + 1, ERROR_COUNT_MAX)


def saturate(value, low, high):
    return np.clip(np.asarray(value, dtype=np.int64), low, high)


def round_half_away(value, shift):
    value = np.asarray(value, dtype=np.int64)
    if shift == 0:
        return value
    magnitude = (np.abs(value) + (1 << (shift - 1))) >> shift
    return np.where(value < 0, -magnitude, magnitude)


def isqrt(value):
    value = np.asarray(value, dtype=np.int64)
    return np.vectorize(math.isqrt, otypes=[np.int64])(value) if value.ndim else np.int64(math.isqrt(int(value)))


def signed_byte(value):
    value &= 0xFF
    return value - 256 if value >= 128 else value


# configuration

def config_round_shift(write_data):
    return min(write_data & 0xF, ROUND_SHIFT_MAX)


def passes(lanes):
    if not 12 <= lanes <= 16:
        raise ValueError(f"LANES must be 12..16, not {lanes}")
    return 1 if lanes == 16 else 2


# stream words

@dataclass(frozen=True)
class Word:
    valid: int = 1
    data: int = 0
    marker: int = 0
    gb: int = 0
    neg: int = 0
    odd: int = 0
    last: int = 0

    def pack(self):
        return (self.data & 0xFFFF_FFFF) | (self.valid << 32) | (self.marker << 33) | (self.gb << 34) \
            | (self.neg << 35) | (self.odd << 36) | (self.last << 37)

    @classmethod
    def unpack(cls, value):
        bit = lambda n: (value >> n) & 1
        return cls(bit(32), value & 0xFFFF_FFFF, bit(33), bit(34), bit(35), bit(36), bit(37))

    def samples(self):
        return [(signed_byte(self.data), signed_byte(self.data >> 8)),
                (signed_byte(self.data >> 16), signed_byte(self.data >> 24))]


def pack_samples(first, second):
    value = 0
    for shift, part in zip((0, 8, 16, 24), (*first, *second)):
        value |= (part & 0xFF) << shift
    return value


def input_samples(words):
    samples = [sample for word in words if word.valid for sample in word.samples()]
    return np.array(samples, dtype=np.int64).reshape(-1, 2)


# averaging

def marker_start(word_index, odd):
    return 2 * word_index + odd


def word_of_sample(sample):
    return sample // 2


def marker_too_close(start, previous_start):
    return start - previous_start < MARKER_SPACING


def span_complete_word(start):
    return word_of_sample(start + SPAN_SAMPLES - 1)


def timeout_word(latest_start):
    return span_complete_word(latest_start) + TIMEOUT_WORDS


def occurrence_span(samples, start, negate):
    span = samples[start:start + SPAN_SAMPLES].copy()
    if len(span) != SPAN_SAMPLES:
        raise ValueError(f"occurrence at sample {start} runs past the stream")
    return -span if negate else span


def add_occurrence(span_sum, span, first):
    if first:
        return span.copy()
    return saturate(span_sum + span, SPAN_MIN, SPAN_MAX)


def zero_span():
    return np.zeros((SPAN_SAMPLES, 2), dtype=np.int64)


def average_spans(samples, occurrences):
    spans = [zero_span(), zero_span()]
    seen = [False, False]
    for occurrence in occurrences:
        span = occurrence_span(samples, occurrence.start, occurrence.neg)
        spans[occurrence.gb] = add_occurrence(spans[occurrence.gb], span, not seen[occurrence.gb])
        seen[occurrence.gb] = True
    return spans


# packets and banks

@dataclass
class Occurrence:
    start: int
    gb: int
    neg: int


@dataclass
class Packet:
    number: int
    bank: int | None
    open_cycle: int
    occurrences: list = field(default_factory=list)
    last_start: int | None = None
    close_cycle: int | None = None
    closed_by: str | None = None
    spans: list | None = None

    @property
    def dropped(self):
        return self.bank is None

    @property
    def latest_start(self):
        return self.occurrences[-1].start

    @property
    def occurrence_counts(self):
        return tuple(min(sum(1 for o in self.occurrences if o.gb == gb), OCCURRENCE_COUNT_MAX) for gb in (0, 1))


@dataclass
class Bank:
    averaging: bool = False
    free_after: tuple = (-1, -1)

    def free_at(self, cycle):
        if self.averaging:
            return False
        earliest, latest = self.free_after
        if cycle > latest:
            return True
        if cycle < earliest:
            return False
        return None


def choose_bank(banks, cycle):
    free = [bank.free_at(cycle) for bank in banks]
    if free[0] is None or (free[0] is False and free[1] is None):
        raise AmbiguousTiming(f"bank state at cycle {cycle} depends on the search pipeline")
    if free[0]:
        return 0
    if free[1]:
        return 1
    return None


@dataclass
class Feeder:
    free_after: tuple = (-1, -1)

    def search(self, close_cycle, lanes):
        earliest = max(close_cycle, self.free_after[0])
        latest = max(close_cycle + CLOSE_LATENCY, self.free_after[1])
        length = passes(lanes) * OPERANDS_PER_SEARCH
        self.free_after = (earliest + length - FEED_LEAD, latest + length + SEARCH_TAIL)
        return self.free_after


@dataclass
class Counters:
    packets: int = 0
    drops: int = 0
    timeouts: int = 0
    marker_errors: int = 0
    results: int = 0


@dataclass
class StreamOutcome:
    packets: list
    counters: Counters
    open_packet: Packet | None

    @property
    def searched(self):
        return [packet for packet in self.packets if not packet.dropped]

    @property
    def drops(self):
        return [packet.number for packet in self.packets if packet.dropped]


class Averager:
    def __init__(self, lanes=16):
        self.lanes = lanes
        self.banks = [Bank(), Bank()]
        self.feeder = Feeder()
        self.counters = Counters()
        self.packets = []
        self.open = None

    def marker(self, word_index, cycle, word):
        start = marker_start(word_index, word.odd)
        if self.open is None:
            self.open_packet(start, cycle, word)
            return
        packet = self.open
        if packet.last_start is not None or marker_too_close(start, packet.latest_start):
            self.counters.marker_errors = count_up(self.counters.marker_errors)
            return
        packet.occurrences.append(Occurrence(start, word.gb, word.neg))
        if word.last:
            packet.last_start = start

    def open_packet(self, start, cycle, word):
        bank = choose_bank(self.banks, cycle)
        packet = Packet(self.counters.packets & 0xFF, bank, cycle)
        packet.occurrences.append(Occurrence(start, word.gb, word.neg))
        if word.last:
            packet.last_start = start
        self.counters.packets = (self.counters.packets + 1) & 0xFFFF
        if bank is None:
            self.counters.drops = count_up(self.counters.drops)
        else:
            self.banks[bank].averaging = True
        self.packets.append(packet)
        self.open = packet

    def close_check(self, word_index, cycle):
        packet = self.open
        if packet is None:
            return
        if packet.last_start is not None:
            if word_index == span_complete_word(packet.last_start):
                self.close(packet, cycle, "last")
        elif word_index == timeout_word(packet.latest_start):
            self.counters.timeouts = count_up(self.counters.timeouts)
            self.close(packet, cycle, "timeout")

    def close(self, packet, cycle, reason):
        packet.close_cycle = cycle
        packet.closed_by = reason
        self.open = None
        if packet.dropped:
            return
        bank = self.banks[packet.bank]
        bank.averaging = False
        bank.free_after = self.feeder.search(cycle, self.lanes)
        self.counters.results = (self.counters.results + 1) & 0xFFFF

    def run(self, words):
        word_index = 0
        for cycle, word in enumerate(words):
            if not word.valid:
                continue
            if word.marker:
                self.marker(word_index, cycle, word)
            self.close_check(word_index, cycle)
            word_index += 1
        samples = input_samples(words)
        for packet in self.packets:
            if not packet.dropped and packet.closed_by:
                packet.spans = average_spans(samples, packet.occurrences)
        return StreamOutcome(self.packets, self.counters, self.open)


def average_stream(words, lanes=16):
    return Averager(lanes).run(words)


# feeder

def feeder_operands(span, round_shift):
    if not 0 <= round_shift <= ROUND_SHIFT_MAX:
        raise ValueError(f"round_shift must be 0..{ROUND_SHIFT_MAX}")
    return saturate(round_half_away(span, round_shift), OPERAND_MIN, OPERAND_MAX)


def search_stream(ga_operands, gb_operands, hypothesis):
    return np.concatenate([ga_operands[hypothesis:hypothesis + WINDOW], gb_operands[hypothesis:hypothesis + WINDOW]])


# correlation

def lane_product(broadcast, chain):
    b_i, b_q = broadcast[..., 0], broadcast[..., 1]
    c_i, c_q = chain[..., 0], chain[..., 1]
    return np.stack([b_i * c_i + b_q * c_q, b_q * c_i - b_i * c_q], axis=-1)


def window_correlation(window, lag):
    if lag >= len(window):
        return np.zeros(2, dtype=np.int64)
    return lane_product(window[lag:], window[:len(window) - lag]).sum(axis=0)


def lag_sums(ga_operands, gb_operands, hypothesis):
    ga_window = ga_operands[hypothesis:hypothesis + WINDOW]
    gb_window = gb_operands[hypothesis:hypothesis + WINDOW]
    return np.array([window_correlation(ga_window, lag) + window_correlation(gb_window, lag) for lag in range(LAGS)])


def accumulator(lag_sum):
    return wrap(lag_sum, ACCUMULATOR_BITS)


def round12(acc):
    return saturate(round_half_away(acc, 8), X12_MIN, X12_MAX)


def magnitude(acc):
    x12 = round12(acc)
    return isqrt(x12[..., 0] * x12[..., 0] + x12[..., 1] * x12[..., 1])


def hypothesis_magnitudes(ga_operands, gb_operands, hypothesis):
    magnitudes = magnitude(accumulator(lag_sums(ga_operands, gb_operands, hypothesis)))
    magnitudes[0] = 0
    return magnitudes


def metrics(ga_span, gb_span, round_shift):
    ga_operands = feeder_operands(ga_span, round_shift)
    gb_operands = feeder_operands(gb_span, round_shift)
    return np.array([int(hypothesis_magnitudes(ga_operands, gb_operands, h).sum()) for h in range(HYPOTHESES)])


def best_hypothesis(metric_values):
    best = 0
    for hypothesis, value in enumerate(metric_values):
        if value < metric_values[best]:
            best = hypothesis
    return best, int(metric_values[best])


# tile view

@dataclass(frozen=True)
class LaneValue:
    lane: int
    lag: int
    acc_i: int
    acc_q: int
    magnitude: int


def lane_lag(tile_index, lane, lanes=16, pass_index=0):
    return pass_index * TILES * lanes + tile_index * lanes + lane


def lane_masked(lag, pass_index):
    return (lag == 0 and pass_index == 0) or lag >= LAGS


def lane_values(ga_span, gb_span, round_shift, hypothesis, tile_index, lanes=16, pass_index=0):
    if pass_index >= passes(lanes):
        raise ValueError(f"LANES = {lanes} has no pass {pass_index}")
    ga_operands = feeder_operands(ga_span, round_shift)
    gb_operands = feeder_operands(gb_span, round_shift)
    sums = lag_sums(ga_operands, gb_operands, hypothesis)
    values = []
    for lane in range(lanes):
        lag = lane_lag(tile_index, lane, lanes, pass_index)
        acc = accumulator(sums[lag]) if lag < LAGS else np.zeros(2, dtype=np.int64)
        value = 0 if lane_masked(lag, pass_index) else int(magnitude(acc))
        values.append(LaneValue(lane, lag, int(acc[0]), int(acc[1]), value))
    return values


def tile_partial(ga_span, gb_span, round_shift, hypothesis, tile_index, lanes=16, pass_index=0):
    lanes_out = lane_values(ga_span, gb_span, round_shift, hypothesis, tile_index, lanes, pass_index)
    return sum(value.magnitude for value in lanes_out)


# whole case

@dataclass
class Result:
    packet: int
    hypothesis: int
    metric: int
    metrics: list
    spans: list
    ga_occurrences: int = 0
    gb_occurrences: int = 0

    @property
    def occurrences_register(self):
        return occurrences_register(self.packet, self.ga_occurrences, self.gb_occurrences)


def occurrences_register(packet, ga, gb):
    return (packet & 0xFF) << 16 | (gb & 0xFF) << 8 | (ga & 0xFF)


@dataclass
class CaseOutcome:
    round_shift: int
    words: int
    counters: Counters
    results: list
    drops: list
    open_packet: Packet | None


def run_case(words, round_shift, lanes=16):
    outcome = average_stream(words, lanes)
    results = []
    for packet in outcome.searched:
        if packet.spans is None:
            continue
        values = metrics(packet.spans[0], packet.spans[1], round_shift)
        hypothesis, metric = best_hypothesis(values)
        results.append(Result(packet.number, hypothesis, metric, [int(v) for v in values], packet.spans,
                              *packet.occurrence_counts))
    return CaseOutcome(round_shift, len(words), outcome.counters, results, outcome.drops, outcome.open_packet)


# case files

def read_hex_lines(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//", 1)[0].strip()
        values.extend(int(token.replace("_", ""), 16) for token in line.split())
    return values


def write_hex_lines(path, values, digits, header):
    lines = [f"// {text}" for text in header]
    lines += [f"{value & ((1 << (4 * digits)) - 1):0{digits}x}" for value in values]
    Path(path).write_text("\n".join(lines) + "\n")


def read_stream(path):
    return [Word.unpack(value) for value in read_hex_lines(path)]


def write_stream(path, words, header):
    write_hex_lines(path, [word.pack() for word in words], 10, header)


def span_word(sample):
    return ((int(sample[1]) & 0xFFFF) << 16) | (int(sample[0]) & 0xFFFF)


def write_spans(path, results, header):
    values = [span_word(sample) for result in results for span in result.spans for sample in span]
    write_hex_lines(path, values, 8, header)


def read_spans(path):
    values = read_hex_lines(path)
    if not values or len(values) % (2 * SPAN_SAMPLES):
        raise ValueError(f"{path}: expected a multiple of {2 * SPAN_SAMPLES} span samples")
    samples = np.array([[wrap(value, 16), wrap(value >> 16, 16)] for value in values], dtype=np.int64)
    pairs = samples.reshape(-1, 2, SPAN_SAMPLES, 2)
    return [(pair[0], pair[1]) for pair in pairs]


def expected_values(case):
    counters = case.counters
    values = [case.round_shift, case.words, counters.packets, counters.drops, counters.timeouts,
              counters.marker_errors, counters.results]
    for result in case.results:
        values += [result.packet, result.hypothesis, result.metric, result.ga_occurrences, result.gb_occurrences,
                   *result.metrics]
    return values + list(case.drops)


def write_expected(path, case, header):
    write_hex_lines(path, expected_values(case), 5, header)


def read_expected(path):
    values = read_hex_lines(path)
    round_shift, words, packets, drops, timeouts, marker_errors, results = values[:7]
    record = 5 + HYPOTHESES
    body = values[7:7 + results * record]
    records = [body[n:n + record] for n in range(0, len(body), record)]
    return {
        "round_shift": round_shift,
        "words": words,
        "counters": Counters(packets, drops, timeouts, marker_errors, results),
        "results": [(r[0], r[1], r[2], r[3], r[4], r[5:]) for r in records],
        "drops": values[7 + results * record:],
    }


# command line

def print_case(case, out=sys.stdout):
    counters = case.counters
    print(f"round_shift {case.round_shift}, {case.words} stream words", file=out)
    print(f"packets {counters.packets} drops {counters.drops} timeouts {counters.timeouts} "
          f"marker_errors {counters.marker_errors} results {counters.results}", file=out)
    for result in case.results:
        print(f"packet {result.packet}: hypothesis {result.hypothesis} metric {result.metric}, "
              f"occurrences Ga {result.ga_occurrences} Gb {result.gb_occurrences}", file=out)
        print("  metrics " + " ".join(str(v) for v in result.metrics), file=out)
    if case.drops:
        print("dropped " + " ".join(str(n) for n in case.drops), file=out)
    if case.open_packet is not None:
        print(f"packet {case.open_packet.number} still open at the end of the stream", file=out)


def command_result(args):
    path = Path(args.file)
    if path.suffix == ".span":
        for number, (ga, gb) in enumerate(read_spans(path)):
            values = metrics(ga, gb, args.round_shift)
            hypothesis, metric = best_hypothesis(values)
            print(f"span pair {number}: hypothesis {hypothesis} metric {metric}")
            print("  metrics " + " ".join(str(v) for v in values))
        return 0
    round_shift = args.round_shift
    expected_path = path.with_suffix(".exp")
    if round_shift is None:
        round_shift = read_expected(expected_path)["round_shift"] if expected_path.exists() else ROUND_SHIFT_RESET
    print_case(run_case(read_stream(path), round_shift, args.lanes))
    return 0


def command_check(args):
    failures = 0
    for name in args.cases:
        base = Path(name).with_suffix("")
        expected = read_expected(base.with_suffix(".exp"))
        case = run_case(read_stream(base.with_suffix(".stream")), expected["round_shift"], args.lanes)
        same = expected_values(case) == read_hex_lines(base.with_suffix(".exp"))
        print(f"{'PASS' if same else 'FAIL'} {base.name}")
        failures += not same
    print(f"{len(args.cases) - failures} passed, {failures} failed")
    return 1 if failures else 0


def command_lanes(args):
    pairs = read_spans(args.file)
    ga, gb = pairs[args.packet]
    for value in lane_values(ga, gb, args.round_shift, args.hypothesis, args.tile, args.lanes, args.pass_index):
        print(f"{value.acc_i & 0xFFFFF:05x} {value.acc_q & 0xFFFFF:05x} {value.magnitude:03x}"
              f"  // lane {value.lane} lag {value.lag}")
    return 0


def command_generate(args):
    import make_cases
    return make_cases.main(["--out", args.out] if args.out else [])


def main(argv=None):
    parser = argparse.ArgumentParser(prog="pts_model.py")
    commands = parser.add_subparsers(dest="command", required=True)

    result = commands.add_parser("result", help="result of a .stream or .span case file")
    result.add_argument("file")
    result.add_argument("--round-shift", type=int)
    result.add_argument("--lanes", type=int, default=16)
    result.set_defaults(run=command_result)

    check = commands.add_parser("check", help="compare case files with the model")
    check.add_argument("cases", nargs="+")
    check.add_argument("--lanes", type=int, default=16)
    check.set_defaults(run=command_check)

    lanes = commands.add_parser("lanes", help="every lane's accumulator and magnitude for one tile")
    lanes.add_argument("file", help=".span file")
    lanes.add_argument("--round-shift", type=int, required=True)
    lanes.add_argument("--hypothesis", type=int, required=True)
    lanes.add_argument("--tile", type=int, required=True)
    lanes.add_argument("--lanes", type=int, default=16)
    lanes.add_argument("--pass", dest="pass_index", type=int, default=0)
    lanes.add_argument("--packet", type=int, default=0, help="span pair in the file")
    lanes.set_defaults(run=command_lanes)

    generate = commands.add_parser("generate", help="write the directed cases")
    generate.add_argument("--out")
    generate.set_defaults(run=command_generate)

    args = parser.parse_args(argv)
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
