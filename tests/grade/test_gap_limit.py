"""Gap limit tests of the 1.2 GHz grade"""

import filecmp
from pathlib import Path

import gen_gap_cases as cases

PERIOD = cases.SYMBOL_PERIOD

# 4.5 symbol periods of 10,719 cycles, rounded up
GRADE_GAP_LIMIT = 48236


def test_reset_limit_is_the_grades(model):
    assert model.GAP_LIMIT_RESET == GRADE_GAP_LIMIT


def test_history_density_four_keeps_slope(model):
    history = model.PhaseHistory()
    assert history.update(0, 0, 65000) == (65000, 0)

    # Carry the phase through indices 1 to 3 with slope zero
    for index in range(1, 4):
        assert history.update(index, index * PERIOD, None) == (65000, 0)

    # PT-RS again four periods on, beyond 42,700 cycles
    phase, slope = history.update(4, 4 * PERIOD, 3000)
    assert slope != 0, f"slope 0 on PT-RS index 4, {4 * PERIOD} cycles after index 0 (reset limit " \
                       f"{model.GAP_LIMIT_RESET})"
    assert (phase, slope) == (3000, 884)

    # Carry the slope and keep the track at index 8
    assert history.update(5, 5 * PERIOD, None) == (3884, 884)
    assert history.update(7, 7 * PERIOD, None) == (5652, 884)
    phase, slope = history.update(8, 8 * PERIOD, 6000)
    assert slope != 0, f"slope 0 on PT-RS index 8, {4 * PERIOD} cycles after index 4 (reset limit " \
                       f"{model.GAP_LIMIT_RESET})"
    assert (phase, slope) == (6000, 750)


def test_block_density_four_keeps_slope(model):
    beats = cases.build_beats()
    result = cases.run_model(model, beats)
    print(f"{result.symbol_count} symbols, drops {result.drop_count}", flush=True)
    assert (result.symbol_count, result.drop_count) == (len(cases.INDICES), 0)

    # GAP_LIMIT is never written, so every symbol uses its reset value
    assert {record.gap_limit for record in result.symbols} == {model.GAP_LIMIT_RESET}

    # Check the PT-RS symbols after the first, four periods apart
    later = list(cases.ptrs_gaps(result))
    assert [(record.index, gap) for record, gap in later] == [(4, 4 * PERIOD), (8, 4 * PERIOD)]
    for record, _ in later:
        print(f"symbol {record.index}: slopes {[estimate.slope for estimate in record.users]}", flush=True)
    lost = cases.lost_slopes(model, result)
    assert not lost, "lost slope on PT-RS symbols:\n" + "\n".join(lost)

    # Check that the symbols between carry that slope
    for record in result.symbols:
        if record.index > cases.PTRS_EVERY and not cases.has_ptrs(record.index):
            assert all(estimate.theta is None and estimate.slope != 0 for estimate in record.users), record.index


def test_case_files_match_generator(model, tmp_path):
    cases.generate(Path(model.__file__).parent, tmp_path)
    names = sorted(path.name for path in tmp_path.iterdir())
    assert names == sorted(path.name for path in cases.CASE_DIR.iterdir())
    for name in names:
        assert filecmp.cmp(tmp_path / name, cases.CASE_DIR / name, shallow=False), name
