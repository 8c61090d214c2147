"""Grade model test options"""

import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import gen_gap_cases  # noqa: E402


def pytest_addoption(parser):
    parser.addoption("--grade-model", default=str(gen_gap_cases.GRADE_MODEL_DIR),
                     help="folder of the pnc_model.py under test (default: the grade's source copy)")


@pytest.fixture(scope="session")
def model(request):
    folder = request.config.getoption("--grade-model")
    module = gen_gap_cases.load_model(folder)
    print(f"\nmodel under test: {folder}, GAP_LIMIT reset value {module.GAP_LIMIT_RESET}", flush=True)
    return module
