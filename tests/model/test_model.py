"""Reference model tests"""

import filecmp
import math
import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import pnc_model as pm  # noqa: E402
from pnc_model import (  # noqa: E402
    PhaseHistory, cordic_angle, filter_re, normalize, pack_entry, ptrs_product, quantize, rnd,
    sat, sincos, slope_from, taps,
)

PERIOD = 9487
ANGLE_TOLERANCE = 5
SINCOS_TOLERANCE = 3


# Rounding and saturation

def test_rnd_rounds_half_up():
    assert rnd(-1, 1) == 0
    assert rnd(1, 1) == 1
    assert rnd(-3, 1) == -1
    assert rnd(3, 1) == 2
    assert rnd(-2, 2) == 0
    assert rnd(-3, 2) == -1
    assert rnd(-6, 2) == -1
    assert rnd(-8, 4) == 0
    assert rnd(-9, 4) == -1
    assert rnd(5, 0) == 5
    assert rnd(-5, 0) == -5


def test_sat_clamps_to_width():
    assert sat(2047, 12) == 2047
    assert sat(2048, 12) == 2047
    assert sat(-2048, 12) == -2048
    assert sat(-2049, 12) == -2048
    assert sat(200, 8) == 127
    assert sat(-129, 8) == -128
    assert sat(-8193, 14) == -8192
    assert sat(8192, 14) == 8191


# PT-RS product

def test_ptrs_product_conjugates_expected_value():
    # (3 + 5j) times the conjugate of (1+j), (-1+j), (1-j) and (-1-j)
    assert ptrs_product(3, 5, 0) == (8, 2)
    assert ptrs_product(3, 5, 1) == (2, -8)
    assert ptrs_product(3, 5, 2) == (-2, 8)
    assert ptrs_product(3, 5, 3) == (-8, -2)
    assert ptrs_product(-2048, -2048, 3) == (4096, 0)
    assert ptrs_product(2047, -2048, 1) == (-4095, 1)


# Normalization

def test_normalize_small_and_extreme_values():
    assert normalize(0, 1) == (0, 16384)
    assert normalize(1, -1) == (16384, -16384)
    assert normalize(-1, -1) == (-32768, -32768)
    assert normalize(-2 ** 23, 0) == (-32768, 0)
    assert normalize(2 ** 23 - 1, 0) == (32767, 0)
    assert normalize(3, 0) == (24576, 0)
    assert normalize(-3, 0) == (-24576, 0)
    assert normalize(4, 0) == (16384, 0)
    assert normalize(-4, 0) == (-32768, 0)


def test_normalize_floors_dropped_bits():
    assert normalize(-(2 ** 23) + 1, 255) == (-32768, 0)
    assert normalize(2 ** 22, -257) == (16384, -2)


# Vectoring CORDIC

def vectoring_reference(x16, y16):
    direction_table = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)
    flip = -1 if x16 < 0 else 1
    x, y, z = flip * x16, flip * y16, 32768 if flip < 0 else 0
    for i, step in enumerate(direction_table):
        sign = -1 if y < 0 else 1
        x, y = x + sign * (y >> i), y - sign * (x >> i)
        z += sign * step
    return z % 65536


def ideal_angle(x, y):
    return math.atan2(y, x) / (2 * math.pi) * 65536


def angle_error(measured, ideal):
    return (measured - ideal + 32768) % 65536 - 32768


AXES_AND_DIAGONALS = [
    ((16384, 0), 0),
    ((0, 16384), 16384),
    ((-32768, 0), 32768),
    ((0, -32768), 49152),
    ((16384, 16384), 8192),
    ((-16384, 16384), 24576),
    ((-32768, -32768), 40958),
    ((16384, -16384), 57344),
]


@pytest.mark.parametrize("vector, expected", AXES_AND_DIAGONALS)
def test_cordic_angle_at_axes_and_diagonals(vector, expected):
    theta = cordic_angle(*vector)
    assert theta == expected
    assert theta == vectoring_reference(*vector)
    assert abs(angle_error(theta, ideal_angle(*vector))) <= ANGLE_TOLERANCE


def test_cordic_angle_diagonal_trace():
    # Traced by hand: z runs 8192, 13028, 10473, 9176, 8525, 8199, 8036, 8117, 8158, 8178,
    # 8188, 8193, 8190, 8191, 8192, 8192.
    assert cordic_angle(16384, 16384) == 8192
    assert cordic_angle(-16384, -16384) == 40960


