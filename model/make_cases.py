#!/usr/bin/env python3

import argparse
import random
import sys
from pathlib import Path

import numpy as np

import pts_model as model

DEFAULT_OUT = Path(__file__).resolve().parent.parent / "tests" / "cases"
GENERATOR = "model/make_cases.py"
FULL_SCALE_LOW, FULL_SCALE_HIGH = -128, 127

# a new packet waits this many valid words after the previous close, so that no case depends on how long
# the tails take to write
PACKET_GAP_WORDS = 48


class Random:
    def __init__(self, seed):
        self.source = random.Random(seed)

    def integer(self, low, high):
        return low + int(self.source.random() * (high - low + 1))

    def choice(self, options):
        return options[self.integer(0, len(options) - 1)]

    def samples(self, count, low=FULL_SCALE_LOW, high=FULL_SCALE_HIGH):
        return np.array([[self.integer(low, high), self.integer(low, high)] for _ in range(count)], dtype=np.int64)


class StreamBuilder:
    def __init__(self):
        self.samples = {}
        self.markers = {}
        self.cursor = 0
        self.idle = {}

    def put(self, position, values):
        for offset, value in enumerate(np.asarray(values, dtype=np.int64).reshape(-1, 2)):
            value = (int(value[0]), int(value[1]))
            if not all(FULL_SCALE_LOW <= part <= FULL_SCALE_HIGH for part in value):
                raise ValueError(f"sample {value} at {position + offset} is not an 8-bit sample")
            previous = self.samples.setdefault(position + offset, value)
            if previous != value:
                raise ValueError(f"sample {position + offset} written twice with different values")

    def skip(self, count):
        self.cursor += count

    def align(self, odd):
        if self.cursor % 2 != odd:
            self.cursor += 1

    def occurrence(self, values, gb, neg=0, last=0, start=None, marker_valid=True, advance=model.WINDOW):
        start = self.cursor if start is None else start
        if values is not None:
            self.put(start, values)
        word = model.word_of_sample(start)
        if word in self.markers:
            raise ValueError(f"two markers in word {word}")
        if marker_valid:
            self.markers[word] = model.Word(1, 0, 1, gb, neg, start % 2, last)
        else:
            self.idle.setdefault(word, []).append(model.Word(0, 0, 1, gb, neg, start % 2, last))
        self.cursor = max(self.cursor, start + advance)
        return start

    def quiet_words(self, count):
        self.cursor = 2 * (model.word_of_sample(self.cursor + 1) + count)

    def idle_before(self, word, cycles):
        self.idle.setdefault(word, []).extend([model.Word(0, 0)] * cycles)

    def words(self, tail=model.SPAN_SAMPLES):
        end = max([self.cursor + tail] + [position + 1 for position in self.samples])
        count = model.word_of_sample(end + 1)
        words = []
        for index in range(count):
            words.extend(self.idle.get(index, []))
            first = self.samples.get(2 * index, (0, 0))
            second = self.samples.get(2 * index + 1, (0, 0))
            marker = self.markers.get(index)
            data = model.pack_samples(first, second)
            if marker is None:
                words.append(model.Word(1, data))
            else:
                words.append(model.Word(1, data, 1, marker.gb, marker.neg, marker.odd, marker.last))
        return words


def span_values(impulses):
    values = np.zeros((model.SPAN_SAMPLES, 2), dtype=np.int64)
    for position, value in impulses.items():
        values[position] = value
    return values


def constant(value, count=model.SPAN_SAMPLES):
    return np.tile(np.array(value, dtype=np.int64), (count, 1))


# cases

def two_impulse(distance):
    builder = StreamBuilder()
    builder.skip(6 + distance % 2)
    builder.occurrence(span_values({5: (31, 0), 5 + distance: (31, 0)}), gb=0, last=1)
    return builder, 0


