#!/usr/bin/env python3
"""Sawatch-PNC gap limit case generator"""

import argparse
import importlib.util
import random
import sys
import textwrap
from pathlib import Path

import gen_cases
import pnc_model as pm

ROOT = Path(__file__).resolve().parents[1]
CASE_DIR = ROOT / "tests" / "cases" / "gap_limit_1200"
GRADE_MODEL_DIR = ROOT / "build" / "g1200" / "source" / "model"

# Symbol period in clk cycles at the 1.2 GHz grade's 833 ps clock
SYMBOL_PERIOD = 10719
PTRS_EVERY = 4
INDICES = tuple(range(9))
SEED = 5505

# Every PT-RS symbol after the first finds its history expired below this limit
EXPIRED_LIMIT = PTRS_EVERY * SYMBOL_PERIOD - 1

# Fewest REs of a user and symbol that must differ between the two outcomes
MIN_DIFFERENT_RES = 100


def load_model(folder):
    """Load pnc_model.py from folder under its own name, beside the model that this script builds beats with."""
    path = Path(folder) / "pnc_model.py"
    if not path.is_file():
        raise FileNotFoundError(f"no model at {path} (make grade-source builds the grade's copy)")
    spec = importlib.util.spec_from_file_location("pnc_model_under_test", path)
    module = importlib.util.module_from_spec(spec)
    sys.modules[spec.name] = module
    spec.loader.exec_module(module)
    return module


def has_ptrs(index):
    return index % PTRS_EVERY == 0


def build_beats():
    rng = random.Random(SEED)
    drift = gen_cases.Drift(rng)
    beats = [gen_cases.flush_beat()]
    for position, index in enumerate(INDICES):
        if position:
            drift.advance(1)
        res, marks = gen_cases.realistic_symbol(rng, drift, [has_ptrs(index)] * pm.USERS)
        idle = 100 if position == 0 else SYMBOL_PERIOD - pm.BEATS_PER_SYMBOL
        beats += gen_cases.with_idle(gen_cases.symbol_beats(index, res, marks), idle)
    return beats


def run_model(model, beats, gap_limit=None):
    """Run the block model with the table; without gap_limit, GAP_LIMIT keeps its reset value."""
    table = gen_cases.smooth_table()
    if gap_limit is None:
        return model.Model(table).run(beats)
    return model.Model(table, gap_limit=gap_limit).run(beats)


def ptrs_gaps(result):
    """Yield (record, cycles since the previous PT-RS symbol) for each PT-RS symbol after the first."""
    previous = None
    for record in result.symbols:
        if not has_ptrs(record.index):
            continue
        if previous is not None:
            yield record, record.cycle - previous.cycle
        previous = record


def lost_slopes(model, result):
    """List a line for every user of a later PT-RS symbol whose slope is zero."""
    lines = []
    for record, gap in ptrs_gaps(result):
        for user, estimate in enumerate(record.users):
            if estimate.slope == 0:
                lines.append(f"symbol {record.index} user {user}: slope 0 on a PT-RS symbol {gap} cycles after "
                             f"the last, so the history expired at GAP_LIMIT {record.gap_limit} "
                             f"(reset value {model.GAP_LIMIT_RESET})")
    return lines


def check_case(model, result, reference):
    assert (result.symbol_count, result.drop_count) == (len(INDICES), 0)
    assert all(record.gap_limit == model.GAP_LIMIT_RESET for record in result.symbols)
    assert [record.index for record in result.symbols] == list(INDICES)

    # PT-RS symbols four periods apart, whose slope must survive the gap
    for record, gap in ptrs_gaps(result):
        assert gap == PTRS_EVERY * SYMBOL_PERIOD, (record.index, gap)
    lost = lost_slopes(model, result)
    assert not lost, "\n".join(lost)

    # Slope zero on every later PT-RS symbol once the history expires
    for record, _ in ptrs_gaps(reference):
        assert all(estimate.slope == 0 for estimate in record.users), record.index

    # The two outcomes differ for every user from the first expiry on
    for position, index in enumerate(INDICES):
        if index < PTRS_EVERY:
            continue
        for user in range(pm.USERS):
            assert result.symbols[position].users[user].address != 0, (index, user)
            pairs = zip(user_res(result, position, user), user_res(reference, position, user), strict=True)
            different = sum(1 for kept, lost in pairs if kept != lost)
            assert different >= MIN_DIFFERENT_RES, (index, user, different)


