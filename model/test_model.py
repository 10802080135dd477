from pathlib import Path

import numpy as np
import pytest

import make_cases
import make_extra_cases
import pts_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def span_with(impulses):
    span = model.zero_span()
    for position, value in impulses.items():
        span[position] = value
    return span


def constant_span(value):
    return np.tile(np.array(value, dtype=np.int64), (model.SPAN_SAMPLES, 1))


def words_from_samples(samples, markers, idle=()):
    # markers: {word index: Word}; idle: word indices preceded by one idle cycle
    samples = list(samples) + [(0, 0)] * (len(samples) % 2)
    words = []
    for index in range(len(samples) // 2):
        if index in idle:
            words.append(model.Word(0))
        data = model.pack_samples(samples[2 * index], samples[2 * index + 1])
        marker = markers.get(index)
        if marker is None:
            words.append(model.Word(1, data))
        else:
            words.append(model.Word(1, data, 1, marker.gb, marker.neg, marker.odd, marker.last))
    return words


def marker(gb=0, neg=0, odd=0, last=0):
    return model.Word(1, 0, 1, gb, neg, odd, last)


# feeder rounding

@pytest.mark.parametrize("span, shift, operand", [
    (8, 4, 1), (-8, 4, -1), (24, 4, 2), (-24, 4, -2), (7, 4, 0), (-7, 4, 0), (9, 4, 1), (-9, 4, -1),
    (1, 1, 1), (-1, 1, -1), (3, 1, 2), (-3, 1, -2),
    (496, 4, 31), (504, 4, 31), (-504, 4, -32), (-520, 4, -32),
    (31, 0, 31), (32, 0, 31), (-32, 0, -32), (-33, 0, -32), (128, 0, 31), (-128, 0, -32),
    (32767, 10, 31), (-32768, 10, -32), (512, 10, 1), (-512, 10, -1), (511, 10, 0), (-511, 10, 0),
    (31 * 1024 + 511, 10, 31), (-(31 * 1024 + 512), 10, -32),
])
def test_feeder_rounding(span, shift, operand):
    assert int(model.feeder_operands(span, shift)) == operand


def test_feeder_rejects_shift_above_10():
    with pytest.raises(ValueError):
        model.feeder_operands(0, 11)


def test_config_write_limits_round_shift():
    assert model.config_round_shift(7) == 7
    assert model.config_round_shift(10) == 10
    assert model.config_round_shift(15) == 10
    assert model.config_round_shift(0xFFFF_FFF3) == 3


# lane arithmetic

def test_lane_product_is_broadcast_times_conjugate_chain():
    product = model.lane_product(np.array([3, -1]), np.array([1, 2]))
    assert product.tolist() == [1, -7]
    assert model.lane_product(np.array([-32, -32]), np.array([-32, -32])).tolist() == [2048, 0]


@pytest.mark.parametrize("acc, x12", [
    (128, 1), (-128, -1), (127, 0), (-127, 0), (384, 2), (-384, -2), (383, 1), (-383, -1),
    (2047 * 256 + 127, 2047), (2047 * 256 + 128, 2047), (-2048 * 256, -2048), (-524288, -2048),
    (520192, 2032),
])
def test_round12(acc, x12):
    assert int(model.round12(np.array([acc, 0]))[0]) == x12


@pytest.mark.parametrize("value, root", [
    (0, 0), (1, 1), (2, 1), (3, 1), (4, 2), (15, 3), (16, 4), (24, 4), (25, 5),
    (2896 * 2896, 2896), (2 * 2048 * 2048, 2896), (2897 * 2897 - 1, 2896), ((1 << 24) - 1, 4095),
])
def test_isqrt(value, root):
    assert int(model.isqrt(value)) == root


def test_magnitude():
    assert int(model.magnitude(np.array([3 * 256, 4 * 256]))) == 5
    assert int(model.magnitude(np.array([256, 256]))) == 1
    assert int(model.magnitude(np.array([-524288, -524288]))) == 2896


def test_accumulator_bound_fits_20_bits():
    bound = 254 * 2048
    assert bound == 520192
    assert int(model.accumulator(bound)) == bound
    assert int(model.accumulator(-bound)) == -bound
    assert int(model.accumulator(256 * 2048)) == -(1 << 19)


# search

def test_design_review_r1_two_impulses():
    ga = span_with({5: (31, 0), 6: (31, 0)})
    values = model.metrics(ga, model.zero_span(), 0)
    assert values.tolist() == [4] * 6 + [0] * 10
    assert model.best_hypothesis(values) == (6, 0)


def test_lag_127_is_computed():
    ga = span_with({5: (31, 0), 132: (31, 0)})
    values = model.metrics(ga, model.zero_span(), 0)
    assert values.tolist() == [0] * 5 + [4] + [0] * 10


def test_lag_0_is_excluded():
    values = model.metrics(span_with({20: (31, 31)}), span_with({30: (-32, 5)}), 0)
    assert values.tolist() == [0] * 16
    lanes = model.lane_values(span_with({20: (31, 31)}), model.zero_span(), 0, 3, 0)
    assert (lanes[0].lag, lanes[0].acc_i, lanes[0].acc_q, lanes[0].magnitude) == (0, 1922, 0, 0)


def test_all_operands_minus_32():
    span = constant_span((-128, -128))
    sums = model.lag_sums(model.feeder_operands(span, 2), model.feeder_operands(span, 2), 0)
    assert sums[1].tolist() == [520192, 0]
    assert int(model.accumulator(sums[0])[0]) == -524288
    # lag k: x12 = 16 * (128 - k), so the metric is 16 * 8128
    values = model.metrics(span, span, 2)
    assert values.tolist() == [130048] * 16
    assert model.best_hypothesis(values) == (0, 130048)


def test_constant_plus_31():
    # lag k: 3844 * (128 - k) / 256 = 15.015625 m, rounded, summed over m = 1..127
    span = constant_span((512, 512))
    assert model.metrics(span, span, 4).tolist() == [122048] * 16


def test_ga_and_gb_windows_do_not_mix():
    ga = span_with({127: (31, 0)})
    gb = span_with({0: (31, 0)})
    assert model.metrics(ga, gb, 0).tolist() == [0] * 16


def test_earliest_minimum_wins():
    assert model.best_hypothesis([5, 3, 3, 4]) == (1, 3)
    assert model.best_hypothesis([2] * 16) == (0, 2)
    assert model.best_hypothesis([9] * 15 + [8]) == (15, 8)


def test_accumulators_match_direct_sum():
    rng = np.random.default_rng(7)
    ga = model.feeder_operands(rng.integers(-600, 600, (model.SPAN_SAMPLES, 2)), 4)
    gb = model.feeder_operands(rng.integers(-600, 600, (model.SPAN_SAMPLES, 2)), 4)
    hypothesis = 9
    sums = model.lag_sums(ga, gb, hypothesis)
    for lag in (0, 1, 15, 16, 17, 64, 127):
        expected = 0
        for span in (ga, gb):
            x = [complex(int(i), int(q)) for i, q in span[hypothesis:hypothesis + model.WINDOW]]
            expected += sum(x[t] * x[t - lag].conjugate() for t in range(lag, model.WINDOW))
        assert sums[lag].tolist() == [int(expected.real), int(expected.imag)]


# tile view

def test_lane_lags():
    assert model.lane_lag(2, 5, 16, 0) == 37
    assert model.lane_lag(7, 15, 16, 0) == 127
    assert model.lane_lag(0, 0, 12, 1) == 96
    assert model.lane_lag(2, 11, 12, 1) == 131
    assert model.lane_masked(0, 0) and not model.lane_masked(96, 1) and model.lane_masked(128, 1)


@pytest.mark.parametrize("lanes", [12, 13, 14, 15, 16])
def test_partials_add_up_to_metric(lanes):
    rng = np.random.default_rng(lanes)
    ga = rng.integers(-400, 400, (model.SPAN_SAMPLES, 2))
    gb = rng.integers(-400, 400, (model.SPAN_SAMPLES, 2))
    values = model.metrics(ga, gb, 3)
    for hypothesis in (0, 7, 15):
        total = sum(model.tile_partial(ga, gb, 3, hypothesis, tile, lanes, pass_index)
                    for tile in range(model.TILES) for pass_index in range(model.passes(lanes)))
        assert total == values[hypothesis]


def test_lanes_above_127_are_zero():
    span = constant_span((-128, -128))
    lanes = model.lane_values(span, span, 2, 0, 3, 12, 1)
    assert [value.lag for value in lanes[:5]] == [132, 133, 134, 135, 136]
    assert all((value.acc_i, value.acc_q, value.magnitude) == (0, 0, 0) for value in lanes)
    first = model.lane_values(span, span, 2, 0, 0, 12, 1)[0]
    assert (first.lag, first.acc_i, first.magnitude) == (96, 2 * 32 * 2048, 512)


def test_no_second_pass_at_16_lanes():
    with pytest.raises(ValueError):
        model.lane_values(model.zero_span(), model.zero_span(), 0, 0, 0, 16, 1)


# averaging

def test_saturating_sum():
    span = constant_span((128, -128))
    total = model.add_occurrence(None, span, True)
    for _ in range(255):
        total = model.add_occurrence(total, span, False)
    assert total[0].tolist() == [32767, -32768]
    total = model.add_occurrence(total, constant_span((128, -128)), False)
    total = model.add_occurrence(total, constant_span((-128, 128)), False)
    # saturates at every step, so the last subtraction starts from the limit
    assert total[0].tolist() == [32767 - 128, -32768 + 128]


def test_first_occurrence_writes():
    old = constant_span((500, -500))
    assert model.add_occurrence(old, constant_span((3, 4)), True)[0].tolist() == [3, 4]


def test_odd_start_negation_and_missing_type():
    samples = [(n % 100, -(n % 50)) for n in range(400)]
    words = words_from_samples(samples, {1: marker(neg=1, odd=1, last=1)})
    outcome = model.average_stream(words)
    ga, gb = outcome.packets[0].spans
    assert ga[0].tolist() == [-3, 3]
    assert ga[143].tolist() == [-46, 46]
    assert (gb == 0).all()
    assert outcome.counters.results == 1


def test_negated_minus_128_is_plus_128():
    samples = [(-128, 0)] * 300
    words = words_from_samples(samples, {0: marker(gb=1, neg=1, last=1)})
    ga, gb = model.average_stream(words).packets[0].spans
    assert gb[0].tolist() == [128, 0]


def test_idle_cycles_do_not_count_as_samples():
    samples = [(n % 100, 0) for n in range(400)]
    busy = model.average_stream(words_from_samples(samples, {2: marker(last=1)}, idle={0, 3, 4, 50}))
    plain = model.average_stream(words_from_samples(samples, {2: marker(last=1)}))
    assert (busy.packets[0].spans[0] == plain.packets[0].spans[0]).all()
    assert busy.packets[0].spans[0][0].tolist() == [4, 0]


def test_marker_spacing():
    samples = [(1, 1)] * 1000
    # word 0 starts at sample 0; word 63 odd starts at 127 (too close); word 64 starts at 128
    words = words_from_samples(samples, {0: marker(), 63: marker(odd=1), 64: marker(last=1)})
    outcome = model.average_stream(words)
    assert outcome.counters.marker_errors == 1
    assert [o.start for o in outcome.packets[0].occurrences] == [0, 128]
    assert outcome.packets[0].spans[0][0].tolist() == [2, 2]


def test_marker_without_smp_valid_is_ignored():
    samples = [(1, 1)] * 600
    words = words_from_samples(samples, {0: marker(), 70: marker(last=1)})
    words.insert(10, model.Word(0, 0, 1, 0, 0, 0, 1))
    outcome = model.average_stream(words)
    assert outcome.counters.marker_errors == 0
    assert len(outcome.packets[0].occurrences) == 2


def test_marker_after_last_is_ignored():
    samples = [(1, 1)] * 600
    words = words_from_samples(samples, {0: marker(last=1), 40: marker()})
    outcome = model.average_stream(words)
    assert outcome.counters.marker_errors == 1
    assert outcome.counters.packets == 1


def counters_from(words, **start):
    averager = model.Averager()
    for name, value in start.items():
        setattr(averager.counters, name, value)
    return averager.run(words).counters


def dropping_words():
    # packets 2 and 3 are dropped, packets 0 and 1 give results
    samples = [(1, 0)] * 8000
    starts = {0: marker(last=1), 200: marker(gb=1), 264: marker(gb=1), 328: marker(last=1),
              600: marker(gb=1), 664: marker(), 728: marker(last=1), 1000: marker(), 1064: marker(gb=1, last=1)}
    return words_from_samples(samples, starts)


def marker_error_words():
    samples = [(1, 1)] * 1000
    words = words_from_samples(samples, {0: marker(), 63: marker(gb=1, odd=1, last=1), 64: marker(gb=1, last=1),
                                         100: marker(), 135: marker(gb=1)})
    words.insert(20, model.Word(0, 0, 1, 1, 0, 0, 0))
    return words


def timeout_words():
    samples = [(1, 0)] * 2400
    return words_from_samples(samples, {0: marker(), 327: marker(gb=1)})


@pytest.mark.parametrize("start, expected", [(0xFFFC, 0xFFFE), (0xFFFD, 0xFFFF), (0xFFFE, 0xFFFF),
                                             (0xFFFF, 0xFFFF)])
def test_drop_count_holds_at_limit(start, expected):
    assert counters_from(dropping_words(), drops=start).drops == expected


@pytest.mark.parametrize("start, expected", [(0xFFFB, 0xFFFE), (0xFFFC, 0xFFFF), (0xFFFE, 0xFFFF),
                                             (0xFFFF, 0xFFFF)])
def test_marker_errors_hold_at_limit(start, expected):
    assert counters_from(marker_error_words(), marker_errors=start).marker_errors == expected


@pytest.mark.parametrize("start, expected", [(0xFFFD, 0xFFFE), (0xFFFE, 0xFFFF), (0xFFFF, 0xFFFF)])
def test_timeout_count_holds_at_limit(start, expected):
    assert counters_from(timeout_words(), timeouts=start).timeouts == expected


def test_sequence_counters_still_wrap():
    counters = counters_from(dropping_words(), packets=0xFFFE, results=0xFFFF)
    assert counters.packets == 2
    assert counters.results == 1


def test_marker_right_after_close_opens_a_packet():
    samples = [(1, 1)] * 600
    # span sample 143 of the occurrence at sample 0 is in word 71
    inside = model.average_stream(words_from_samples(samples, {0: marker(last=1), 71: marker(odd=1)}))
    assert inside.counters.marker_errors == 1 and inside.counters.packets == 1
    after = model.average_stream(words_from_samples(samples, {0: marker(last=1), 72: marker(last=1)}))
    assert after.counters.marker_errors == 0
    assert [(p.number, p.bank) for p in after.packets] == [(0, 0), (1, 1)]


def test_timeout_after_256_valid_words():
    samples = [(1, 0)] * 2000
    # span sample 143 of the occurrence at sample 0 is in word 71, so the time-out ends word 327
    closed = model.average_stream(words_from_samples(samples, {0: marker()}))
    assert closed.counters.timeouts == 1
    assert closed.packets[0].close_cycle == 71 + 256
    idle = model.average_stream(words_from_samples(samples, {0: marker()}, idle={100, 200}))
    assert idle.packets[0].close_cycle == 71 + 256 + 2
    kept = model.average_stream(words_from_samples(samples, {0: marker(), 327: marker(last=1)}))
    assert kept.counters.timeouts == 0
    assert len(kept.packets) == 1 and kept.packets[0].closed_by == "last"
    after = model.average_stream(words_from_samples(samples, {0: marker(), 400: marker(last=1)}))
    assert after.counters.timeouts == 1
    assert [p.number for p in after.packets] == [0, 1]


def test_drop_when_both_banks_busy():
    samples = [(1, 0)] * 8000
    starts = {0: marker(last=1), 200: marker(last=1), 400: marker(), 500: marker(last=1), 3900: marker(last=1)}
    words = words_from_samples(samples, starts)
    outcome = model.run_case(words, 4)
    assert [p.bank for p in outcome_packets(words)] == [0, 1, None, None]
    assert outcome.drops == [2, 3]
    assert outcome.counters.drops == 2 and outcome.counters.packets == 4
    assert [r.packet for r in outcome.results] == [0, 1]


def outcome_packets(words):
    return model.average_stream(words).packets


def test_bank_returns_after_search():
    samples = [(1, 0)] * 16000
    words = words_from_samples(samples, {0: marker(last=1), 200: marker(last=1), 5000: marker(last=1)})
    assert [p.bank for p in outcome_packets(words)] == [0, 1, 0]
    ambiguous = words_from_samples(samples, {0: marker(last=1), 200: marker(last=1), 4150: marker(last=1)})
    with pytest.raises(model.AmbiguousTiming):
        model.average_stream(ambiguous)
    # two passes below 16 lanes keep bank A searching
    assert [p.bank for p in model.average_stream(words, lanes=12).packets] == [0, 1, None]


def test_packet_numbers_wrap():
    samples = [(0, 0)] * 1000
    averager = model.Averager()
    averager.counters.packets = 0xFFFE
    outcome = averager.run(words_from_samples(samples, {0: marker(last=1), 110: marker(last=1), 220: marker()}))
    assert [p.number for p in outcome.packets] == [254, 255, 0]
    assert outcome.counters.packets == 1


# occurrence counts

def counts(words, lanes=16):
    return [(r.packet, r.ga_occurrences, r.gb_occurrences) for r in model.run_case(words, 4, lanes).results]


@pytest.mark.parametrize("gb", [0, 1])
def test_first_marker_counts_one_of_its_type(gb):
    samples = [(1, 1)] * 400
    assert counts(words_from_samples(samples, {3: marker(gb=gb, last=1)})) == [(0, 1 - gb, gb)]


def test_later_markers_add_to_their_type():
    samples = [(1, 1)] * 1400
    words = words_from_samples(samples, {0: marker(gb=1), 64: marker(), 128: marker(gb=1), 200: marker(),
                                         300: marker(gb=1, last=1)})
    assert counts(words) == [(0, 2, 3)]


def test_ignored_markers_do_not_count():
    samples = [(1, 1)] * 1000
    # too close (word 63 odd), with smp_valid low, after mrk_last and in the word that closes the packet
    words = words_from_samples(samples, {0: marker(), 63: marker(gb=1, odd=1, last=1), 64: marker(gb=1, last=1),
                                         100: marker(), 135: marker(gb=1)})
    words.insert(20, model.Word(0, 0, 1, 1, 0, 0, 0))
    outcome = model.run_case(words, 4)
    assert outcome.counters.marker_errors == 3
    assert counts(words) == [(0, 1, 1)]


def test_marker_in_last_word_before_timeout_counts():
    samples = [(1, 0)] * 2400
    # span sample 143 of the occurrence at sample 0 is in word 71, so word 327 is the time-out's last
    words = words_from_samples(samples, {0: marker(), 327: marker(gb=1)})
    outcome = model.run_case(words, 4)
    assert outcome.counters.timeouts == 1
    assert counts(words) == [(0, 1, 1)]


def test_dropped_packets_change_no_counts():
    samples = [(1, 0)] * 8000
    starts = {0: marker(last=1), 200: marker(gb=1), 264: marker(gb=1), 328: marker(last=1),
              600: marker(gb=1), 664: marker(), 728: marker(last=1), 1000: marker(), 1064: marker(gb=1, last=1)}
    words = words_from_samples(samples, starts)
    outcome = model.run_case(words, 4)
    assert outcome.drops == [2, 3]
    assert counts(words) == [(0, 1, 0), (1, 1, 2)]


def test_bank_retaken_gets_new_counts():
    samples = [(1, 0)] * 16000
    starts = {0: marker(), 64: marker(), 128: marker(last=1), 400: marker(gb=1, last=1), 5000: marker(gb=1),
              5064: marker(gb=1, last=1)}
    words = words_from_samples(samples, starts)
    assert [p.bank for p in outcome_packets(words)] == [0, 1, 0]
    assert counts(words) == [(0, 3, 0), (1, 0, 1), (2, 0, 2)]


@pytest.mark.parametrize("occurrences, expected", [(254, 254), (255, 255), (256, 255), (300, 255)])
def test_counts_hold_at_255(occurrences, expected):
    samples = [(1, 0)] * (128 * (occurrences + 3))
    starts = {64 * n: marker(gb=1, last=int(n == occurrences - 1)) for n in range(occurrences)}
    starts[64 * occurrences + 40] = marker(last=1)
    words = words_from_samples(samples, starts)
    outcome = model.run_case(words, 4)
    assert outcome.counters.marker_errors == 0
    assert [(r.ga_occurrences, r.gb_occurrences) for r in outcome.results] == [(0, expected), (1, 0)]


def test_occurrences_register_fields():
    result = model.Result(0xA5, 3, 17, [], [], 0x12, 0xFF)
    assert result.occurrences_register == 0x00A5_FF12
    assert model.occurrences_register(255, 255, 0) == 0x00FF_00FF
    assert model.REVISION == 0x0000_0102


# case files

def test_stream_word_packing():
    word = model.Word(1, 0x80FF017F, 1, 1, 0, 1, 1)
    assert word.pack() == 0x3780FF017F
    assert model.Word.unpack(word.pack()) == word
    assert word.samples() == [(127, 1), (-1, -128)]


def test_committed_cases_are_current(tmp_path):
    make_cases.main(["--out", str(tmp_path / "main"), "--quiet"])
    make_extra_cases.main(["--out", str(tmp_path / "extra"), "--quiet"])
    generated = {path.name: path for path in (tmp_path / "main").iterdir()}
    extra = {path.name: path for path in (tmp_path / "extra").iterdir()}
    assert all(name.startswith("extra_") for name in extra) and not set(generated) & set(extra)
    generated.update(extra)
    committed = sorted(path.name for path in CASES.iterdir() if path.suffix in (".stream", ".span", ".exp"))
    assert sorted(generated) == committed
    for name, path in generated.items():
        assert path.read_text() == (CASES / name).read_text(), name


def test_extra_case_targets():
    # tile 2, quarter 1 (lags 36 to 39): bit 8 of the first sum and the first carry set, lane 7's bit 8 clear
    ga, gb = model.read_spans(CASES / "extra_tree_carry.span")[0]
    operands = model.feeder_operands(ga, 0), model.feeder_operands(gb, 0)
    lanes = [int(value) for value in model.hypothesis_magnitudes(*operands, 0)[36:40]]
    assert lanes == [771, 763, 754, 746]
    first_sum = lanes[0] ^ lanes[1] ^ lanes[2]
    first_carry = ((lanes[0] & lanes[1]) | (lanes[0] & lanes[2]) | (lanes[1] & lanes[2])) << 1
    assert (first_sum >> 8) & (first_carry >> 8) & 1 and not (lanes[3] >> 8) & 1

    # lag 114: the Q part rounds to 210 in every hypothesis, so bit 7 of round_q is set where the result is decided
    ga, gb = model.read_spans(CASES / "extra_turning_spans.span")[0]
    operands = model.feeder_operands(ga, 0), model.feeder_operands(gb, 0)
    for hypothesis in range(model.HYPOTHESES):
        rounded = model.round12(model.accumulator(model.lag_sums(*operands, hypothesis)[114]))
        assert abs(int(rounded[1])) == 210

    # every span sample ends on the negative limit, and one tail sample a little above it moves the result
    ga, gb = model.read_spans(CASES / "extra_negative_saturation.span")[0]
    assert (ga == model.SPAN_MIN).all() and (gb == model.SPAN_MIN).all()
    raised = gb.copy()
    raised[128:144:2, 0] = model.SPAN_MIN + 1024
    assert model.best_hypothesis(model.metrics(ga, raised, model.ROUND_SHIFT_MAX))[0] != 0


def test_case_files_read_back():
    for exp in sorted(CASES.glob("*.exp")):
        expected = model.read_expected(exp)
        words = model.read_stream(exp.with_suffix(".stream"))
        assert len(words) == expected["words"]
        case = model.run_case(words, expected["round_shift"])
        assert [(r.packet, r.hypothesis, r.metric, r.ga_occurrences, r.gb_occurrences, r.metrics)
                for r in case.results] == expected["results"]
        spans = model.read_spans(exp.with_suffix(".span"))
        for (ga, gb), result in zip(spans, case.results):
            assert model.metrics(ga, gb, expected["round_shift"]).tolist() == result.metrics


def test_directed_case_figures():
    figures = {}
    for exp in CASES.glob("*.exp"):
        expected = model.read_expected(exp)
        figures[exp.stem] = [(r[1], r[2]) for r in expected["results"]]
    occurrences = {exp.stem: [(r[0], r[3], r[4]) for r in model.read_expected(exp)["results"]]
                   for exp in CASES.glob("*.exp")}
    for distance in (1, 15, 16, 17, 63, 64):
        assert figures[f"r1_distance_{distance}"] == [(6, 0)]
    assert figures["r1_distance_127"] == [(0, 0)]
    assert figures["all_minus_32"] == [(0, 130048)]
    assert figures["constant_negative"] == [(0, 130048)]
    assert figures["constant_positive"] == [(0, 122048)]
    tie = model.read_expected(CASES / "tie.exp")["results"][0]
    assert tie[5][tie[1]] == tie[5][tie[1] + 8] == tie[2]
    counters = {exp.stem: model.read_expected(exp)["counters"] for exp in CASES.glob("*.exp")}
    assert counters["timeout"].timeouts == 1 and counters["timeout"].results == 2
    assert counters["drop"].drops == 1 and counters["drop"].packets == 3
    assert counters["marker_errors"].marker_errors == 3
    assert counters["occurrence_counts"].timeouts == 1 and counters["occurrence_counts"].marker_errors == 2
    for distance in (1, 15, 16, 17, 63, 64, 127):
        assert occurrences[f"r1_distance_{distance}"] == [(0, 1, 0)]
    assert occurrences["gb_only"] == [(0, 0, 2)]
    assert occurrences["constant_positive"] == [(0, 4, 4)]
    assert occurrences["saturate_shift_10"] == [(0, 255, 2)]
    assert occurrences["timeout"] == [(0, 1, 1), (1, 1, 1)]
    assert occurrences["marker_errors"] == [(0, 2, 1)]
    assert occurrences["drop"] == [(0, 1, 1), (1, 0, 1)]
    assert occurrences["occurrence_counts"] == [(0, 0, 1), (1, 2, 1)]
