import random

from model.estimator import (Hull, add_distortion, block_records, distortion_value, log_length, pass_distortion,
                             record_fields, slope, to_distortion, truncation_point)
from model.gen_vectors import random_block
from model.tier1 import encode_block


def test_distortion_numbers():
    assert to_distortion(0) == 0
    assert to_distortion(1) == 1 << 10
    assert to_distortion(3) == (2 << 10) | 512
    assert to_distortion(0b1011_0000_1111) == (12 << 10) | 0b0110_0001_11
    assert to_distortion(1 << 48) == 49 << 10
    assert distortion_value(to_distortion(1000)) == 1000


def test_addition_truncates():
    assert add_distortion(to_distortion(1024), to_distortion(1024)) == to_distortion(2048)
    assert add_distortion(to_distortion(2047), to_distortion(1)) == to_distortion(2048)
    # 0x7FF + 0x7FF = 0xFFE, renormalised with the low bit dropped
    assert add_distortion(to_distortion(0x7FF), to_distortion(0x7FF)) == to_distortion(0xFFE)
    assert add_distortion(to_distortion(1 << 20), to_distortion(1)) == to_distortion(1 << 20)
    assert add_distortion(0, to_distortion(5)) == to_distortion(5)


def test_slope_rules():
    assert slope(to_distortion(100), 0) == 65535
    assert slope(0, 10) == 0
    assert log_length(4) == 2 << 10
    assert slope(to_distortion(4096), 4) == (12 << 10) - (2 << 10) + 16384
    assert slope(to_distortion(1 << 48), 1) == 65535


def test_pass_distortion():
    assert pass_distortion(16, 3, 5, 2) == to_distortion(16 * 29 * 16)


def test_hull_merges_a_rising_slope():
    # slopes 900, 500, 60 and 300: the pass at 60 leaves the hull and merges with the next
    hull = Hull(slope_function=lambda d, r: d // r, add_function=lambda a, b: a + b)
    for distortion in (9000, 5000, 600, 3000):
        hull.add_pass(distortion, 10)
    on_hull = [record_fields(r)[0] for r in hull.records]
    slopes = [record_fields(r)[2] for r in hull.records]
    assert on_hull == [True, True, False, True]
    assert slopes == [900, 500, 60, 180]
    assert truncation_point(hull.records, 200) == (2, 20)
    assert truncation_point(hull.records, 100) == (4, 40)
    assert truncation_point(hull.records, 901) == (0, 0)


def test_hull_slopes_fall_along_real_blocks():
    rng = random.Random(9)
    merged = 0
    for seed in range(6):
        block = encode_block(random_block(rng, 32, 16, 8, 0.5), seed % 4)
        records = block_records(block.passes, 0x10 + seed)
        fields = [record_fields(r) for r in records]
        hull = [s for on, _, s in fields if on]
        assert all(a > b for a, b in zip(hull, hull[1:]))
        assert fields[-1][0]
        assert [length for _, length, _ in fields] == [sum(block.lengths[:i + 1]) for i in range(len(fields))]
        merged += sum(1 for on, _, _ in fields if not on)
    assert merged > 0
