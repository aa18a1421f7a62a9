import random

import pytest

from model.mq import CTX_UNIFORM, encode_segment
from model.tier1 import (BAND_HH, BAND_HL, BAND_LH, BAND_LL, CUP, MRP, SEGMENT_SYMBOLS, SPP, WORD_BYTES,
                         SegmentSymbolError, cut_block, decode_block, encode_block, pass_layout, sequential_passes,
                         zero_coding_context)
from model.gen_vectors import (all_refinement_block, dense_block, random_block, review_case_a, review_case_b,
                               review_case_c)


def round_trip(rows, band):
    block = encode_block(rows, band)
    decoded = decode_block(block.width, block.height, band, block.planes, [p.data for p in block.passes])
    assert decoded == rows
    return block


@pytest.mark.parametrize("seed", range(12))
def test_random_blocks_round_trip(seed):
    rng = random.Random(seed)
    rows = random_block(rng, rng.randint(1, 32), rng.randint(1, 32), rng.randint(1, 15), rng.random())
    round_trip(rows, seed % 4)


@pytest.mark.parametrize("width, height", [(1, 1), (5, 32), (32, 3), (32, 32), (1, 32), (32, 1)])
def test_edge_blocks_round_trip(width, height):
    rng = random.Random(width * 100 + height)
    for band in (BAND_LL, BAND_HL, BAND_LH, BAND_HH):
        round_trip(random_block(rng, width, height, 8, 0.3), band)


def test_fifteen_planes():
    rows = [[0x7FFF, -0x7FFF, 1], [0, -0x4000, 0x2AAA]]
    block = round_trip(rows, BAND_LL)
    assert block.planes == 15 and len(block.passes) == 43


def test_all_zero_block_has_no_pass():
    block = encode_block([[0] * 7 for _ in range(5)], BAND_LL)
    assert block.planes == 0 and block.passes == [] and block.entries == [] and block.words == []


def test_pass_layout():
    assert pass_layout(3) == [(2, CUP), (1, SPP), (1, MRP), (1, CUP), (0, SPP), (0, MRP), (0, CUP)]


def test_zero_coding_tables():
    # ITU-T T.800, Table D.1: LL and LH favour horizontal neighbours, HL vertical ones.
    assert zero_coding_context(1, 0, 0, BAND_LL) == 5
    assert zero_coding_context(0, 1, 0, BAND_LL) == 3
    assert zero_coding_context(1, 0, 0, BAND_LH) == 5
    assert zero_coding_context(0, 1, 0, BAND_HL) == 5
    assert zero_coding_context(1, 0, 0, BAND_HL) == 3
    assert zero_coding_context(2, 2, 4, BAND_HH) == 8
    assert zero_coding_context(1, 1, 2, BAND_HH) == 7
    assert zero_coding_context(2, 0, 0, BAND_HH) == 2


def test_review_case_a_refinement_sees_right_neighbour():
    planes, passes = sequential_passes(review_case_a(), BAND_LL)
    plane, kind, grouped, _, n_ref = passes[2]
    assert (plane, kind) == (1, MRP)
    assert n_ref == 1
    assert [context for column in grouped for context, _ in column] == [15]


def test_review_case_b_cleanup_neighbour_not_in_spp():
    planes, passes = sequential_passes(review_case_b(), BAND_LL)
    spp = dict(((p, k), g) for p, k, g, _, _ in passes)[(2, SPP)]
    cup = dict(((p, k), g) for p, k, g, _, _ in passes)[(2, CUP)]
    assert spp[5] == []
    assert cup[5][0] == (5, 0)


def test_review_case_c_across_stripes():
    planes, passes = sequential_passes(review_case_c(), BAND_LL)
    by_pass = dict(((p, k), g) for p, k, g, _, _ in passes)
    width = 16
    for x in (2, 3, 14, 15):
        assert by_pass[(2, SPP)][width + x] == []
        assert by_pass[(1, SPP)][width + x] != []


def test_all_refinement_block():
    block = round_trip(all_refinement_block(), BAND_LL)
    assert block.planes == 9
    assert block.passes[0].n_sig == 1024
    for coded in block.passes[1:]:
        if coded.kind == MRP:
            assert coded.n_ref == 1024 and len(coded.data) > 0
        else:
            assert coded.decisions == [] and coded.data == b"" and coded.n_sig == 0
    assert sum(1 for entry in block.entries if entry.end) == len(block.passes)


