"""Pass distortion, slopes and the convex-hull records of one code-block."""

from dataclasses import dataclass

SLOPE_MAX = 65535
RECORD_ON_HULL = 1 << 27


def to_distortion(value):
    """16-bit number ((e + 1) << 10 | m) for the leading-one position e and the ten bits m below it."""
    if value == 0:
        return 0
    exponent = value.bit_length() - 1
    mantissa = ((value << 10) >> exponent) & 0x3FF
    return ((exponent + 1) << 10) | mantissa


def distortion_value(number):
    """The real value a distortion number stands for (for tests)."""
    if number == 0:
        return 0
    exponent = (number >> 10) - 1
    return (1024 + (number & 0x3FF)) * 2.0 ** (exponent - 10)


def add_distortion(a, b):
    if a == 0:
        return b
    if b == 0:
        return a
    exponent_a, exponent_b = (a >> 10) - 1, (b >> 10) - 1
    mantissa_a, mantissa_b = 1024 + (a & 0x3FF), 1024 + (b & 0x3FF)
    if exponent_a < exponent_b:
        exponent_a, exponent_b = exponent_b, exponent_a
        mantissa_a, mantissa_b = mantissa_b, mantissa_a
    total = mantissa_a + (mantissa_b >> (exponent_a - exponent_b))
    if total >= 2048:
        total >>= 1
        exponent_a += 1
    return ((exponent_a + 1) << 10) | (total - 1024)


def log_length(length):
    exponent = length.bit_length() - 1
    mantissa = ((length << 10) >> exponent) & 0x3FF
    return (exponent << 10) | mantissa


def slope(distortion, length):
    if length == 0:
        return SLOPE_MAX
    if distortion == 0:
        return 0
    return min(SLOPE_MAX, (distortion - 1024) - log_length(length) + 16384)


def pass_distortion(weight, n_sig, n_ref, plane):
    return to_distortion(weight * (8 * n_sig + n_ref) * 4 ** plane)


@dataclass
class HullPoint:
    pass_index: int
    distortion: int
    length: int
    slope: int


class Hull:
    """Records of one block, built pass by pass. The slope function can be replaced so that the
    merge rule can be checked with plain numbers."""

    def __init__(self, slope_function=slope, add_function=add_distortion):
        self.slope_function = slope_function
        self.add_function = add_function
        self.points = []
        self.records = []
        self.cumulative = 0

    def add_pass(self, distortion, length):
        index = len(self.records)
        self.cumulative += length
        segment_distortion, segment_length = distortion, length
        segment_slope = self.slope_function(segment_distortion, segment_length)
        while self.points and segment_slope >= self.points[-1].slope:
            point = self.points.pop()
            self.records[point.pass_index] &= ~RECORD_ON_HULL
            segment_distortion = self.add_function(segment_distortion, point.distortion)
            segment_length += point.length
            segment_slope = self.slope_function(segment_distortion, segment_length)
        self.points.append(HullPoint(index, segment_distortion, segment_length, segment_slope))
        self.records.append(RECORD_ON_HULL | (self.cumulative << 16) | segment_slope)
        return self.records[-1]


def record_fields(record):
    return bool(record & RECORD_ON_HULL), (record >> 16) & 0x7FF, record & 0xFFFF


def block_records(passes, weight):
    """Records of the given passes (objects with plane, n_sig, n_ref and data)."""
    hull = Hull()
    for coded in passes:
        hull.add_pass(pass_distortion(weight, coded.n_sig, coded.n_ref, coded.plane), len(coded.data))
    return hull.records


def truncation_point(records, threshold):
    """(n, bytes): one more than the last on-hull pass with slope >= threshold, and its cumulative length."""
    point = 0
    for index, record in enumerate(records):
        on_hull, _, record_slope = record_fields(record)
        if on_hull and record_slope >= threshold:
            point = index + 1
    if point == 0:
        return 0, 0
    return point, record_fields(records[point - 1])[1]