def test_cordic_angle_follows_algorithm_everywhere():
    rng = random.Random(7)
    for _ in range(3000):
        sum_i = rng.randrange(-2 ** 23, 2 ** 23) >> rng.randrange(23)
        sum_q = rng.randrange(-2 ** 23, 2 ** 23) >> rng.randrange(23)
        if (sum_i, sum_q) == (0, 0):
            continue
        x16, y16 = normalize(sum_i, sum_q)
        theta = cordic_angle(x16, y16)
        assert theta == vectoring_reference(x16, y16)
        assert theta % 2 == 0
        assert abs(angle_error(theta, ideal_angle(sum_i, sum_q))) <= ANGLE_TOLERANCE


# Rotation CORDIC

@pytest.mark.parametrize("phase, expected", [
    (0, (4096, 0)),
    (8192, (2896, 2896)),
    (16383, (0, 4096)),
    (16384, (0, 4096)),
    (24576, (-2896, 2896)),
    (32767, (-4096, 0)),
    (32768, (-4096, 0)),
    (49151, (0, -4096)),
    (49152, (0, -4096)),
    (65535, (4096, 0)),
    (4096, (3784, 1568)),
])
def test_sincos_quarter_turns_and_folds(phase, expected):
    assert sincos(phase) == expected


def test_sincos_within_tolerance_over_the_circle():
    for phase in range(0, 65536, 37):
        c, s = sincos(phase)
        angle = 2 * math.pi * phase / 65536
        assert abs(c - 4096 * math.cos(angle)) <= SINCOS_TOLERANCE
        assert abs(s - 4096 * math.sin(angle)) <= SINCOS_TOLERANCE


# Slope

@pytest.mark.parametrize("delta, distance, expected", [
    (100, 1, 100),
    (-32768, 1, -32768),
    (32767, 1, 32767),
    (40000, 1, -25536),
    (-32768, 2, -16384),
    (-3, 2, -1),
    (3, 2, 2),
    (-1, 2, 0),
    (-32768, 3, -10923),
    (32767, 3, 10923),
    (3, 3, 1),
    (-1, 3, 0),
    (-2, 3, -1),
    (-32768, 4, -8192),
    (-2, 4, 0),
    (2, 4, 1),
    (-6, 4, -1),
    (-14, 4, -3),
])
def test_slope_from_distance(delta, distance, expected):
    assert slope_from(delta, distance) == expected


# Quantizer

@pytest.mark.parametrize("slope, shift, expected", [
    (127, 0, 127),
    (128, 0, 127),
    (-128, 0, -128),
    (-129, 0, -128),
    (-1, 1, 0),
    (-2, 1, -1),
    (255, 1, 127),
    (-257, 1, -128),
    (-258, 1, -128),
    (-4, 3, 0),
    (-5, 3, -1),
    (3, 3, 0),
    (4, 3, 1),
    (1019, 3, 127),
    (1020, 3, 127),
    (-1028, 3, -128),
    (-1029, 3, -128),
    (-8, 4, 0),
    (-9, 4, -1),
    (7, 4, 0),
    (8, 4, 1),
    (2031, 4, 127),
    (2032, 4, 127),
    (-2056, 4, -128),
    (-2057, 4, -128),
    (16383, 15, 0),
    (16384, 15, 1),
    (-16384, 15, 0),
    (-16385, 15, -1),
    (-32768, 15, -1),
])
def test_quantize_edges_and_saturation(slope, shift, expected):
    assert quantize(slope, shift) == expected


# Taps and filter

def test_taps_order_for_each_filter_length():
    entry = pack_entry([(100, -1), (200, -2), (300, -3), (400, -4), (500, -5)])
    assert taps(0, entry, 3) == [(800, -8), (1200, -12), (1600, -16)]
    assert taps(0, entry, 4) == [(400, -4), (800, -8), (1200, -12), (1600, -16)]
    assert taps(0, entry, 5) == [(400, -4), (800, -8), (1200, -12), (1600, -16), (2000, -20)]


def test_taps_derotate_round_and_saturate():
    unit = pack_entry([(0, 0), (0, 0), (1024, 0), (0, 0), (0, 0)])
    assert taps(0, unit, 3)[1] == (4096, 0)
    assert taps(16384, unit, 3)[1] == (0, -4096)
    assert taps(32768, unit, 3)[1] == (-4096, 0)

    small = pack_entry([(0, 0), (0, 0), (1, 0), (0, 0), (0, 0)])
    assert taps(8192, small, 3)[1] == (3, -3)

    extreme = pack_entry([(0, 0), (-2048, -2048), (2047, 2047), (2047, -2048), (0, 0)])
    assert taps(8192, extreme, 3) == [(-8192, 0), (8191, 0), (-3, -8192)]
    assert taps(0, extreme, 3) == [(-8192, -8192), (8188, 8188), (8188, -8192)]


