import random

from model.allocator import NO_PASS, contributions, fits, search_threshold
from model.estimator import Hull


def random_records(rng):
    blocks = []
    for _ in range(rng.randint(1, 6)):
        hull = Hull()
        for _ in range(rng.randint(0, 12)):
            hull.add_pass(rng.choice([0, rng.randint(1024, 40000)]), rng.choice([0, rng.randint(1, 200)]))
        blocks.append(hull.records)
    return blocks


def test_threshold_is_the_lowest_that_fits():
    rng = random.Random(3)
    checked = 0
    for _ in range(60):
        blocks = random_records(rng)
        budget = rng.randint(10, 1500)
        threshold = search_threshold(blocks, budget)
        if threshold is NO_PASS:
            assert not fits(blocks, 65535, budget)
            continue
        assert fits(blocks, threshold, budget)
        if threshold > 0:
            assert not fits(blocks, threshold - 1, budget)
            checked += 1
    assert checked > 10


def test_search_asks_zero_first_then_sixteen_bits():
    blocks = [[(1 << 27) | (500 << 16) | 30000]]
    asked = []
    assert search_threshold(blocks, 10_000, asked) == 0 and asked == [0]
    asked = []
    assert search_threshold(blocks, 100, asked) == 30001
    assert asked[0] == 0 and asked[1:4] == [0x8000, 0x4000, 0x6000] and len(asked) == 17


def test_budget_counts_header_bound():
    blocks = [[(1 << 27) | (100 << 16) | 20000], []]
    assert contributions(blocks, 0) == (100, 1)
    assert fits(blocks, 0, 100 + 4 + 16 + 2)
    assert not fits(blocks, 0, 100 + 4 + 16 + 1)
