import random

import pytest

from model import mq
from model.mq import MQDecoder, MQEncoder, encode_segment

# ITU-T T.88, Annex H.2 (test sequence for the arithmetic coder): 256 decisions in one context
# starting in state 0, packed most significant bit first, and the coded data.
H2_DECISIONS = bytes([
    0x00, 0x02, 0x00, 0x51, 0x00, 0x00, 0x00, 0xC0, 0x03, 0x52, 0x87, 0x2A, 0xAA, 0xAA, 0xAA, 0xAA,
    0x82, 0xC0, 0x20, 0x00, 0xFC, 0xD7, 0x9E, 0xF6, 0xBF, 0x7F, 0xED, 0x90, 0x4F, 0x46, 0xA3, 0xBF,
])
H2_CODED = bytes([
    0x84, 0xC7, 0x3B, 0xFC, 0xE1, 0xA1, 0x43, 0x04, 0x02, 0x20, 0x00, 0x00, 0x41, 0x0D, 0xBB, 0x86,
    0xF4, 0x31, 0x7F, 0xFF, 0x88, 0xFF, 0x37, 0x47, 0x1A, 0xDB, 0x6A, 0xDF, 0xFF, 0xAC,
])


def h2_bits():
    return [(byte >> shift) & 1 for byte in H2_DECISIONS for shift in range(7, -1, -1)]


def encode_h2():
    encoder = MQEncoder(states=[[0, 0]])
    for bit in h2_bits():
        encoder.encode(0, bit)
    return encoder.flush_standard()


def test_encoder_matches_published_sequence():
    # The flush of ITU-T T.800, C.2.9 drops the final 0xFF that T.88 keeps before its 0xAC.
    assert encode_h2() == H2_CODED[:28]


def test_decoder_matches_published_sequence():
    decoder = MQDecoder(H2_CODED, states=[[0, 0]])
    assert [decoder.decode(0) for _ in range(256)] == h2_bits()


def test_sequence_check_catches_a_wrong_table_row(monkeypatch):
    table = list(mq.QE_TABLE)
    table[20] = (0x3101,) + table[20][1:]
    monkeypatch.setattr(mq, "QE_TABLE", tuple(table))
    assert encode_h2() != H2_CODED[:28]


def random_decisions(rng, count):
    skew = rng.random()
    return [(rng.randrange(19), int(rng.random() < skew)) for _ in range(count)]


@pytest.mark.parametrize("seed", range(40))
def test_predictable_termination_round_trip(seed):
    rng = random.Random(seed)
    decisions = random_decisions(rng, rng.choice([1, 2, 5, 30, 300, 3000]))
    data, events = encode_segment(decisions)
    assert not data.endswith(b"\xff")
    decoder = MQDecoder(data)
    assert [decoder.decode(context) for context, _ in decisions] == [bit for _, bit in decisions]
    assert len(events) == len(decisions) + 1


def test_empty_segment_has_no_bytes():
    data, events = encode_segment([])
    assert data == b""
    assert list(events[0]) == []


@pytest.mark.parametrize("seed", range(10))
def test_every_byte_becomes_final_once_in_order(seed):
    rng = random.Random(seed)
    data, events = encode_segment(random_decisions(rng, 2000))
    finals = [position for event in events for position in event]
    assert finals == list(range(len(data)))


def test_carry_changes_only_the_open_byte():
    rng = random.Random(1)
    carries = 0
    for _ in range(20):
        encoder = MQEncoder()
        skew = rng.random()
        for _ in range(2000):
            before = bytes(encoder.out)
            finals = encoder.encode(rng.randrange(19), int(rng.random() < skew))
            if before and encoder.out[:len(before)] != before:
                carries += 1
                assert encoder.out[:len(before) - 1] == before[:-1]
                assert finals.start == len(before) - 1
    assert carries > 0