def constant_span(raw, neg, round_shift, occurrences):
    builder = StreamBuilder()
    builder.skip(2)
    for gb in (0, 1):
        for count in range(occurrences):
            last = gb == 1 and count == occurrences - 1
            builder.occurrence(constant(raw), gb=gb, neg=neg, last=int(last))
    return builder, round_shift


def all_minus_32():
    return constant_span((-128, -128), 0, 2, 1)


def full_scale_round_shift_0(rng):
    builder = StreamBuilder()
    builder.skip(3)
    for gb in (0, 1):
        raw = np.array([[rng.choice((FULL_SCALE_LOW, FULL_SCALE_HIGH)) for _ in range(2)]
                        for _ in range(model.SPAN_SAMPLES)])
        builder.occurrence(raw, gb=gb, neg=gb, last=gb)
        builder.skip(model.SPAN_SAMPLES - model.WINDOW + rng.integer(1, 9))
    return builder, 0


def saturating_average(rng):
    # the periodic group pattern drives some span samples past +32767 and -32768, one of them back from
    # saturation in the last occurrences, and leaves the rest as small random sums
    builder = StreamBuilder()
    builder.skip(1)
    occurrences = 262
    period = model.WINDOW + 1
    for count in range(occurrences):
        random_raw = rng.samples(period, -100, 100)
        neg = count % 2
        returning = count >= occurrences - 4
        raw = np.zeros((period, 2), dtype=np.int64)
        for position in range(period):
            for part in (0, 1):
                group = (position + 3 * part) % 8
                if group in (0, 1):
                    target = 1
                elif group == 2:
                    target = -1
                elif group == 3:
                    target = -1 if returning else 1
                else:
                    target = 0
                if target == 0:
                    raw[position, part] = random_raw[position, part]
                elif (target > 0) == bool(neg):
                    raw[position, part] = FULL_SCALE_LOW
                else:
                    raw[position, part] = FULL_SCALE_HIGH
        builder.occurrence(raw, gb=0, neg=neg, advance=period)
    builder.put(builder.cursor, rng.samples(model.SPAN_SAMPLES - period))
    builder.skip(model.SPAN_SAMPLES - period)
    builder.quiet_words(8)
    for count in range(2):
        builder.occurrence(rng.samples(model.SPAN_SAMPLES), gb=1, neg=count, last=count)
        builder.skip(model.SPAN_SAMPLES - model.WINDOW + 3)
    return builder, model.ROUND_SHIFT_MAX


def random_packet(rng, types, round_shift, gaps=False):
    builder = StreamBuilder()
    builder.skip(rng.integer(0, 7))
    for count, gb in enumerate(types):
        start = builder.occurrence(None, gb=gb, neg=rng.integer(0, 1), last=int(count == len(types) - 1))
        builder.put(start, rng.samples(model.WINDOW))
        builder.skip(rng.integer(0, 40))
    for position in range(builder.cursor + model.SPAN_SAMPLES):
        if position not in builder.samples:
            builder.put(position, rng.samples(1))
    if gaps:
        for word in range(model.word_of_sample(builder.cursor + model.SPAN_SAMPLES)):
            if rng.integer(0, 3) == 0:
                builder.idle_before(word, rng.integer(1, 3))
    return builder, round_shift


