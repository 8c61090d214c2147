#!/usr/bin/env python3
"""Sawatch-PNC test case generator"""

import argparse
import random
import sys
import textwrap
from pathlib import Path

import pnc_model as pm

ROOT = Path(__file__).resolve().parents[1]
CASES_DIR = ROOT / "tests" / "cases"

SYMBOL_PERIOD = 9487
PTRS_SPACING = 24
QPSK_LEVEL = 700
QAM16_STEP = 300
NOISE = 12
RE_LIMIT = 1500


# Table contents

def smooth_coefficients(address):
    q = pm.signed(address, 8)
    center = (1024 - rnd_div(q * q, 2048), 0)
    first = (0, rnd_div(q, 4))
    second = (0, rnd_div(q, 8))
    return [(0, -second[1]), (0, -first[1]), center, first, second]


def rnd_div(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


def smooth_table():
    return [pm.pack_entry(smooth_coefficients(address)) for address in range(256)]


def edge_table():
    table = smooth_table()

    # Entry 0 saturates the taps at phases near 45 degrees
    table[0] = pm.pack_entry([(2047, -2048), (-2048, -2048), (2047, 2047),
                              (-2048, -2048), (2047, -2048)])

    # Entries 127 and 128 at the quantizer's saturation values
    table[127] = pm.pack_entry([(-2048, 2047), (2047, 2047), (-2048, 2047),
                                (2047, 2047), (-2048, 2047)])
    table[128] = pm.pack_entry([(-2048, 0), (-2048, 2047), (2047, -2048),
                                (-2048, 2047), (0, -2048)])
    return table


# Resource elements

def qpsk_point(bits):
    return (QPSK_LEVEL * (1 - 2 * (bits & 1)), QPSK_LEVEL * (1 - 2 * (bits >> 1 & 1)))


def data_point(rng, user):
    if user % 2:
        return qpsk_point(rng.randrange(4))
    levels = (-3, -1, 1, 3)
    return (QAM16_STEP * rng.choice(levels), QAM16_STEP * rng.choice(levels))


def rotate(point, phase):
    c, s = pm.sincos(phase)
    return pm.rnd(c * point[0] - s * point[1], 12), pm.rnd(s * point[0] + c * point[1], 12)


def user_symbol(rng, user, cpe, slope, with_ptrs, offset):
    """Return REs and PT-RS marks of one user's symbol, rotated by cpe with ICI from slope."""
    ideal = []
    marks = []
    for k in range(pm.SUBCARRIERS):
        if with_ptrs and k % PTRS_SPACING == offset:
            bits = rng.randrange(4)
            ideal.append(qpsk_point(bits))
            marks.append(bits)
        else:
            ideal.append(data_point(rng, user))
            marks.append(None)

    # Leak the neighbours by the phase slope, then rotate and add noise
    res = []
    for k in range(pm.SUBCARRIERS):
        before = ideal[k - 1] if k > 0 else (0, 0)
        after = ideal[k + 1] if k + 1 < pm.SUBCARRIERS else (0, 0)
        leak_i = -pm.rnd(slope * (before[1] - after[1]), 16)
        leak_q = pm.rnd(slope * (before[0] - after[0]), 16)
        point = rotate((ideal[k][0] + leak_i, ideal[k][1] + leak_q), cpe)
        re_i = point[0] + rng.randrange(-NOISE, NOISE + 1)
        re_q = point[1] + rng.randrange(-NOISE, NOISE + 1)
        assert abs(re_i) < RE_LIMIT and abs(re_q) < RE_LIMIT
        res.append((re_i, re_q))
    return res, marks


def ptrs_offset(user):
    return (3 * user) % PTRS_SPACING


class Drift:
    """Common phase error per user, a random walk around a fixed rate."""

    def __init__(self, rng, rate_low=300, rate_high=1500):
        self.rng = rng
        self.phase = [rng.randrange(65536) for _ in range(pm.USERS)]
        self.rate = [rng.choice((-1, 1)) * rng.randrange(rate_low, rate_high)
                     for _ in range(pm.USERS)]
        self.slope = list(self.rate)

    def advance(self, periods):
        for user in range(pm.USERS):
            self.slope[user] = self.rate[user] + self.rng.randrange(-200, 201)
            self.phase[user] = (self.phase[user] + periods * self.slope[user]) & 0xFFFF


def realistic_symbol(rng, drift, scheduled):
    res = []
    marks = []
    for user in range(pm.USERS):
        user_res, user_marks = user_symbol(rng, user, drift.phase[user], drift.slope[user],
                                           scheduled[user], ptrs_offset(user))
        res.append(user_res)
        marks.append(user_marks)
    return res, marks


# Beats

def symbol_beats(index, res, marks):
    beats = []
    for k in range(pm.SUBCARRIERS):
        for pair in range(4):
            tdata = 0
            tuser = 0
            for slot in range(2):
                user = 2 * pair + slot
                bits = marks[user][k]
                tag = pm.make_tag(user, index, bits is not None, bits or 0)
                tdata |= pm.pack_re(*res[user][k]) << (24 * slot)
                tuser |= tag << (10 * slot)
            beats.append(pm.Beat(0, tdata, tuser, 0))
    beats[-1] = beats[-1]._replace(tlast=1)
    return beats


def flush_beat():
    return pm.Beat(0, 0, 0, 1)


def with_idle(beats, idle):
    return [beats[0]._replace(idle=idle)] + beats[1:]


def retag(beat, index):
    tuser = beat.tuser & ~(0xF << 3 | 0xF << 13) | index << 3 | index << 13
    return beat._replace(tuser=tuser)


# Workload

def workload_case():
    rng = random.Random(1101)
    drift = Drift(rng)
    beats = [flush_beat()]
    for index in range(6):
        if index:
            drift.advance(1)
        res, marks = realistic_symbol(rng, drift, [True] * pm.USERS)
        beats += symbol_beats(index, res, marks)

    notes = ("Six symbols (indices 0 to 5) back to back at full rate, every user with PT-RS on "
             "every 24th subcarrier, CPE drifting per symbol and user, smooth table.")
    return dict(beats=beats, table=smooth_table(), config=(4, 42700), notes=notes)


def check_workload(case, result):
    assert result.symbol_count == 6 and result.drop_count == 0
    assert all(estimate.slope for record in result.symbols[1:] for estimate in record.users)


# Framing

def framing_case():
    rng = random.Random(2202)
    drift = Drift(rng)
    beats = [flush_beat()]

    def next_symbol(index):
        drift.advance(1)
        res, marks = realistic_symbol(rng, drift, [True] * pm.USERS)
        symbol = symbol_beats(index, res, marks)
        for position in range(1, len(symbol)):
            if rng.randrange(400) == 0:
                symbol[position] = symbol[position]._replace(idle=rng.randrange(1, 4))
        return with_idle(symbol, rng.randrange(0, 8))

    # Good symbol 0
    beats += next_symbol(0)

    # Early tlast on beat 2,000
    symbol = next_symbol(1)[:2000]
    symbol[-1] = symbol[-1]._replace(tlast=1)
    beats += symbol

    # Good symbol 2
    beats += next_symbol(2)

    # No tlast on beat 3,168, then 100 more beats up to a tlast
    symbol = next_symbol(3)
    symbol[-1] = symbol[-1]._replace(tlast=0)
    tail = next_symbol(3)[:100]
    tail[0] = tail[0]._replace(idle=0)
    tail[-1] = tail[-1]._replace(tlast=1)
    beats += symbol + tail

    # Good symbol 4
    beats += next_symbol(4)

    # Wrong user in slot 1 of beat 1,234
    symbol = next_symbol(5)
    symbol[1234] = symbol[1234]._replace(tuser=symbol[1234].tuser & ~(7 << 10) | 7 << 10)
    beats += symbol

    # Index 6 changing to 7 at beat 1,500
    symbol = next_symbol(6)
    symbol = symbol[:1500] + [retag(beat, 7) for beat in symbol[1500:]]
    beats += symbol

    # Good symbol 8
    beats += next_symbol(8)

    notes = ("Eight symbols with small gaps: good symbols 0, 2, 4 and 8, and four dropped "
             "symbols, one for each cause (early tlast on beat 2,000 of symbol 1, no tlast on "
             "beat 3,168 of symbol 3 followed by 100 discarded beats, a wrong user tag on "
             "beat 1,234 of symbol 5, and symbol 6 changing to index 7 at beat 1,500, "
             "discarded through its tlast).")
    return dict(beats=beats, table=smooth_table(), config=(4, 42700), notes=notes)


def check_framing(case, result):
    assert (result.drop_flags, result.drop_count, result.symbol_count) == (0xF, 4, 4)
    assert [record.index for record in result.symbols] == [0, 2, 4, 8]
    last = result.symbols[-1]
    assert all(estimate.slope for estimate in last.users)


# Density

DENSITY_PLAN = ((8, 1), (9, 1), (10, 1), (11, 1), (12, 1), (0, 1), (1, 1), (6, 5), (7, 1), (8, 1))


def density_scheduled(user, index):
    if user < 2:
        return True
    if user < 4:
        return index % 2 == user % 2
    if user < 6:
        return index % 4 == 2 * (user % 2)
    return False


def density_case():
    rng = random.Random(3303)
    drift = Drift(rng)
    beats = [flush_beat()]
    for position, (index, periods) in enumerate(DENSITY_PLAN):
        drift.advance(periods)
        scheduled = [density_scheduled(user, index) for user in range(pm.USERS)]
        res, marks = realistic_symbol(rng, drift, scheduled)
        idle = 100 if position == 0 else periods * SYMBOL_PERIOD - pm.BEATS_PER_SYMBOL
        beats += with_idle(symbol_beats(index, res, marks), idle)

    notes = ("Ten symbols spaced 9,487 cycles apart: indices 8 to 12, a slot boundary to "
             "indices 0 and 1, a gap of five symbol periods (47,435 cycles, beyond the "
             "42,700-cycle limit) to indices 6 to 8. Users 0 and 1 have PT-RS on every "
             "symbol, user 2 on even and user 3 on odd indices, user 4 on indices 0 modulo 4, "
             "user 5 on indices 2 modulo 4, users 6 and 7 never.")
    return dict(beats=beats, table=smooth_table(), config=(4, 42700), notes=notes)


def check_density(case, result):
    assert result.symbol_count == len(DENSITY_PLAN) and result.drop_count == 0
    gap_limit = case["config"][1]

    # Gaps well clear of the limit
    for user in range(pm.USERS):
        last_cycle = None
        for record in result.symbols:
            if last_cycle is not None:
                assert abs(record.cycle - last_cycle - gap_limit) >= 1000
            if record.users[user].theta is not None:
                last_cycle = record.cycle

    def estimate(position, user):
        return result.symbols[position].users[user]

    # Density 4 gives a slope over four symbols
    assert estimate(4, 4).theta is not None and estimate(4, 4).slope != 0

    # Density 2 carries the phase forward
    assert estimate(3, 2).theta is None and estimate(3, 2).slope == estimate(2, 2).slope != 0

    # Slot boundary breaks every track
    assert all(estimate(5, user).slope == 0 for user in range(6))
    assert (estimate(5, 3).phase, estimate(5, 5).phase) == (0, 0)

    # Gap beyond the limit breaks every track
    assert all(estimate(7, user).slope == 0 for user in range(6))
    assert estimate(7, 4).theta is None and estimate(7, 4).phase == 0
    assert estimate(8, 4).phase == 0 and estimate(8, 0).slope != 0


# Edges

EDGE_SHIFT = 3
EDGE_INDICES = (0, 1, 3, 5)

# Idle cycles before each symbol; index 1 stops the input while index 0 is estimated
EDGE_PAUSES = (0, 3, 0, 0)

# Per user and symbol: the target angle, "zero" for a zero PT-RS sum, "full" for PT-RS on
# every RE at the largest product, "imaginary" for a sum of (0, 3,000), None without PT-RS.
# The measured angle is always even, so odd slopes come from a distance of 2 or 4.
EDGE_ANGLES = (
    (1000, 1004, 1010, 1000),
    (30000, 29996, 32034, 34074),
    (20000, 19988, "zero", 19974),
    (16184, None, None, "imaginary"),
    (8192, 8192, 8192, 8192),
    ("full", 57344, 57344, 57344),
    (100, 32868, 98, 63576),
    (45000, 45300, None, None),
)

# Expected table address of each user and symbol, with a slope shift of 3
EDGE_ADDRESSES = (
    (0, 1, 0, 255),
    (0, 0, 127, 127),
    (0, 255, 255, 0),
    (0, 0, 0, 0),
    (0, 0, 0, 0),
    (0, 128, 0, 0),
    (0, 128, 127, 128),
    (0, 38, 38, 38),
)

# Tone count where a user and symbol need a given one: the sum rides on some tones and the
# others cancel in pairs.
EDGE_TONES = {(3, 0): 512}

# Angle measured for a sum on the positive imaginary axis
IMAGINARY_SUM = (0, 3000)
IMAGINARY_ANGLE = 16384

# Expected slope of each user and symbol
EDGE_SLOPES = (
    (0, 4, 3, -5),
    (0, -4, 1019, 1020),
    (0, -12, -12, -3),
    (0, 0, 0, 0),
    (0, 0, 0, 0),
    (0, None, 0, 0),
    (0, -32768, 16383, -1029),
    (0, 300, 300, 300),
)


def sum_for_angle(theta, radius=3000):
    """Find a PT-RS sum of equal-parity components whose measured angle is exactly theta."""
    c, s = pm.sincos(theta)
    for scale in range(radius, radius + 4000, 7):
        base_i = pm.rnd(scale * c, 12)
        base_q = pm.rnd(scale * s, 12)
        for delta_i in range(-3, 4):
            for delta_q in range(-3, 4):
                sum_i = base_i + delta_i
                sum_q = base_q + delta_q
                if (sum_i - sum_q) % 2:
                    continue
                if pm.cordic_angle(*pm.normalize(sum_i, sum_q)) == theta:
                    return sum_i, sum_q
    raise ValueError(f"no PT-RS sum found for angle {theta}")


def tone_for_product(product, bits):
    sign_i = 1 - 2 * (bits & 1)
    sign_q = 1 - 2 * (bits >> 1 & 1)
    re_i = (product[0] * sign_i - product[1] * sign_q) // 2
    re_q = (product[0] * sign_q + product[1] * sign_i) // 2
    assert pm.ptrs_product(re_i, re_q, bits) == product
    return re_i, re_q


def split_sum(total, parts):
    """Split a sum of equal-parity components into even parts and one remainder."""
    head = [(2 * (total[0] // (2 * parts)), 2 * (total[1] // (2 * parts)))] * (parts - 1)
    tail = (total[0] - sum(p[0] for p in head), total[1] - sum(p[1] for p in head))
    return head + [tail]


def edge_user_symbol(rng, user, target, extremes, tones=None):
    if extremes:
        res = [(rng.choice((2047, -2048)), rng.choice((2047, -2048))) for _ in range(pm.SUBCARRIERS)]
    else:
        res = [rotate(data_point(rng, user), rng.randrange(65536)) for _ in range(pm.SUBCARRIERS)]
    marks = [None] * pm.SUBCARRIERS

    if target == "full":
        return [(-2048, -2048)] * pm.SUBCARRIERS, [3] * pm.SUBCARRIERS

    if target == "zero":
        bits = rng.randrange(4)
        re = rotate(qpsk_point(bits), rng.randrange(65536))
        for k, point in ((5, re), (605, (-re[0], -re[1]))):
            res[k] = point
            marks[k] = bits
        return res, marks

    if target is not None:
        total = IMAGINARY_SUM if target == "imaginary" else sum_for_angle(target)
        parts = max(abs(total[0]), abs(total[1])) // 1500 + 2
        if tones is not None and (tones - parts) % 2:
            parts += 1
        # Put the tones on odd subcarriers, where the other cases give even users none
        for number, product in enumerate(split_sum(total, parts)):
            k = (ptrs_offset(user) | 1) + PTRS_SPACING * 5 * number
            bits = rng.randrange(4)
            res[k] = tone_for_product(product, bits)
            marks[k] = bits

        # Pad to the tone count with pairs of opposite products
        if tones is not None:
            free = [k for k in range(pm.SUBCARRIERS) if marks[k] is None]
            places = sorted(rng.sample(free, tones - parts))
            for first, second in zip(places[0::2], places[1::2]):
                value = 2 * rng.randrange(-600, 601)
                product = (value, value + 2 * rng.randrange(-300, 301))
                for k, sign in ((first, 1), (second, -1)):
                    bits = rng.randrange(4)
                    res[k] = tone_for_product((sign * product[0], sign * product[1]), bits)
                    marks[k] = bits
    return res, marks


def edges_case():
    rng = random.Random(4404)
    beats = [flush_beat()]
    for position, index in enumerate(EDGE_INDICES):
        res = []
        marks = []
        for user in range(pm.USERS):
            target = EDGE_ANGLES[user][position]
            user_res, user_marks = edge_user_symbol(rng, user, target, user in (4, 5),
                                                    EDGE_TONES.get((user, position)))
            res.append(user_res)
            marks.append(user_marks)
        beats += with_idle(symbol_beats(index, res, marks), EDGE_PAUSES[position])

    notes = ("Four symbols (indices 0, 1, 3 and 5) at full rate with a slope shift of 3, "
             "except for three idle cycles before index 1. "
             "Users 0, 1 and 6 step their angle so that the slopes sit on the quantizer's "
             "rounding edges (4, 3, -4, -5, 1,019) and beyond its range (1,020, -1,029, "
             "16,383, -32,768). User 2 has a zero PT-RS sum on index 3 and a distance of 4 "
             "after it. User 3 has 512 PT-RS tones on index 0, carries its phase through "
             "indices 1 and 3, and has a sum of (0, 3,000) at a distance of 5 on index 5, "
             "which gives slope zero. Users 4 and 5 carry REs at +2,047 and -2,048 and use "
             "table entries at the 12-bit extremes, so that taps and outputs saturate. User 5 "
             "has PT-RS on every RE of index 0, the largest possible sum. User 7 has no PT-RS "
             "after index 1 and carries its phase forward. The tones that carry each sum lie "
             "on odd subcarriers.")
    return dict(beats=beats, table=edge_table(), config=(EDGE_SHIFT, 42700), notes=notes)


def check_edges(case, result):
    assert result.symbol_count == 4 and result.drop_count == 0
    for user in range(pm.USERS):
        for position, record in enumerate(result.symbols):
            estimate = record.users[user]
            target = EDGE_ANGLES[user][position]
            if isinstance(target, int):
                assert estimate.theta == target, (user, position, estimate.theta, target)
            slope = EDGE_SLOPES[user][position]
            assert slope is None or estimate.slope == slope, (user, position, estimate.slope)
            address = EDGE_ADDRESSES[user][position]
            assert estimate.address == address, (user, position, estimate.address, address)

    full = result.symbols[0].users[5]
    assert (full.tones, full.sum_i, full.sum_q) == (792, 3244032, 0)
    zero = result.symbols[2].users[2]
    assert zero.tones == 2 and (zero.sum_i, zero.sum_q) == (0, 0) and zero.theta is None

    # User 3 with 512 tones, a carried phase and an imaginary sum at distance 5
    track = [record.users[3] for record in result.symbols]
    assert track[0].tones == 512 and track[0].theta == EDGE_ANGLES[3][0]
    assert [estimate.theta for estimate in track[1:3]] == [None, None]
    assert [estimate.phase for estimate in track[1:3]] == [EDGE_ANGLES[3][0]] * 2
    assert (track[3].sum_i, track[3].sum_q) == IMAGINARY_SUM
    assert track[3].theta == track[3].phase == IMAGINARY_ANGLE
    assert EDGE_INDICES[3] - EDGE_INDICES[0] == 5 and track[3].slope == 0

    # Taps and outputs saturate both ways
    tap_values = {value for record in result.symbols for estimate in record.users
                  for tap in estimate.taps for value in tap}
    assert {8191, -8192} <= tap_values
    output_values = set()
    for output in result.outputs:
        for slot in range(2):
            output_values.update(pm.unpack_re(output.tdata >> (24 * slot)))
    assert {2047, -2048} <= output_values


CASES = {
    "workload": (workload_case, check_workload),
    "framing": (framing_case, check_framing),
    "density": (density_case, check_density),
    "edges": (edges_case, check_edges),
}


# Files

def beat_word(beat):
    return beat.tdata | beat.tuser << 48 | beat.tlast << 68 | beat.idle << 80


def output_word(output):
    return output.tdata | output.tuser << 48 | output.tlast << 65


def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def write_case(directory, case, result):
    directory.mkdir(parents=True, exist_ok=True)
    assert all(beat.idle < 1 << 16 for beat in case["beats"])
    write_lines(directory / "beats.hex", map(beat_word, case["beats"]), 24)
    write_lines(directory / "expect.hex", map(output_word, result.outputs), 20)
    write_lines(directory / "table.hex", case["table"], 32)
    write_lines(directory / "config.hex", case["config"], 8)
    counts = (len(case["beats"]), len(result.outputs), result.drop_flags,
              result.drop_count, result.symbol_count)
    write_lines(directory / "counts.hex", counts, 8)
    return counts


def run_case(case, num_taps=3):
    slope_shift, gap_limit = case["config"]
    model = pm.Model(case["table"], slope_shift, gap_limit, num_taps)
    return model.run(case["beats"])


def write_readme(path, summaries):
    def paragraph(text, indent=""):
        return textwrap.fill(text, 90, initial_indent=indent, subsequent_indent=" " * len(indent))

    rows = []
    for name, counts, notes in summaries:
        rows += [f"   * - ``{name}``", f"     - {counts[0]:,}", f"     - {counts[1]:,}",
                 paragraph(notes, "     - ")]
    lines = [
        "Test cases",
        "==========",
        "",
        paragraph("Every file in the folders below is written by ``model/gen_cases.py`` from "
                  "the reference model in ``model/pnc_model.py``, with fixed seeds. Do not edit "
                  "them by hand. To change a case, change the generator and run it again from "
                  "the repository root:"),
        "",
        ".. code-block:: text",
        "",
        "   python3 model/gen_cases.py",
        "",
        paragraph("The model tests check that the committed files equal what the generator "
                  "writes. Each folder holds ``beats.hex``, ``expect.hex``, ``table.hex``, "
                  "``config.hex`` and ``counts.hex`` for ``$readmemh``. Every case starts with "
                  "one flush beat with ``s_axis_tlast``, which the block discards after its "
                  "core reset. The expected output is for ``NUM_TAPS`` = 3."),
        "",
        paragraph("The smooth table holds, at the signed address q, a real center coefficient "
                  "of 1,024 - q²/2,048 and imaginary side coefficients of -q/4 and +q/4 at "
                  "taps -1 and +1 and of -q/8 and +q/8 at taps -2 and +2, rounded. These "
                  "cancel the ICI that the generator adds to the REs for the phase slope. The "
                  "``edges`` case replaces entries 0, 127 and 128 with coefficients at the "
                  "12-bit extremes."),
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Case",
        "     - Beats",
        "     - Outputs",
        "     - Contents",
        *rows,
    ]
    path.write_text("\n".join(lines) + "\n")


def generate(out_dir, names):
    summaries = []
    for name in names:
        build, check = CASES[name]
        case = build()
        result = run_case(case)
        check(case, result)
        counts = write_case(out_dir / name, case, result)
        summaries.append((name, counts, case["notes"]))
        print(f"{name}: {counts[0]} beats, {counts[1]} outputs, drop flags {counts[2]:#x}, "
              f"drops {counts[3]}, symbols {counts[4]}", flush=True)
    if list(names) == list(CASES):
        write_readme(out_dir / "README.rst", summaries)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the test cases of the testbench.")
    parser.add_argument("--out", type=Path, default=CASES_DIR, help="folder for the case folders")
    parser.add_argument("names", nargs="*", help="cases to write, all by default")
    args = parser.parse_args(argv)
    unknown = set(args.names) - set(CASES)
    if unknown:
        parser.error(f"unknown cases: {', '.join(sorted(unknown))}")
    generate(args.out, args.names or list(CASES))
    return 0


if __name__ == "__main__":
    sys.exit(main())