def test_filter_re_product_rounding_and_saturation():
    window = [(5, 6), (100, -200), (7, 8)]
    assert filter_re([(0, 0), (4096, 0), (0, 0)], window) == (100, -200)
    assert filter_re([(0, 0), (0, 4096), (0, 0)], window) == (200, 100)
    assert filter_re([(4096, 0), (0, 0), (0, 4096)], window) == (-3, 13)
    assert filter_re([(2048, 0)], [(1, -1)]) == (1, 0)
    assert filter_re([(2048, 0)], [(-3, 3)]) == (-1, 2)
    assert filter_re([(8191, 0)] * 3, [(2047, -2048)] * 3) == (2047, -2048)


# Output order

@pytest.mark.parametrize("num_taps, first, middle, last", [
    (3, (0, 3), (4, 8), (789, 791)),
    (4, (0, 3), (4, 8), (789, 791)),
    (5, (0, 2), (3, 7), (788, 791)),
])
def test_group_bounds(num_taps, first, middle, last):
    bounds = pm.groups(num_taps)
    assert len(bounds) == 159
    assert bounds[0] == first and bounds[1] == middle and bounds[-1] == last
    lengths = [high - low + 1 for low, high in bounds]
    assert lengths[1:-1] == [5] * 157
    assert sum(lengths) == 792


@pytest.mark.parametrize("num_taps", [3, 4, 5])
def test_output_order_covers_every_beat(num_taps):
    order = pm.output_order(num_taps)
    assert len(order) == 3168
    assert sorted(order) == sorted((k, pair) for k in range(792) for pair in range(4))
    head = 4 if num_taps < 5 else 3
    assert order[:head + 1] == [(k, 0) for k in range(head)] + [(0, 1)]
    assert order[-1] == (791, 3)


# Phase history

def test_history_slot_boundary_breaks_track():
    history = PhaseHistory()
    assert history.update(11, 0, 1000) == (1000, 0)
    assert history.update(12, PERIOD, 1300) == (1300, 300)
    assert history.update(0, 2 * PERIOD, 2000) == (2000, 0)
    assert history.update(1, 3 * PERIOD, 2250) == (2250, 250)


def test_history_same_index_is_not_current():
    history = PhaseHistory()
    history.update(5, 0, 1000)
    assert history.update(5, PERIOD, 1500) == (1500, 0)


def test_history_gap_at_and_beyond_limit():
    history = PhaseHistory()
    history.update(2, 0, 1000)
    assert history.update(3, 42700, 1100) == (1100, 100)
    assert history.update(4, 42700 + 42701, 1200) == (1200, 0)
    assert history.update(5, 2 * 42700 + 42701, 1300) == (1300, 100)


def test_history_gap_counter_stops_at_65535():
    history = PhaseHistory()
    history.update(0, 0, 0)
    assert history.update(1, 200000, 500, gap_limit=65535) == (500, 500)
    assert history.update(2, 400000, 700, gap_limit=65534) == (700, 0)


@pytest.mark.parametrize("distance, slope", [(1, 1200), (2, 600), (3, 400), (4, 300)])
def test_history_distances_at_symbol_spacing(distance, slope):
    history = PhaseHistory()
    history.update(0, 0, 60000)
    assert history.update(distance, distance * PERIOD, (60000 + 1200) % 65536) == (
        (60000 + 1200) % 65536, slope)


def test_history_distance_five_breaks_track():
    history = PhaseHistory()
    history.update(0, 0, 0)
    assert history.update(5, 5 * PERIOD, 1500) == (1500, 0)


def test_history_distance_beyond_four_inside_limit():
    history = PhaseHistory()
    history.update(0, 0, 100)
    history.update(1, 3168, 400)
    assert history.update(7, 7 * 3168, None) == ((400 + 6 * 300) % 65536, 300)
    assert history.update(8, 8 * 3168, 2000) == (2000, 0)


def test_history_density_two():
    history = PhaseHistory()
    assert history.update(0, 0, 1000) == (1000, 0)
    assert history.update(1, PERIOD, None) == (1000, 0)
    assert history.update(2, 2 * PERIOD, 1400) == (1400, 200)
    assert history.update(3, 3 * PERIOD, None) == (1600, 200)
    assert history.update(4, 4 * PERIOD, 1900) == (1900, 250)