def column_order_problems(block):
    """Check the one-sweep order: SPP of column c before MRP and CUP of column c - 1, and those
    before SPP of column c + 1, carried across stripes and planes."""
    columns = ((block.height + 3) // 4) * block.width
    position = {}
    for number, entry in enumerate(block.entries):
        if entry.end:
            continue
        plane = block.passes[entry.pass_index].plane
        visit = (block.planes - 1 - plane) * columns + entry.column
        stage = visit if entry.kind == SPP else visit + 1
        position.setdefault(entry.kind, []).append((stage, number))
    stages = sorted((stage, number) for items in position.values() for stage, number in items)
    return [a for a, b in zip(stages, stages[1:]) if a[1] > b[1] and a[0] < b[0]]


@pytest.mark.parametrize("segmark", [False, True])
@pytest.mark.parametrize("seed", range(6))
def test_decision_order(seed, segmark):
    rng = random.Random(seed)
    block = encode_block(random_block(rng, rng.randint(1, 32), rng.randint(1, 32), 6, 0.4), seed % 4, segmark=segmark)
    assert column_order_problems(block) == []
    for coded in block.passes:
        own = [(e.context, e.bit) for e in block.entries if e.pass_index == coded.index and not e.end]
        assert own == coded.decisions
    ends = [e.pass_index for e in block.entries if e.end]
    assert ends == list(range(len(block.passes)))


def test_entry_order_of_a_small_block():
    # two columns, one stripe, P = 2: passes CUP(1), SPP(0), MRP(0), CUP(0)
    block = encode_block([[3, 0], [0, 1]], BAND_LL)
    layout = [(e.pass_index, "end" if e.end else e.column) for e in block.entries]
    assert layout == [(0, 0), (0, 0), (0, 0),
                      (1, 0), (0, 1), (0, 1), (0, "end"),
                      (1, 1), (1, 1), (1, 1), (1, "end"), (2, 0),
                      (2, "end"), (3, "end")]


@pytest.mark.parametrize("segmark", [False, True])
@pytest.mark.parametrize("seed", range(6))
def test_words_carry_each_pass_in_order(seed, segmark):
    rng = random.Random(seed)
    block = encode_block(random_block(rng, 32, 32, 9, 0.2), BAND_HH, parity=seed & 1, segmark=segmark)
    entries = [word.entry for word in block.words]
    assert entries == sorted(entries)
    for coded in block.passes:
        words = [w.value for w in block.words if w.pass_index == coded.index]
        assert all((w >> 62) == (seed & 1) and ((w >> 56) & 0x3F) == coded.index for w in words)
        data = b"".join((w & ((1 << 56) - 1)).to_bytes(7, "big") for w in words)
        assert len(words) == (len(coded.data) + WORD_BYTES - 1) // WORD_BYTES
        assert data[:len(coded.data)] == coded.data and not any(data[len(coded.data):])


def test_cut_keeps_complete_passes():
    rng = random.Random(11)
    block = encode_block([[rng.randint(-0x7FFF, 0x7FFF) for _ in range(32)] for _ in range(32)], BAND_LL)
    assert len(block.words) > 256
    assert cut_block(block, len(block.words)) is None
    kept_before = 0
    for capacity in range(0, 257, 16):
        kept = cut_block(block, capacity)
        assert kept >= kept_before
        kept_before = kept
        written = block.words[:capacity]
        assert all(w in written for w in block.words if w.pass_index < kept)
        assert any(w not in written for w in block.words if w.pass_index == kept)


@pytest.mark.parametrize("seed", range(4))
def test_truncated_decoding(seed):
    rng = random.Random(seed + 50)
    rows = random_block(rng, 20, 13, 7, 0.3)
    block = encode_block(rows, seed)
    for count, (plane, kind) in enumerate(pass_layout(block.planes), start=1):
        decoded = decode_block(20, 13, seed, block.planes, [p.data for p in block.passes[:count]])
        for row, original in zip(decoded, rows):
            for value, expected in zip(row, original):
                coarse = (abs(expected) >> (plane + 1)) << (plane + 1)
                fine = (abs(expected) >> plane) << plane
                if kind == CUP:
                    assert abs(value) == fine
                else:
                    assert abs(value) in (coarse, fine)
                assert value == 0 or (value < 0) == (expected < 0)


# segmentation symbols
def symbol_entries(entries, end):
    return [(e.kind, e.context, e.bit, e.end) for e in entries[end - 4:end]]


@pytest.mark.parametrize("seed", range(8))
def test_symbols_stand_between_end_of_refinement_and_end_of_cleanup(seed):
    rng = random.Random(seed + 300)
    rows = random_block(rng, rng.randint(1, 32), rng.randint(1, 32), rng.randint(1, 9), rng.random() * 0.6)
    block = encode_block(rows, seed % 4, segmark=True)
    symbols = [(CUP, CTX_UNIFORM, bit, False) for bit in SEGMENT_SYMBOLS]
    ends = [number for number, entry in enumerate(block.entries) if entry.end and entry.kind == CUP]
    assert len(ends) == block.planes
    for end in ends:
        assert symbol_entries(block.entries, end) == symbols
        index = block.entries[end].pass_index
        before = block.entries[end - 5]
        if block.passes[index].plane < block.planes - 1:
            assert before.end and before.kind == MRP and block.passes[before.pass_index].plane == block.passes[index].plane
        else:
            assert not before.end and before.pass_index == index
    for coded in block.passes:
        assert coded.decisions[-4:] == [(CTX_UNIFORM, bit) for bit in SEGMENT_SYMBOLS] or coded.kind != CUP


def test_first_cleanup_of_one_plane_ends_in_the_symbols():
    block = encode_block([[1]], BAND_LL, segmark=True)
    layout = [(e.kind, e.context, e.bit, e.end) for e in block.entries]
    assert layout == [(CUP, 0, 1, False), (CUP, 9, 0, False)] + \
        [(CUP, CTX_UNIFORM, bit, False) for bit in SEGMENT_SYMBOLS] + [(CUP, None, None, True)]


def test_cleanup_without_decisions_gets_the_symbols():
    plain = encode_block(all_refinement_block(), BAND_LL)
    marked = encode_block(all_refinement_block(), BAND_LL, segmark=True)
    empty = [coded.index for coded in plain.passes if coded.kind == CUP and not coded.decisions]
    assert len(empty) == plain.planes - 1
    for index in empty:
        assert plain.passes[index].data == b""
        assert marked.passes[index].decisions == [(CTX_UNIFORM, bit) for bit in SEGMENT_SYMBOLS]
        assert len(marked.passes[index].data) > 0
    assert all(len(coded.data) > 0 for coded in marked.passes if coded.kind == CUP)


@pytest.mark.parametrize("seed", range(6))
def test_symbols_add_decisions_and_length_but_no_distortion(seed):
    rng = random.Random(seed + 400)
    rows = random_block(rng, 32, rng.randint(1, 32), rng.randint(1, 12), 0.3)
    plain = encode_block(rows, seed % 4)
    marked = encode_block(rows, seed % 4, segmark=True)
    assert marked.decisions() == plain.decisions() + 4 * plain.planes
    assert len(marked.entries) == len(plain.entries) + 4 * plain.planes
    for a, b in zip(plain.passes, marked.passes):
        assert (a.plane, a.kind, a.n_sig, a.n_ref) == (b.plane, b.kind, b.n_sig, b.n_ref)
        if a.kind == CUP:
            assert b.decisions == a.decisions + [(CTX_UNIFORM, bit) for bit in SEGMENT_SYMBOLS]
            assert len(b.data) >= len(a.data)
        else:
            assert b.data == a.data


def test_default_block_has_no_symbols():
    rows = random_block(random.Random(5), 32, 32, 8, 0.3)
    block = encode_block(rows, BAND_LH)
    assert not block.segmark
    for number, entry in enumerate(block.entries):
        if entry.end and entry.kind == CUP:
            assert symbol_entries(block.entries, number) != [(CUP, CTX_UNIFORM, bit, False) for bit in SEGMENT_SYMBOLS]


@pytest.mark.parametrize("seed", range(8))
def test_marked_blocks_round_trip(seed):
    rng = random.Random(seed + 500)
    rows = random_block(rng, rng.randint(1, 32), rng.randint(1, 32), rng.randint(1, 15), rng.random())
    block = encode_block(rows, seed % 4, segmark=True)
    segments = [p.data for p in block.passes]
    assert decode_block(block.width, block.height, seed % 4, block.planes, segments, segmark=True) == rows
    # Each pass is a segment of its own, so a decoder that leaves the symbols unread gets the same samples
    assert decode_block(block.width, block.height, seed % 4, block.planes, segments) == rows


def test_decoder_checks_the_symbols():
    rows = random_block(random.Random(7), 16, 8, 6, 0.3)
    plain = encode_block(rows, BAND_LL)
    with pytest.raises(SegmentSymbolError):
        decode_block(16, 8, BAND_LL, plain.planes, [p.data for p in plain.passes], segmark=True)

    # a cleanup pass that ends in the wrong symbol
    planes, passes = sequential_passes([[1]], BAND_LL)
    decisions = [decision for column in passes[0][2] for decision in column]
    wrong, _ = encode_segment(decisions + [(CTX_UNIFORM, bit) for bit in (1, 0, 0, 1)])
    right, _ = encode_segment(decisions + [(CTX_UNIFORM, bit) for bit in SEGMENT_SYMBOLS])
    assert decode_block(1, 1, BAND_LL, planes, [right], segmark=True) == [[1]]
    with pytest.raises(SegmentSymbolError):
        decode_block(1, 1, BAND_LL, planes, [wrong], segmark=True)


def test_symbols_can_make_the_cut():
    rows = dense_block(random.Random(12), 32, 32, 15)
    plain = encode_block(rows, BAND_LL)
    marked = encode_block(rows, BAND_LL, segmark=True)
    assert len(marked.words) > len(plain.words) > 256
    capacity = len(plain.words)
    assert cut_block(plain, capacity) is None
    kept = cut_block(marked, capacity)
    assert kept is not None and kept < len(marked.passes)
    for coded in marked.passes[:kept]:
        words = [w for w in marked.words[:capacity] if w.pass_index == coded.index]
        assert len(words) == (len(coded.data) + WORD_BYTES - 1) // WORD_BYTES
