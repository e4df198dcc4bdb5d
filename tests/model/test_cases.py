# Generated testbench cases

import filecmp
import pathlib

import pytest

import make_cases
from bsd_casefile import read_bytes, read_expect, read_stim
from bsd_model import BAD_HEADER, decode_chunk

CASES_DIR = pathlib.Path(__file__).resolve().parents[1] / "cases"
NAMES = ("basic", "workload", "body_ends", "bad_headers", "big_header", "switches", "runs", "returns")


def load(name):
    folder = CASES_DIR / name
    return read_stim(folder / "stim.hex"), read_expect(folder / "expect.hex")


def load_bytes(name):
    return read_bytes(CASES_DIR / name / "bytes.hex")


def test_case_list_matches_generator():
    assert tuple(make_cases.CASES) == NAMES


@pytest.mark.parametrize("name", NAMES)
def test_case_matches_model(name):
    chunks, expected = load(name)
    written = load_bytes(name)
    assert len(chunks) == len(expected) == len(written) > 0
    for (stream, header, body), line, output in zip(chunks, expected, written):
        result = decode_chunk(header, body, stream)
        assert line == (stream, result.cause, int(result.error), result.length, result.symbols, result.crc)
        assert output == (stream, result.output)
    print(f"{name}: {len(chunks)} chunks match")


@pytest.mark.parametrize("name", NAMES)
def test_case_files_name_their_generator(name):
    for path in (CASES_DIR / name).glob("*.hex"):
        assert path.read_text().splitlines()[0] == f"// {make_cases.COMMAND}"


def test_cases_regenerate_identically(tmp_path):
    make_cases.main(["--out", str(tmp_path)])
    for name in NAMES:
        for file_name in ("stim.hex", "expect.hex", "bytes.hex"):
            assert filecmp.cmp(tmp_path / name / file_name, CASES_DIR / name / file_name, shallow=False), \
                f"{name}/{file_name} differs from a fresh run of the generator"


def test_case_folders_hold_every_file():
    for name in NAMES:
        assert sorted(path.name for path in (CASES_DIR / name).glob("*.hex")) == ["bytes.hex", "expect.hex", "stim.hex"]


def test_cases_fit_size_budget():
    total = sum(path.stat().st_size for path in CASES_DIR.glob("*/*.hex"))
    print(f"case files: {total} bytes")
    assert total < 7_000_000


def test_workload_shape():
    chunks, expected = load("workload")
    assert sorted(chunk[0] for chunk in chunks) == list(range(16))
    assert all(line[3] == 65536 and line[1] == 0 for line in expected)


def test_bad_headers_shape():
    chunks, expected = load("bad_headers")
    stream4 = [line for line in expected if line[0] == 4]
    assert [line[1] for line in stream4] == [BAD_HEADER, 0] * 14
    assert {line[0] for line in expected} == {4, 5, 6, 7}
    assert all(line[1] == 0 for line in expected if line[0] != 4)


def test_every_bad_chunk_is_followed_by_a_good_one():
    for name in ("body_ends", "bad_headers", "runs"):
        _, expected = load(name)
        for stream in {line[0] for line in expected}:
            causes = [line[1] for line in expected if line[0] == stream]
            assert causes[-1] == 0, f"{name} stream {stream} ends with an error"
            assert all(causes[index + 1] == 0 for index, cause in enumerate(causes) if cause), name


def test_body_ends_covers_each_error():
    _, expected = load("body_ends")
    assert {line[1] for line in expected} == {0, 1, 3, 4, 5, 6}
