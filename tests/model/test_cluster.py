import random

from model.cluster import (BUDGET, ID, ID_RELEASE, ID_SEGMARK, MB, STYLE, TILE_ENABLE, Configuration, PrecinctInput,
                           Slot, allocate_precinct, assign_tiles, block_descriptor, descriptor_word, packet_words,
                           parse_beats, precinct_beats, run_cluster)
from model.gen_vectors import random_block
from model.tier1 import BAND_HH, BAND_HL, BAND_LH, BAND_LL


def level_one_precinct(rng, sequence, sizes, planes=5):
    bands = (BAND_HL, BAND_LH, BAND_HH)
    slots = [Slot(band, random_block(rng, w, h, planes, 0.3)) if w else None for band, (w, h) in zip(bands, sizes)]
    return PrecinctInput(sequence, 1, slots)


def test_descriptor_fields():
    rng = random.Random(1)
    precinct = level_one_precinct(rng, 0x1234, [(64, 32), (0, 0), (5, 3)])
    word = descriptor_word(precinct)
    assert word & 0xFFFF == 0x1234
    assert (word >> 16) & 7 == 1
    assert ((word >> 19) & 0x7F, (word >> 26) & 0x3F) == (64, 32)
    assert ((word >> 32) & 0x7F, (word >> 39) & 0x3F) == (0, 0)
    assert ((word >> 45) & 0x7F, (word >> 52) & 0x3F) == (5, 3)
    assert word >> 58 == 0


def test_beats_round_trip():
    rng = random.Random(2)
    precincts = [level_one_precinct(rng, 0, [(40, 7), (33, 32), (1, 1)]),
                 PrecinctInput(1, 0, [Slot(BAND_LL, [[-0x7FFF, 3, 0]]), None, None])]
    beats = [beat for precinct in precincts for beat in precinct_beats(precinct)]
    assert len(beats) == 1 + 2 * 40 + 8 * 33 + 1 + 1 + 3
    assert [b[2] for b in beats].count(1) == 2
    assert beats[1][1] == BAND_HL and beats[-5][1] == BAND_HH
    parsed = parse_beats(beats)
    assert [start for start, _ in parsed] == [0, len(beats) - 4]
    for (_, got), expected in zip(parsed, precincts):
        assert [s.rows if s else None for s in got.slots] == [s.rows if s else None for s in expected.slots]


def test_sign_magnitude_beat():
    precinct = PrecinctInput(0, 0, [Slot(BAND_LL, [[-5], [7], [0], [-1]]), None, None])
    assert precinct_beats(precinct)[1][3] == 0x8005 | (7 << 16) | (0x8001 << 48)


def test_refused_tile_enable():
    configuration = Configuration()
    configuration.write(TILE_ENABLE, 0b11)
    assert configuration.tile_enable == 0xFF and configuration.error & 1
    configuration.write(TILE_ENABLE, 0b111)
    assert configuration.tile_enable == 0b111


def test_pairs_share_one_ring():
    rng = random.Random(3)
    big = [[rng.randint(-0x3FF, 0x3FF) for _ in range(64)] for _ in range(32)]
    precinct = PrecinctInput(0, 1, [Slot(BAND_HL, big), Slot(BAND_LH, [row[:] for row in big]), None])
    configuration = Configuration()
    configuration.mb[1] = 0x7FFF
    alone = {b.number: b for b in allocate_precinct(precinct, configuration, enabled_tiles=8).blocks}
    paired = {b.number: b for b in allocate_precinct(precinct, configuration, enabled_tiles=3).blocks}
    assert not any(b.cut for b in alone.values())
    assert paired[3].capacity == 256 - len(paired[0].coded.words)
    assert paired[3].cut and paired[3].kept < alone[3].kept
    assert paired[1].capacity == 256 and not paired[1].cut


def test_configuration_taken_at_the_descriptor():
    rng = random.Random(4)
    precincts = [level_one_precinct(rng, n, [(40, 8), (20, 8), (0, 0)]) for n in range(4)]
    beats = []
    starts = []
    for precinct in precincts:
        starts.append(len(beats))
        beats += precinct_beats(precinct)
    writes = [(0, BUDGET + 1, 500), (starts[2], BUDGET + 1, 200), (starts[2], MB + 1, 9 | (10 << 5))]
    result = run_cluster(beats, writes)
    assert [p.budget for p in result.packets] == [500, 500, 200, 200]
    assert [p.configuration_number for p in result.packets] == [0, 0, 1, 1]
    for packet in result.packets:
        assert len(packet.data) <= packet.budget
    assert result.words[0][0] == 1 and sum(w[1] for w in result.words) == 4


