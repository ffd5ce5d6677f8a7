from pathlib import Path

import pytest

from model import gen_cases
from model import gen_tables

ROOT = Path(__file__).resolve().parents[2]


@pytest.fixture(scope="module")
def case_files():
    return gen_cases.case_files()


def test_case_files_are_current(case_files):
    cases = ROOT / "tests" / "cases"
    committed = {path.name for prefix in ("reports", "vectors", "groups") for path in cases.glob(f"{prefix}_*.hex")}
    assert committed == set(case_files)
    for name, text in case_files.items():
        path = ROOT / "tests" / "cases" / name
        assert path.read_text() == text, f"{path} differs from a fresh generation"


def test_case_file_shapes(case_files):
    assert len(case_files) == 12
    for name, text in case_files.items():
        lines = text.splitlines()
        assert lines[0].startswith("//")
        values = lines[1:]
        if name.startswith("groups"):
            assert len(values) % 4 == 0 and len(values) >= 4 * 24
            tags = [int(values[index], 16) >> 22 & 0xFF for index in range(0, len(values), 4)]
            assert len(set(tags)) == len(tags)
        else:
            assert len(values) == 512
        width = 32 if name.startswith("vectors") else 16
        assert all(len(value) == width for value in values)


def test_tables_are_current():
    for name, text in gen_tables.table_files().items():
        path = ROOT / "rtl" / name
        assert path.read_text() == text, f"{path} differs from a fresh generation"