def test_history_density_four():
    history = PhaseHistory()
    history.update(0, 0, 65000)
    assert history.update(4, 4 * PERIOD, 3000) == (3000, 884)
    assert history.update(5, 5 * PERIOD, None) == (3884, 884)
    assert history.update(7, 7 * PERIOD, None) == (5652, 884)
    assert history.update(8, 8 * PERIOD, 6000) == (6000, 750)


def test_history_carry_wraps():
    history = PhaseHistory()
    history.update(0, 0, 64000)
    history.update(1, PERIOD, 65000)
    assert history.update(2, 2 * PERIOD, None) == (464, 1000)


def test_history_without_ptrs_after_slot_boundary():
    history = PhaseHistory()
    history.update(11, 0, 5000)
    history.update(12, PERIOD, 5600)
    assert history.update(0, 2 * PERIOD, None) == (0, 0)
    assert not history.valid
    assert history.update(1, 3 * PERIOD, None) == (0, 0)
    assert history.update(2, 4 * PERIOD, 7000) == (7000, 0)


def test_history_without_ptrs_after_gap():
    history = PhaseHistory()
    history.update(0, 0, 5000)
    history.update(1, PERIOD, 5600)
    assert history.update(6, 6 * PERIOD, None) == (0, 0)
    assert history.update(7, 7 * PERIOD, None) == (0, 0)


# Block model

def zero_table():
    return [pack_entry([(0, 0), (0, 0), (1024, 0), (0, 0), (0, 0)])] * 256


def plain_res(seed):
    rng = random.Random(seed)
    return [[(rng.randrange(-1000, 1000), rng.randrange(-1000, 1000)) for _ in range(792)]
            for _ in range(8)]


def symbol(index, seed=0, marks=None):
    marks = marks or [[None] * 792 for _ in range(8)]
    return gen_cases.symbol_beats(index, plain_res(seed), marks)


def flush():
    return [pm.Beat(0, 0, 0, 1)]


def run(beats, **config):
    return pm.Model(zero_table(), **config).run(beats)


def counts(result):
    return result.drop_flags, result.drop_count, result.symbol_count


def test_model_identity_passes_res_through():
    res = plain_res(1)
    result = run(flush() + gen_cases.symbol_beats(3, res, [[None] * 792 for _ in range(8)]))
    assert counts(result) == (0, 0, 1)
    assert len(result.outputs) == 3168
    for output in result.outputs:
        k = output.tuser & 0x3FF
        pair = output.tuser >> 10 & 3
        assert output.tuser >> 12 & 15 == 3
        assert pm.unpack_re(output.tdata) == res[2 * pair][k]
        assert pm.unpack_re(output.tdata >> 24) == res[2 * pair + 1][k]
    assert [output.tuser >> 16 for output in result.outputs].count(1) == 1
    assert result.outputs[0].tuser >> 16 == 1
    assert [output.tlast for output in result.outputs].index(1) == 3167


@pytest.mark.parametrize("num_taps, lengths", [(3, (4, 5, 3)), (4, (4, 5, 3)), (5, (3, 5, 4))])
def test_model_output_group_lengths(num_taps, lengths):
    result = run(flush() + symbol(0), num_taps=num_taps)
    subcarriers = [output.tuser & 0x3FF for output in result.outputs]
    pairs = [output.tuser >> 10 & 3 for output in result.outputs]
    first, middle, last = lengths
    assert pairs[:first + 1] == [0] * first + [1]
    assert subcarriers[4 * first:4 * first + middle + 1] == list(range(first, first + middle)) + [first]
    assert subcarriers[-last:] == list(range(792 - last, 792)) and pairs[-last:] == [3] * last


def test_model_zero_ptrs_sum_counts_as_no_ptrs():
    marks = [[None] * 792 for _ in range(8)]
    res = plain_res(2)
    res[3][24] = (300, -500)
    res[3][48] = (-300, 500)
    marks[3][24] = marks[3][48] = 2
    beats = flush() + gen_cases.symbol_beats(0, res, marks)
    estimate = run(beats).symbols[0].users[3]
    assert (estimate.tones, estimate.sum_i, estimate.sum_q) == (2, 0, 0)
    assert (estimate.theta, estimate.phase, estimate.slope) == (None, 0, 0)


def test_model_discards_first_symbol_after_reset():
    result = run(symbol(0) + symbol(1))
    assert counts(result) == (0, 0, 1)
    assert [record.index for record in result.symbols] == [1]


def test_model_early_tlast():
    early = symbol(1)[:100]
    early[-1] = early[-1]._replace(tlast=1)
    result = run(flush() + symbol(0) + early + symbol(2))
    assert counts(result) == (pm.DROP_EARLY_TLAST, 1, 2)
    assert [record.index for record in result.symbols] == [0, 2]