def test_empty_precinct_packet():
    precinct = PrecinctInput(0, 0, [Slot(BAND_LL, [[0] * 64 for _ in range(32)]), None, None])
    packet = allocate_precinct(precinct, Configuration())
    assert packet.data == b"\x00"
    assert packet_words(packet.data) == [(1, 1, 1, 0)]


def test_packet_words_count_bytes():
    words = packet_words(bytes(range(17)))
    assert [(w[0], w[1], w[2]) for w in words] == [(1, 0, 0), (0, 0, 0), (0, 1, 1)]
    assert words[0][3] == 0x0001020304050607
    assert packet_words(bytes(16))[-1][2] == 0


def test_tile_assignment():
    assert assign_tiles(range(6), 0xFF, -1) == ({0: 0, 1: 1, 2: 2, 3: 3, 4: 4, 5: 5}, 5)
    assert assign_tiles(range(6), 0xFF, 5) == ({0: 6, 1: 7, 2: 0, 3: 1, 4: 2, 5: 3}, 3)
    tiles, last = assign_tiles(range(6), 0b10110, 2)
    assert tiles == {0: 4, 1: 1, 2: 2, 3: 4, 4: 1, 5: 2} and last == 2
    tiles, _ = assign_tiles([0, 2, 4, 5], 0b11111, 4)
    assert tiles == {0: 0, 2: 1, 4: 2, 5: 1}


def test_style_register():
    configuration = Configuration()
    assert configuration.read(STYLE) == 0 and not configuration.segmark
    configuration.write(STYLE, 0xFFFF_FFFF)
    assert configuration.read(STYLE) == 1 and configuration.segmark
    assert configuration.copy().segmark
    configuration.write(STYLE, 0xFFFF_FFFE)
    assert configuration.read(STYLE) == 0 and not configuration.segmark


def test_identity_of_the_build():
    assert Configuration().read(ID) == ID_RELEASE == 0x46543101
    assert Configuration(segmark_build=True).read(ID) == ID_SEGMARK == 0x46543102
    assert Configuration(segmark_build=True).copy().read(ID) == ID_SEGMARK
    assert run_cluster([], [], segmark_build=True).configuration.read(ID) == ID_SEGMARK
    assert run_cluster([], []).configuration.read(ID) == ID_RELEASE


def test_block_descriptor_fields():
    word = block_descriptor(32, 7, BAND_HH, 5, 0xA5, 3, 6)
    assert (word & 0x3F, (word >> 6) & 0x3F, (word >> 12) & 3, (word >> 14) & 7) == (32, 7, BAND_HH, 5)
    assert ((word >> 17) & 0xFF, (word >> 25) & 7, (word >> 28) & 7, word >> 31) == (0xA5, 3, 6, 0)
    assert block_descriptor(32, 7, BAND_HH, 5, 0xA5, 3, 6, segmark=True) == word | (1 << 31)


def test_style_taken_at_the_descriptor():
    rng = random.Random(5)
    precincts = [level_one_precinct(rng, n, [(40, 8), (20, 8), (0, 0)]) for n in range(5)]
    beats = []
    starts = []
    for precinct in precincts:
        starts.append(len(beats))
        beats += precinct_beats(precinct)
    writes = [(0, BUDGET + 1, 0xFFFF), (starts[1], STYLE, 1), (starts[3], STYLE, 0xFFFF_FFFE)]
    marked = run_cluster(beats, writes)
    plain = run_cluster(beats, writes[:1])
    flags = [0, 1, 1, 0, 0]
    assert [p.configuration_number for p in marked.packets] == [0, 1, 1, 2, 2]
    for flag, ours, theirs in zip(flags, marked.packets, plain.packets):
        for block, reference in zip(ours.blocks, theirs.blocks):
            assert block.coded.segmark == bool(flag) and block.descriptor >> 31 == flag
            assert block.coded.decisions() == reference.coded.decisions() + 4 * flag * reference.coded.planes
            assert block.records != reference.records or not flag
        assert (ours.data == theirs.data) == (not flag)
    assert marked.decisions == plain.decisions + 4 * sum(b.coded.planes for p in marked.packets[1:3] for b in p.blocks)
    assert marked.configuration.segmark is False