def user_res(result, position, user):
    """Corrected REs of one user in one symbol, in output order."""
    pair, slot = divmod(user, 2)
    outputs = result.outputs[position * pm.BEATS_PER_SYMBOL:(position + 1) * pm.BEATS_PER_SYMBOL]
    return [pm.unpack_re(output.tdata >> (24 * slot)) for output in outputs if output.tuser >> 10 & 3 == pair]


def write_readme(directory, counts):
    def paragraph(text):
        return textwrap.fill(text, 110)

    lines = [
        "Gap limit case of the 1.2 GHz grade",
        "===================================",
        "",
        paragraph("Every file here is written by ``model/gen_gap_cases.py`` from the grade's reference model, "
                  "with a fixed seed. Do not edit them by hand. To write them again, run this from the repository "
                  "root, which builds the grade's sources first:"),
        "",
        ".. code-block:: text",
        "",
        "   make grade-gap-cases",
        "",
        paragraph(f"The case holds {counts[0]:,} beats and {counts[1]:,} output beats. A flush beat is followed "
                  f"by nine symbols (indices 0 to 8) whose last beats lie {SYMBOL_PERIOD:,} cycles apart, the "
                  f"symbol period at 833 ps. Every user has PT-RS on every 24th subcarrier of indices 0, 4 and 8 "
                  f"and none on the others, so the PT-RS symbols lie {PTRS_EVERY * SYMBOL_PERIOD:,} cycles apart. "
                  f"The table is the smooth table of the other cases."),
        "",
        paragraph(f"``expect.hex`` is the output with ``SLOPE_SHIFT`` and ``GAP_LIMIT`` left at their reset "
                  f"values, which ``config.hex`` gives. ``expect_zero_slope.hex`` is the output with a gap limit "
                  f"of {EXPIRED_LIMIT:,} cycles, where every PT-RS symbol after the first finds its history "
                  f"expired and gets slope zero. ``slopes.hex`` holds the expected slope of users 0 to 7 for each "
                  f"symbol in turn, as 16-bit two's complement. The other files are laid out as in the other "
                  f"cases."),
    ]
    (directory / "README.rst").write_text("\n".join(lines) + "\n")


def generate(model_dir, out_dir):
    model = load_model(model_dir)
    print(f"model {model_dir}: GAP_LIMIT reset value {model.GAP_LIMIT_RESET}", flush=True)

    # Build the symbols and run both outcomes
    beats = build_beats()
    result = run_model(model, beats)
    reference = run_model(model, beats, EXPIRED_LIMIT)
    check_case(model, result, reference)

    # Write the case files
    case = dict(beats=beats, table=gen_cases.smooth_table(),
                config=(model.SLOPE_SHIFT_RESET, model.GAP_LIMIT_RESET))
    counts = gen_cases.write_case(out_dir, case, result)
    gen_cases.write_lines(out_dir / "expect_zero_slope.hex", map(gen_cases.output_word, reference.outputs), 20)
    slopes = [estimate.slope & 0xFFFF for record in result.symbols for estimate in record.users]
    gen_cases.write_lines(out_dir / "slopes.hex", slopes, 4)
    write_readme(out_dir, counts)
    for record in result.symbols:
        if has_ptrs(record.index):
            print(f"symbol {record.index}: slopes {[estimate.slope for estimate in record.users]}", flush=True)
    print(f"{out_dir}: {counts[0]} beats, {counts[1]} outputs, symbols {counts[4]}", flush=True)
    return counts


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the gap limit case of the 1.2 GHz grade.")
    parser.add_argument("--model", type=Path, default=GRADE_MODEL_DIR, help="folder of the grade's pnc_model.py")
    parser.add_argument("--out", type=Path, default=CASE_DIR, help="case folder")
    args = parser.parse_args(argv)
    generate(args.model, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