def test_model_no_tlast_then_discard():
    missing = symbol(1)
    missing[-1] = missing[-1]._replace(tlast=0)
    result = run(flush() + missing + symbol(2) + symbol(3))
    assert counts(result) == (pm.DROP_NO_TLAST, 1, 1)
    assert [record.index for record in result.symbols] == [3]


def test_model_index_change_then_discard():
    changed = symbol(2)[:100] + symbol(3)
    result = run(flush() + changed + symbol(4))
    assert counts(result) == (pm.DROP_INDEX_CHANGE, 1, 1)
    assert [record.index for record in result.symbols] == [4]


def test_model_index_change_on_tlast_beat():
    changed = symbol(2)[:100] + symbol(3)[-1:]
    result = run(flush() + changed + symbol(4))
    assert counts(result) == (pm.DROP_INDEX_CHANGE, 1, 1)
    assert [record.index for record in result.symbols] == [4]


@pytest.mark.parametrize("position, mask, value", [
    (10, 7, 3),
    (11, 7 << 10, 0),
    (12, 15 << 13, 5 << 13),
])
def test_model_inconsistent_tags(position, mask, value):
    wrong = symbol(4)
    wrong[position] = wrong[position]._replace(tuser=wrong[position].tuser & ~mask | value)
    result = run(flush() + wrong + symbol(5))
    assert counts(result) == (pm.DROP_TAGS, 1, 1)
    assert [record.index for record in result.symbols] == [5]


def test_model_index_above_13():
    result = run(flush() + symbol(14) + symbol(0))
    assert counts(result) == (pm.DROP_TAGS, 1, 1)


def test_model_drop_count_stops():
    beats = flush() + [symbol(0)[0]._replace(tlast=1)] * 65540
    assert counts(run(beats)) == (pm.DROP_EARLY_TLAST, 65535, 0)


def test_model_config_from_next_symbol():
    beats = flush() + symbol(0) + symbol(1) + symbol(2)
    model = pm.Model(zero_table(), slope_shift=4, gap_limit=42700)
    result = model.run(beats, config_changes={1 + 3168 + 5: (7, 1000)})
    shifts = [(record.slope_shift, record.gap_limit) for record in result.symbols]
    assert shifts == [(4, 42700), (4, 42700), (7, 1000)]


def test_model_gap_uses_tlast_cycles():
    marks = [[None] * 792 for _ in range(8)]
    marks[0][0] = 0
    first = gen_cases.symbol_beats(0, plain_res(3), marks)
    second = gen_cases.symbol_beats(1, plain_res(4), marks)
    inside = run(flush() + first + gen_cases.with_idle(second, 1000), gap_limit=4168)
    beyond = run(flush() + first + gen_cases.with_idle(second, 1001), gap_limit=4168)
    assert inside.symbols[1].cycle - inside.symbols[0].cycle == 4168
    assert inside.symbols[1].users[0].slope != 0
    assert beyond.symbols[1].users[0].slope == 0


# Case files

def test_case_files_match_generator(tmp_path):
    gen_cases.main(["--out", str(tmp_path)])
    committed = ROOT / "tests" / "cases"
    names = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*") if path.is_file())
    # Other checks keep their own cases beside the generator's
    generated = {name.parts[0] for name in names}
    on_disk = sorted(path.relative_to(committed) for path in committed.rglob("*")
                     if path.is_file() and path.relative_to(committed).parts[0] in generated)
    assert names == on_disk
    for name in names:
        assert filecmp.cmp(tmp_path / name, committed / name, shallow=False), name


def test_case_file_fields():
    folder = ROOT / "tests" / "cases" / "workload"
    beats = (folder / "beats.hex").read_text().split()
    expect = (folder / "expect.hex").read_text().split()
    counts_lines = [int(line, 16) for line in (folder / "counts.hex").read_text().split()]
    assert counts_lines == [len(beats), len(expect), 0, 0, 6]
    assert all(len(line) == 24 for line in beats) and all(len(line) == 20 for line in expect)
    assert int(beats[0], 16) == 1 << 68

    second = int(beats[2], 16)
    assert second >> 48 & 7 == 2 and second >> 58 & 7 == 3 and second >> 80 == 0
    assert int(beats[3168], 16) >> 68 & 1 == 1

    first = int(expect[0], 16)
    last = int(expect[3167], 16)
    assert first >> 64 == 1 and first >> 48 & 0xFFFF == 0
    assert last >> 65 == 1 and last >> 48 & 0xFFF == 791 | 3 << 10
    assert len((folder / "table.hex").read_text().split()) == 256