def periodic_tie(rng):
    period = 8
    for _ in range(200):
        pattern = [rng.samples(period), rng.samples(period)]
        spans = [np.tile(part, (model.SPAN_SAMPLES // period, 1)) for part in pattern]
        values = model.metrics(spans[0], spans[1], 2)
        best, metric = model.best_hypothesis(values)
        winners = [h for h, value in enumerate(values) if value == metric]
        if best > 0 and winners == [best, best + period]:
            builder = StreamBuilder()
            builder.skip(4)
            builder.occurrence(spans[0], gb=0)
            builder.skip(20)
            builder.occurrence(spans[1], gb=1, last=1)
            return builder, 2
    raise RuntimeError("no periodic span with a single tie found")


def feeder_ties(rng):
    builder = StreamBuilder()
    builder.skip(5)
    for gb in (0, 1):
        odd_multiples = np.array([[rng.choice((-1, 1)) * 4 * (2 * rng.integer(0, 15) + 1) for _ in range(2)]
                                  for _ in range(model.SPAN_SAMPLES)])
        builder.occurrence(odd_multiples, gb=gb, neg=1 - gb, last=gb)
        builder.skip(model.SPAN_SAMPLES - model.WINDOW)
    return builder, 3


def timeout(rng):
    builder = StreamBuilder()
    builder.skip(1)
    for gb in (0, 1):
        start = builder.occurrence(None, gb=gb, neg=gb)
        builder.put(start, rng.samples(model.SPAN_SAMPLES))
        builder.skip(model.SPAN_SAMPLES - model.WINDOW)
    builder.quiet_words(model.TIMEOUT_WORDS + PACKET_GAP_WORDS)
    for gb in (0, 1):
        start = builder.occurrence(None, gb=gb, last=gb)
        builder.put(start, rng.samples(model.SPAN_SAMPLES))
        builder.skip(model.SPAN_SAMPLES - model.WINDOW)
    return builder, 4


def marker_errors(rng):
    builder = StreamBuilder()
    builder.skip(2)
    first = builder.occurrence(None, gb=0)
    builder.occurrence(None, gb=1, last=1, start=first + 100, advance=0)
    builder.occurrence(None, gb=1, start=first + 131, marker_valid=False, advance=0)
    second = builder.occurrence(None, gb=1, neg=1, start=first + 135)
    builder.occurrence(None, gb=0, start=second + 100, advance=0)
    last = builder.occurrence(None, gb=0, neg=1, last=1, start=second + 141)
    builder.occurrence(None, gb=1, start=last + 50, advance=0)
    for position in range(builder.cursor + model.SPAN_SAMPLES):
        builder.put(position, rng.samples(1))
    return builder, 4


def drops(rng):
    builder = StreamBuilder()
    builder.skip(1)
    plan = [(0, 1), (1,), (0, 1)]
    for packet, types in enumerate(plan):
        for count, gb in enumerate(types):
            start = builder.occurrence(None, gb=gb, neg=packet % 2, last=int(count == len(types) - 1))
            builder.put(start, rng.samples(model.SPAN_SAMPLES))
            builder.skip(model.SPAN_SAMPLES - model.WINDOW)
        builder.quiet_words(PACKET_GAP_WORDS)
    return builder, 4


def occurrence_counts(rng):
    builder = StreamBuilder()
    builder.skip(3)

    # one Gb occurrence, closed by its own mrk_last, and a Ga marker after it
    first = builder.occurrence(None, gb=1, last=1, advance=0)
    builder.occurrence(None, gb=0, start=first + 60, advance=0)
    builder.put(first, rng.samples(model.SPAN_SAMPLES))
    builder.cursor = first + model.SPAN_SAMPLES
    builder.quiet_words(PACKET_GAP_WORDS)

    # Ga, a Gb too close to it, Ga, then a Gb in the last word before the time-out
    start = builder.occurrence(None, gb=0, neg=1)
    builder.occurrence(None, gb=1, start=start + 90, advance=0)
    latest = builder.occurrence(None, gb=0, start=start + 129)
    final = 2 * model.timeout_word(latest) + 1
    builder.occurrence(None, gb=1, neg=1, start=final)
    for position in range(start, final + model.SPAN_SAMPLES):
        builder.put(position, rng.samples(1))
    builder.cursor = final + model.SPAN_SAMPLES
    builder.quiet_words(model.TIMEOUT_WORDS + 4)
    return builder, 5


def cases():
    rng = Random(20241225)
    listed = [(f"r1_distance_{d}", f"Ga = 31 at span samples 5 and {5 + d}, no Gb", two_impulse(d))
              for d in (1, 15, 16, 17, 63, 64, 127)]
    listed += [
        ("constant_positive", "four negated occurrences of -128 a type, operands +31 +31j",
         constant_span((-128, -128), 1, 4, 4)),
        ("constant_negative", "four negated occurrences of +127 a type, operands -32 -32j",
         constant_span((127, 127), 1, 4, 4)),
        ("all_minus_32", "one occurrence of -128 a type at round_shift 2, every operand -32 -32j",
         all_minus_32()),
        ("full_scale_shift_0", "full-scale samples of random sign at round_shift 0", full_scale_round_shift_0(rng)),
        ("saturate_shift_10", "262 Ga occurrences that saturate, at round_shift 10", saturating_average(rng)),
        ("random_1", "Ga Gb Ga Gb Ga occurrences of random samples", random_packet(rng, (0, 1, 0, 1, 0), 4)),
        ("random_2", "Gb Gb Ga occurrences, idle cycles in the stream", random_packet(rng, (1, 1, 0), 3, gaps=True)),
        ("random_3", "Ga Ga Gb Gb Gb Gb occurrences", random_packet(rng, (0, 0, 1, 1, 1, 1), 5)),
        ("gb_only", "Gb occurrences only, Ga span zero", random_packet(rng, (1, 1), 4)),
        ("tie", "span periodic in 8 samples, equal minimum at h and h + 8", periodic_tie(rng)),
        ("feeder_ties", "every span sample an odd multiple of 4 at round_shift 3", feeder_ties(rng)),
        ("timeout", "packet without mrk_last closed by time-out, then a normal packet", timeout(rng)),
        ("marker_errors", "markers too close, after mrk_last and without smp_valid", marker_errors(rng)),
        ("drop", "three packets in a row, the third dropped", drops(rng)),
        ("occurrence_counts", "one Gb occurrence with mrk_last, then Ga Ga and a Gb in the time-out's last word",
         occurrence_counts(rng)),
    ]
    return listed


def outcome_for(words, round_shift):
    outcomes = [model.run_case(words, round_shift, lanes) for lanes in (16, 12)]
    if model.expected_values(outcomes[0]) != model.expected_values(outcomes[1]):
        raise RuntimeError("case outcome depends on LANES")
    if outcomes[0].open_packet is not None:
        raise RuntimeError("case ends with an open packet")
    return outcomes[0]


def write_case(out, name, description, builder, round_shift):
    words = builder.words()
    case = outcome_for(words, round_shift)
    header = [f"generated by {GENERATOR}, case {name}: {description}"]
    model.write_stream(out / f"{name}.stream", words, header + ["one clk cycle a line: [37] mrk_last [36] mrk_odd "
                                                                "[35] mrk_neg [34] mrk_gb [33] mrk_valid "
                                                                "[32] smp_valid [31:0] smp_data"])
    model.write_spans(out / f"{name}.span", case.results,
                      header + ["span samples 0..143 of Ga then Gb for each result: [31:16] Q [15:0] I"])
    model.write_expected(out / f"{name}.exp", case, header + [
        "round_shift, stream lines, PKT_COUNT, DROP_COUNT, TIMEOUT_COUNT, MARKER_ERRORS, RESULT_COUNT",
        "then per result: packet, hypothesis, metric, Ga and Gb occurrences, metrics of hypotheses 0..15",
        "then the dropped packet numbers"])
    return case


def main(argv=None):
    parser = argparse.ArgumentParser(prog="make_cases.py")
    parser.add_argument("--out", default=str(DEFAULT_OUT))
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args(argv)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, description, (builder, round_shift) in cases():
        case = write_case(out, name, description, builder, round_shift)
        if not args.quiet:
            summary = ", ".join(f"packet {r.packet} h {r.hypothesis} metric {r.metric}" for r in case.results)
            print(f"{name}: {summary}" + (f", dropped {case.drops}" if case.drops else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
