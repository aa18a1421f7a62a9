import filecmp
from pathlib import Path

import pytest

import model.gen_vectors as gen_vectors

CASES = Path(__file__).resolve().parents[1] / "cases"
QUICK_CASES = ["top_review", "top_edges", "top_config_change", "top_cut", "top_mixed3", "tile_sequence", "top_segmark",
               "tile_segmark"]

# file: (digits, summary key)
TOP_FILES = {"input.hex": (17, "beats"), "ring.hex": (16, "ring_writes"), "packets.hex": (18, "packet_words"),
             "status.hex": (10, "status_reads")}
TILE_FILES = {"load.hex": (17, "beats"), "blocks.hex": (8, "blocks"), "lengths.hex": (4, "passes"),
              "records.hex": (7, "records"), "words.hex": (16, "words"), "body.hex": (2, "body_bytes"),
              "entries.hex": (4, "entries"), "thresh.hex": (14, "queries")}


def summary(folder):
    lines = (folder / "summary.txt").read_text().splitlines()
    return dict(line.split("=", 1) for line in lines if not line.startswith("#"))


@pytest.mark.parametrize("name", QUICK_CASES)
def test_committed_vectors_are_current(name, tmp_path, monkeypatch):
    monkeypatch.setattr(gen_vectors, "CASES", tmp_path)
    gen_vectors.CASE_WRITERS[name]()
    written = sorted(path.name for path in (tmp_path / name).iterdir())
    assert written == sorted(path.name for path in (CASES / name).iterdir())
    for file_name in written:
        assert filecmp.cmp(tmp_path / name / file_name, CASES / name / file_name, shallow=False), file_name


@pytest.mark.parametrize("name", sorted(gen_vectors.CASE_WRITERS))
def test_vector_files_follow_the_formats(name):
    # the long-tailed workload's extra draws are written for eight tiles only
    folder = CASES / ("tiles8" if name.startswith("top_wavelet_draw") else "") / name
    counts = summary(folder)
    formats = TOP_FILES if name.startswith("top_") else TILE_FILES
    for file_name, (digits, key) in formats.items():
        lines = (folder / file_name).read_text().splitlines()
        assert len(lines) == int(counts[key]), file_name
        assert all(len(line) == digits and int(line, 16) >= 0 for line in lines), file_name


def test_subbands_follow_the_decomposition():
    ll, details = gen_vectors.subband_sizes(264, 137, 3)
    assert details[2] == [(132, 69), (132, 68), (132, 68)]
    assert details[0] == [(33, 18), (33, 17), (33, 17)]
    assert ll == (33, 18)


def test_precinct_grid_covers_every_band():
    bands = [(65, 33), (64, 33), (65, 32)]
    grid = gen_vectors.precinct_grid(bands)
    assert len(grid) == 4
    for index, (width, height) in enumerate(bands):
        slots = [precinct[index] for precinct in grid if precinct[index] is not None]
        assert sum(w * h for w, h in slots) == width * height
        assert all(1 <= w <= 64 and 1 <= h <= 32 for w, h in slots)
    assert grid[1] == [(1, 32), None, (1, 32)]
    assert grid[3] == [(1, 1), None, None]


def test_segmark_tile_case_marks_its_blocks():
    folder = CASES / "tile_segmark"
    loads = [int(line, 16) for line in (folder / "load.hex").read_text().splitlines()]
    flags = [(beat >> 31) & 1 for beat in loads if beat >> 67]
    assert flags == [1, 1, 0, 1, 1, 1, 1, 0, 1, 0, 1, 1]
    blocks = [int(line, 16) for line in (folder / "blocks.hex").read_text().splitlines()]
    assert [b & 1 for b in blocks] == [0, 1, 0, 0, 1, 0, 0, 0, 0, 0, 1, 0]
    # every end of cleanup of a marked block follows 1, 0, 1, 0 in context 18
    entries = [int(line, 16) for line in (folder / "entries.hex").read_text().splitlines()]
    pattern = [(2 << 12) | (18 << 1) | bit for bit in (1, 0, 1, 0)]
    ends = [index for index, entry in enumerate(entries) if entry >> 15 and (entry >> 12) & 3 == 2]
    marked = sum(1 for index in ends if [entry & ~(0x3F << 6) for entry in entries[index - 4:index]] == pattern)
    assert marked == sum(b >> 24 for b, flag in zip(blocks, flags) if flag)
    assert len(ends) == sum(b >> 24 for b in blocks)


def test_segmark_top_case_changes_style():
    writes = [int(line, 16) for line in (CASES / "top_segmark" / "ring.hex").read_text().splitlines()]
    style = [(write >> 48, write & 0xFFFFFFFF) for write in writes if (write >> 32) & 0xFF == 0x04]
    assert [value & 1 for _, value in style] == [1, 0, 1, 0]
    assert len({tag for tag, _ in style}) == 4
