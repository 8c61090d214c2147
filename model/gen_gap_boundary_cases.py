#!/usr/bin/env python3
"""Sawatch-PNC gap boundary case generator"""

import argparse
import random
import sys
import textwrap
from pathlib import Path

import gen_cases
import gen_gap_cases
import pnc_model as pm

ROOT = Path(__file__).resolve().parents[1]
BOUNDARY_DIR = ROOT / "tests" / "cases" / "gap_boundary_1200"
FABRIC_RESET_DIR = ROOT / "tests" / "cases" / "gap_fabric_reset_1200"

SYMBOL_PERIOD = gen_gap_cases.SYMBOL_PERIOD

# The grade's reset value of GAP_LIMIT, which places the symbols whatever model is under test
GRADE_GAP_LIMIT = 48236

ALL_USERS = frozenset(range(pm.USERS))
NO_USERS = frozenset()
EARLY_USERS = frozenset(range(4))
LATE_USERS = frozenset(range(4, 8))

# Symbols as (index, users with PT-RS, cycles from the last beat of the symbol before)
# Users 0 to 3 have their last PT-RS on index 1, users 4 to 7 on index 2. Index 6 lies exactly the limit
# after index 1, and index 7 one cycle more than the limit after index 2.
BOUNDARY_SCHEDULE = (
    (0, ALL_USERS, None),
    (1, ALL_USERS, SYMBOL_PERIOD),
    (2, LATE_USERS, SYMBOL_PERIOD),
    (6, NO_USERS, GRADE_GAP_LIMIT - SYMBOL_PERIOD),
    (7, NO_USERS, SYMBOL_PERIOD + 1),
)
BOUNDARY_SEED = 6606

# PT-RS on every fourth symbol, with GAP_LIMIT written to revision 2's reset value until a fabric reset in
# index 5 restores the default
FABRIC_RESET_SCHEDULE = (
    (0, ALL_USERS, None),
    (4, ALL_USERS, 4 * SYMBOL_PERIOD),
    (5, NO_USERS, SYMBOL_PERIOD),
    (8, ALL_USERS, 3 * SYMBOL_PERIOD),
    (9, NO_USERS, SYMBOL_PERIOD),
    (12, ALL_USERS, 3 * SYMBOL_PERIOD),
)
FABRIC_RESET_SEED = 7707
WRITTEN_GAP_LIMIT = 42700
RESET_SYMBOL_INDEX = 5
RESET_BEAT_IN_SYMBOL = 1500

MIN_DIFFERENT_RES = gen_gap_cases.MIN_DIFFERENT_RES


def build_beats(schedule, seed):
    """Return the beats and the line of each symbol's first beat."""
    rng = random.Random(seed)
    drift = gen_cases.Drift(rng)
    beats = [gen_cases.flush_beat()]
    first_lines = []
    previous_index = None
    for index, ptrs_users, spacing in schedule:
        if previous_index is not None:
            drift.advance(index - previous_index)
        previous_index = index
        scheduled = [user in ptrs_users for user in range(pm.USERS)]
        res, marks = gen_cases.realistic_symbol(rng, drift, scheduled)
        idle = 100 if spacing is None else spacing - pm.BEATS_PER_SYMBOL
        first_lines.append(len(beats))
        beats += gen_cases.with_idle(gen_cases.symbol_beats(index, res, marks), idle)
    return beats, first_lines


def last_ptrs_gaps(result, schedule):
    """Map (position, user) to the cycles since that user's last PT-RS symbol, for every later symbol."""
    gaps = {}
    last = {}
    for position, (record, (_, ptrs_users, _)) in enumerate(zip(result.symbols, schedule, strict=True)):
        for user in range(pm.USERS):
            if user in last:
                gaps[position, user] = record.cycle - last[user]
            if user in ptrs_users:
                last[user] = record.cycle
    return gaps


def count_different(result, reference, position, user):
    pairs = zip(gen_gap_cases.user_res(result, position, user), gen_gap_cases.user_res(reference, position, user),
                strict=True)
    return sum(1 for kept, other in pairs if kept != other)


