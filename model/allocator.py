"""Threshold search of the rate allocator."""

from model.estimator import truncation_point

NO_PASS = None


def contributions(block_records, threshold):
    """Sum of lengths and sum of truncation points of the blocks at a threshold."""
    total_length = 0
    total_points = 0
    for records in block_records:
        point, length = truncation_point(records, threshold)
        total_points += point
        total_length += length
    return total_length, total_points


def fits(block_records, threshold, budget):
    body, points = contributions(block_records, threshold)
    return body + 4 + 8 * len(block_records) + 2 * points <= budget


def search_threshold(block_records, budget, trace=None):
    """Final threshold, or NO_PASS when even 65535 does not fit. trace collects the asked thresholds."""
    asked = trace if trace is not None else []
    asked.append(0)
    if fits(block_records, 0, budget):
        return 0
    x = 0
    for bit in range(15, -1, -1):
        candidate = x | (1 << bit)
        asked.append(candidate)
        if not fits(block_records, candidate, budget):
            x = candidate
    if x == 0xFFFF:
        return NO_PASS
    return x + 1


def truncation_points(block_records, threshold):
    if threshold is NO_PASS:
        return [0] * len(block_records)
    return [truncation_point(records, threshold)[0] for records in block_records]
