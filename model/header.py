"""Packet header of one precinct and one quality layer (ITU-T T.800, Annex B.10)."""

from dataclasses import dataclass


class BitWriter:
    """Header bits, most significant first; a byte after 0xFF carries only seven bits."""

    def __init__(self):
        self.data = bytearray()
        self.current = 0
        self.free = 8

    def put(self, bit):
        self.current = (self.current << 1) | bit
        self.free -= 1
        if self.free == 0:
            self._emit()

    def put_bits(self, value, count):
        for shift in range(count - 1, -1, -1):
            self.put((value >> shift) & 1)

    def _emit(self):
        self.data.append(self.current)
        self.free = 7 if self.current == 0xFF else 8
        self.current = 0

    def flush(self):
        """Pad with zeros to a byte boundary; a last byte 0xFF is followed by 0x00."""
        if self.free < (7 if self.data and self.data[-1] == 0xFF else 8):
            self.current <<= self.free
            self.free = 0
            self._emit()
        if self.data and self.data[-1] == 0xFF:
            self.data.append(0)
        return bytes(self.data)


class TagTree:
    """Tag tree over a grid of leaves, coded as in ITU-T T.800, B.10.2."""

    def __init__(self, width, height, values):
        self.levels = []
        level = [[values[y * width + x] for x in range(width)] for y in range(height)]
        self.levels.append(level)
        while width > 1 or height > 1:
            width, height = (width + 1) // 2, (height + 1) // 2
            below = self.levels[-1]
            level = [[min(below[y2][x2]
                          for y2 in range(2 * y, min(2 * y + 2, len(below)))
                          for x2 in range(2 * x, min(2 * x + 2, len(below[0]))))
                      for x in range(width)] for y in range(height)]
            self.levels.append(level)
        self.low = [[[0] * len(row) for row in level] for level in self.levels]
        self.known = [[[False] * len(row) for row in level] for level in self.levels]

    def encode(self, writer, leaf_x, leaf_y, threshold):
        path = []
        x, y = leaf_x, leaf_y
        for depth in range(len(self.levels)):
            path.append((depth, x, y))
            x, y = x // 2, y // 2
        low = 0
        for depth, x, y in reversed(path):
            if low > self.low[depth][y][x]:
                self.low[depth][y][x] = low
            else:
                low = self.low[depth][y][x]
            value = self.levels[depth][y][x]
            while low < threshold:
                if low >= value:
                    if not self.known[depth][y][x]:
                        writer.put(1)
                        self.known[depth][y][x] = True
                    break
                writer.put(0)
                low += 1
            self.low[depth][y][x] = low


def put_pass_count(writer, count):
    """ITU-T T.800, Table B.4."""
    if count == 1:
        writer.put_bits(0, 1)
    elif count == 2:
        writer.put_bits(0b10, 2)
    elif count <= 5:
        writer.put_bits(0b1100 | (count - 3), 4)
    elif count <= 36:
        writer.put_bits(0b111100000 | (count - 6), 9)
    else:
        writer.put_bits(0xFF80 | (count - 37), 16)


def length_increment(lengths, lblock):
    """Smallest increment that lets every single-pass segment length fit in Lblock bits."""
    return max([0] + [max(1, length.bit_length()) - lblock for length in lengths])


@dataclass
class BlockContribution:
    zero_planes: int
    lengths: list

    @property
    def included(self):
        return len(self.lengths) > 0


def packet_header(bands):
    """Header bytes for bands given as lists of BlockContribution in raster order (one row)."""
    if not any(block.included for band in bands for block in band):
        return bytes([0])
    writer = BitWriter()
    writer.put(1)
    for band in bands:
        if not band:
            continue
        width = len(band)
        inclusion = TagTree(width, 1, [0 if block.included else 1 for block in band])
        zero_planes = TagTree(width, 1, [block.zero_planes for block in band])
        for x, block in enumerate(band):
            inclusion.encode(writer, x, 0, 1)
            if not block.included:
                continue
            zero_planes.encode(writer, x, 0, 999)
            put_pass_count(writer, len(block.lengths))
            lblock = 3
            increment = length_increment(block.lengths, lblock)
            writer.put_bits((1 << (increment + 1)) - 2, increment + 1)
            lblock += increment
            for length in block.lengths:
                writer.put_bits(length, lblock)
    return writer.flush()