# Boundary case

def run_boundary(model, beats, gap_limit=None):
    return gen_gap_cases.run_model(model, beats, gap_limit)


def boundary_failures(model, result):
    """List a line for every user whose outcome at the boundary differs from the grade's rule."""
    lines = []
    gaps = last_ptrs_gaps(result, BOUNDARY_SCHEDULE)
    carried = result.symbols[3]
    for user in EARLY_USERS:
        estimate = carried.users[user]
        if (estimate.phase, estimate.slope) == (0, 0):
            lines.append(f"index {carried.index} user {user}: phase 0 without PT-RS {gaps[3, user]} cycles after "
                         f"its last PT-RS, so the history expired at GAP_LIMIT {carried.gap_limit} "
                         f"(reset value {model.GAP_LIMIT_RESET})")
    expired = result.symbols[4]
    for user in LATE_USERS:
        estimate = expired.users[user]
        if (estimate.phase, estimate.slope) != (0, 0):
            lines.append(f"index {expired.index} user {user}: phase {estimate.phase} carried without PT-RS "
                         f"{gaps[4, user]} cycles after its last PT-RS, so the history was still current at "
                         f"GAP_LIMIT {expired.gap_limit} (reset value {model.GAP_LIMIT_RESET})")
    return lines


def check_boundary(model, result, expired, kept):
    assert (result.symbol_count, result.drop_count) == (len(BOUNDARY_SCHEDULE), 0)
    assert [record.index for record in result.symbols] == [index for index, _, _ in BOUNDARY_SCHEDULE]
    assert {record.gap_limit for record in result.symbols} == {model.GAP_LIMIT_RESET}

    # Gaps from each user's last PT-RS symbol
    gaps = last_ptrs_gaps(result, BOUNDARY_SCHEDULE)
    assert all(gaps[3, user] == GRADE_GAP_LIMIT for user in EARLY_USERS)
    assert all(gaps[4, user] == GRADE_GAP_LIMIT + 1 for user in LATE_USERS)
    failures = boundary_failures(model, result)
    assert not failures, "\n".join(failures)

    # Carried phases and slopes at the limit, and the slopes that they carry
    for user in range(pm.USERS):
        assert result.symbols[1].users[user].slope != 0, user
        estimate = result.symbols[3].users[user]
        assert estimate.theta is None and estimate.slope != 0, user
    assert all((estimate.phase, estimate.slope) == (0, 0) for estimate in result.symbols[4].users)

    # One cycle less of limit loses the carried phase, and one more keeps it past the limit
    for user in EARLY_USERS:
        assert (expired.symbols[3].users[user].phase, expired.symbols[3].users[user].slope) == (0, 0)
        assert count_different(result, expired, 3, user) >= MIN_DIFFERENT_RES, user
    for user in LATE_USERS:
        assert kept.symbols[4].users[user].slope != 0, user
        assert count_different(result, kept, 4, user) >= MIN_DIFFERENT_RES, user


# Fabric reset case

def fabric_reset_line(first_lines):
    position = [index for index, _, _ in FABRIC_RESET_SCHEDULE].index(RESET_SYMBOL_INDEX)
    return first_lines[position] + RESET_BEAT_IN_SYMBOL


def run_fabric_reset(model, beats, reset_line, restored=True):
    """Run from GAP_LIMIT written to the old value; restored gives the reset values from the fabric reset on."""
    table = gen_cases.smooth_table()
    changes = {reset_line: (model.SLOPE_SHIFT_RESET, model.GAP_LIMIT_RESET)} if restored else {}
    return model.Model(table, gap_limit=WRITTEN_GAP_LIMIT).run(beats, config_changes=changes)


