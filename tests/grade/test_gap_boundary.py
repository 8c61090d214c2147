"""Gap boundary and fabric reset tests of the 1.2 GHz grade"""

import filecmp
from pathlib import Path

import gen_gap_boundary_cases as cases
import pnc_model as pm

LIMIT = cases.GRADE_GAP_LIMIT


def test_history_carries_at_the_limit_and_not_beyond(model):
    history = model.PhaseHistory()
    history.update(0, 0, 1000)
    assert history.update(1, 10719, 1600) == (1600, 600)

    # No PT-RS exactly the limit after the last estimate keeps the history
    phase, slope = history.update(6, 10719 + LIMIT, None)
    print(f"index 6 at {LIMIT} cycles: phase {phase}, slope {slope}", flush=True)
    assert (phase, slope) != (0, 0), f"phase 0 without PT-RS {LIMIT} cycles after the last PT-RS " \
                                     f"(reset limit {model.GAP_LIMIT_RESET})"
    assert (phase, slope) == (4600, 600)

    # One cycle more gives phase 0 and invalidates the history
    history = model.PhaseHistory()
    history.update(0, 0, 1000)
    history.update(1, 10719, 1600)
    assert history.update(6, 10719 + LIMIT + 1, None) == (0, 0)
    assert not history.valid


def test_block_boundary(model):
    beats, _ = cases.build_beats(cases.BOUNDARY_SCHEDULE, cases.BOUNDARY_SEED)
    result = cases.run_boundary(model, beats)
    print(f"{result.symbol_count} symbols, drops {result.drop_count}", flush=True)
    for record in result.symbols:
        print(f"index {record.index}: phases {[estimate.phase for estimate in record.users]}", flush=True)
    failures = cases.boundary_failures(model, result)
    assert not failures, "history outcome at the gap limit:\n" + "\n".join(failures)
    expired = cases.run_boundary(model, beats, LIMIT - 1)
    kept = cases.run_boundary(model, beats, LIMIT + 1)
    cases.check_boundary(model, result, expired, kept)


def test_block_fabric_reset_restores_limit(model):
    beats, first_lines = cases.build_beats(cases.FABRIC_RESET_SCHEDULE, cases.FABRIC_RESET_SEED)
    reset_line = cases.fabric_reset_line(first_lines)
    result = cases.run_fabric_reset(model, beats, reset_line)
    for record in result.symbols:
        print(f"index {record.index}: GAP_LIMIT {record.gap_limit}, slopes "
              f"{[estimate.slope for estimate in record.users]}", flush=True)
    failures = cases.fabric_reset_failures(model, result)
    assert not failures, "lost slope after the fabric reset:\n" + "\n".join(failures)
    expired = cases.run_fabric_reset(model, beats, reset_line, restored=False)
    cases.check_fabric_reset(model, result, expired)


def test_boundary_cases_match_generator(model, tmp_path):
    cases.generate(Path(model.__file__).parent, tmp_path / "boundary", tmp_path / "fabric_reset")
    for name, folder in (("boundary", cases.BOUNDARY_DIR), ("fabric_reset", cases.FABRIC_RESET_DIR)):
        written = tmp_path / name
        names = sorted(path.name for path in written.iterdir())
        assert names == sorted(path.name for path in folder.iterdir()), name
        for file_name in names:
            assert filecmp.cmp(written / file_name, folder / file_name, shallow=False), (name, file_name)


def test_beats_fit_the_symbol_spacing():
    for schedule in (cases.BOUNDARY_SCHEDULE, cases.FABRIC_RESET_SCHEDULE):
        assert all(spacing is None or spacing > pm.BEATS_PER_SYMBOL for _, _, spacing in schedule)