def fabric_reset_failures(model, result):
    """List a line for every user of a PT-RS symbol after the fabric reset whose slope is zero."""
    lines = []
    gaps = last_ptrs_gaps(result, FABRIC_RESET_SCHEDULE)
    for position, record in enumerate(result.symbols):
        if record.index <= RESET_SYMBOL_INDEX or not FABRIC_RESET_SCHEDULE[position][1]:
            continue
        for user, estimate in enumerate(record.users):
            if estimate.slope == 0:
                lines.append(f"index {record.index} user {user}: slope 0 on a PT-RS symbol {gaps[position, user]} "
                             f"cycles after the last, after a fabric reset to GAP_LIMIT {record.gap_limit} "
                             f"(reset value {model.GAP_LIMIT_RESET})")
    return lines


def check_fabric_reset(model, result, expired):
    assert (result.symbol_count, result.drop_count) == (len(FABRIC_RESET_SCHEDULE), 0)
    limits = [(record.index, record.gap_limit) for record in result.symbols]
    assert limits == [(index, WRITTEN_GAP_LIMIT if index <= RESET_SYMBOL_INDEX else model.GAP_LIMIT_RESET)
                      for index, _, _ in FABRIC_RESET_SCHEDULE]

    # The written limit expires the track at index 4, and the restored default keeps it from index 8 on
    assert all(estimate.slope == 0 for estimate in result.symbols[1].users)
    failures = fabric_reset_failures(model, result)
    assert not failures, "\n".join(failures)
    for position in (3, 5):
        for user in range(pm.USERS):
            assert expired.symbols[position].users[user].slope == 0, (position, user)
            assert count_different(result, expired, position, user) >= MIN_DIFFERENT_RES, (position, user)


# Files

def write_readme(directory, title, paragraphs):
    lines = [title, "=" * len(title), ""]
    lines.append(textwrap.fill(
        "Every file here is written by ``model/gen_gap_boundary_cases.py`` from the grade's reference model, with "
        "a fixed seed. Do not edit them by hand. To write them again, run this from the repository root, which "
        "builds the grade's sources first:", 110))
    lines += ["", ".. code-block:: text", "", "   make grade-gap-cases", ""]
    for text in paragraphs:
        lines += [textwrap.fill(text, 110), ""]
    (directory / "README.rst").write_text("\n".join(lines[:-1]) + "\n")


def write_common(directory, model, beats, result):
    case = dict(beats=beats, table=gen_cases.smooth_table(), config=(model.SLOPE_SHIFT_RESET, model.GAP_LIMIT_RESET))
    counts = gen_cases.write_case(directory, case, result)
    slopes = [estimate.slope & 0xFFFF for record in result.symbols for estimate in record.users]
    gen_cases.write_lines(directory / "slopes.hex", slopes, 4)
    return counts


def write_outputs(path, result):
    gen_cases.write_lines(path, map(gen_cases.output_word, result.outputs), 20)


def generate_boundary(model, out_dir):
    beats, _ = build_beats(BOUNDARY_SCHEDULE, BOUNDARY_SEED)
    result = run_boundary(model, beats)
    expired = run_boundary(model, beats, GRADE_GAP_LIMIT - 1)
    kept = run_boundary(model, beats, GRADE_GAP_LIMIT + 1)
    check_boundary(model, result, expired, kept)

    counts = write_common(out_dir, model, beats, result)
    write_outputs(out_dir / "expect_expired.hex", expired)
    write_outputs(out_dir / "expect_kept.hex", kept)
    write_readme(out_dir, "Gap limit boundary case of the 1.2 GHz grade", [
        f"The case holds {counts[0]:,} beats and {counts[1]:,} output beats, with ``GAP_LIMIT`` never written. "
        f"A flush beat is followed by symbols with indices 0, 1, 2, 6 and 7. Indices 0 and 1 carry PT-RS for "
        f"every user, and index 2 for users 4 to 7 only. Index 6 has no PT-RS and its last beat is accepted "
        f"{GRADE_GAP_LIMIT:,} cycles after that of index 1, so users 0 to 3 carry their phase and slope. Index 7 "
        f"has no PT-RS and lies {GRADE_GAP_LIMIT + 1:,} cycles after index 2, so every user gets phase 0 and its "
        f"history becomes invalid. The other spacings are {SYMBOL_PERIOD:,} cycles, the symbol period at 833 ps.",
        f"``expect.hex`` is the output at the reset values that ``config.hex`` gives. ``expect_expired.hex`` is "
        f"the output with a limit of {GRADE_GAP_LIMIT - 1:,} cycles, where users 0 to 3 lose the carried phase on "
        f"index 6, and ``expect_kept.hex`` the output with a limit of {GRADE_GAP_LIMIT + 1:,} cycles, where users "
        f"4 to 7 still carry their phase on index 7. ``slopes.hex`` holds the expected slope of users 0 to 7 for "
        f"each symbol in turn. The other files are laid out as in the other cases.",
    ])
    print(f"{out_dir}: {counts[0]} beats, {counts[1]} outputs, symbols {counts[4]}", flush=True)
    return counts


def generate_fabric_reset(model, out_dir):
    beats, first_lines = build_beats(FABRIC_RESET_SCHEDULE, FABRIC_RESET_SEED)
    reset_line = fabric_reset_line(first_lines)
    result = run_fabric_reset(model, beats, reset_line)
    expired = run_fabric_reset(model, beats, reset_line, restored=False)
    check_fabric_reset(model, result, expired)

    counts = write_common(out_dir, model, beats, result)
    write_outputs(out_dir / "expect_expired.hex", expired)
    gen_cases.write_lines(out_dir / "fabric_reset.hex", (WRITTEN_GAP_LIMIT, reset_line), 8)
    write_readme(out_dir, "Fabric reset case of the 1.2 GHz grade", [
        f"The case holds {counts[0]:,} beats and {counts[1]:,} output beats. A flush beat is followed by symbols "
        f"with indices 0, 4, 5, 8, 9 and 12, whose last beats lie {SYMBOL_PERIOD:,} cycles apart per index, the "
        f"symbol period at 833 ps. Indices 0, 4, 8 and 12 carry PT-RS for every user, so the PT-RS symbols lie "
        f"{4 * SYMBOL_PERIOD:,} cycles apart.",
        f"``fabric_reset.hex`` gives the value that the testbench writes to ``GAP_LIMIT`` before the traffic "
        f"({WRITTEN_GAP_LIMIT:,}, revision 2's reset value), and the beat line at which it asserts ``hresetn``, "
        f"beat {RESET_BEAT_IN_SYMBOL:,} of index {RESET_SYMBOL_INDEX}. Index 4 therefore finds its history expired "
        f"and gets slope zero. After the fabric reset ``GAP_LIMIT`` must read the reset value that ``config.hex`` "
        f"gives, and the core uses it from index 8 on, which keeps the slope on indices 8 and 12.",
        "``expect.hex`` is that output. ``expect_expired.hex`` is the output if the core kept the written limit "
        "after the fabric reset, where indices 8 and 12 get slope zero. ``slopes.hex`` holds the expected slope of "
        "users 0 to 7 for each symbol in turn. The other files are laid out as in the other cases.",
    ])
    print(f"{out_dir}: {counts[0]} beats, {counts[1]} outputs, symbols {counts[4]}, fabric reset at beat line "
          f"{reset_line}", flush=True)
    return counts


def generate(model_dir, boundary_dir=BOUNDARY_DIR, fabric_reset_dir=FABRIC_RESET_DIR):
    model = gen_gap_cases.load_model(model_dir)
    print(f"model {model_dir}: GAP_LIMIT reset value {model.GAP_LIMIT_RESET}", flush=True)
    generate_boundary(model, boundary_dir)
    generate_fabric_reset(model, fabric_reset_dir)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the gap boundary and fabric reset cases of the 1.2 GHz grade.")
    parser.add_argument("--model", type=Path, default=gen_gap_cases.GRADE_MODEL_DIR,
                        help="folder of the grade's pnc_model.py")
    parser.add_argument("--boundary-out", type=Path, default=BOUNDARY_DIR, help="boundary case folder")
    parser.add_argument("--fabric-reset-out", type=Path, default=FABRIC_RESET_DIR, help="fabric reset case folder")
    args = parser.parse_args(argv)
    generate(args.model, args.boundary_out, args.fabric_reset_out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
