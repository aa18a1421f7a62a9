"""The cluster from coefficient beats and register writes to packets."""

from dataclasses import dataclass, field

from model.allocator import search_threshold, truncation_points
from model.estimator import block_records
from model.header import BlockContribution, packet_header
from model.tier1 import BAND_HH, BAND_HL, BAND_LH, BAND_LL, cut_block, encode_block

RING_WORDS = 256
NODE_ID = 1

# register addresses
ID, TILE_ENABLE, ERROR, EPOCH, STYLE = 0x00, 0x01, 0x02, 0x03, 0x04
BUDGET, MB, WEIGHT = 0x08, 0x10, 0x18
BLOCKS, CUTS, DROPPED, PRECINCTS = 0x30, 0x31, 0x32, 0x33

# ID of release 1.3 and of the build with segmentation symbols
ID_RELEASE = 0x46543101
ID_SEGMARK = 0x46543102
STYLE_SEGMARK = 0x1

RING_WRITE, RING_READ, RING_RESPONSE = 0, 1, 2


def ring_message(kind, node, address, data):
    return (kind << 46) | (node << 40) | (address << 32) | (data & 0xFFFFFFFF)


@dataclass
class Configuration:
    """The configuration registers; a copy of it is the set a precinct is tagged with."""
    n_tiles: int = 8
    tile_enable: int = None
    budget: list = field(default_factory=lambda: [0x0800] * 8)
    mb: list = field(default_factory=lambda: [0x2D6B] * 8)
    weight: list = field(default_factory=lambda: [0x101010] * 8)
    error: int = 0
    style: int = 0
    segmark_build: bool = False

    def __post_init__(self):
        if self.tile_enable is None:
            self.tile_enable = (1 << self.n_tiles) - 1

    def write(self, address, data):
        if address == TILE_ENABLE:
            value = data & ((1 << self.n_tiles) - 1)
            if bin(value).count("1") < 3:
                self.error |= 1
            else:
                self.tile_enable = value
        elif address == ERROR:
            self.error &= ~data
        elif address == STYLE:
            self.style = data & STYLE_SEGMARK
        elif BUDGET <= address < BUDGET + 8:
            self.budget[address - BUDGET] = data & 0xFFFF
        elif MB <= address < MB + 8:
            self.mb[address - MB] = data & 0x7FFF
        elif WEIGHT <= address < WEIGHT + 8:
            self.weight[address - WEIGHT] = data & 0xFFFFFF

    def read(self, address):
        """Value of a ring-domain register; EPOCH and the status counters are not modeled."""
        if address == ID:
            return ID_SEGMARK if self.segmark_build else ID_RELEASE
        if address == TILE_ENABLE:
            return self.tile_enable
        if address == ERROR:
            return self.error
        if address == STYLE:
            return self.style
        for base, values in ((BUDGET, self.budget), (MB, self.mb), (WEIGHT, self.weight)):
            if base <= address < base + 8:
                return values[address - base]
        return 0

    def copy(self):
        return Configuration(self.n_tiles, self.tile_enable, list(self.budget), list(self.mb), list(self.weight),
                             style=self.style, segmark_build=self.segmark_build)

    @property
    def segmark(self):
        return bool(self.style & STYLE_SEGMARK)

    def enabled_tiles(self):
        return bin(self.tile_enable).count("1")

    def mb_of(self, level, slot):
        return (self.mb[level] >> (5 * slot)) & 0x1F

    def weight_of(self, level, slot):
        return (self.weight[level] >> (8 * slot)) & 0xFF


# coefficient input
@dataclass
class Slot:
    band: int
    rows: list

    @property
    def width(self):
        return len(self.rows[0]) if self.rows else 0

    @property
    def height(self):
        return len(self.rows)


@dataclass
class PrecinctInput:
    sequence: int
    level: int
    slots: list


def slot_bands(level):
    return [BAND_LL] if level == 0 else [BAND_HL, BAND_LH, BAND_HH]


def descriptor_word(precinct):
    word = (precinct.sequence & 0xFFFF) | (precinct.level << 16)
    for index, slot in enumerate(precinct.slots):
        width = slot.width if slot else 0
        height = slot.height if slot else 0
        word |= (width << (19 + 13 * index)) | (height << (26 + 13 * index))
    return word


def sign_magnitude(value):
    return (0x8000 | -value) if value < 0 else value


def from_sign_magnitude(field_value):
    magnitude = field_value & 0x7FFF
    return -magnitude if field_value & 0x8000 else magnitude


def column_beats(rows, x_range):
    """Stripe-column words of a region: stripe by stripe, column by column."""
    beats = []
    height = len(rows)
    for stripe in range((height + 3) // 4):
        for x in x_range:
            word = 0
            for row in range(4):
                y = 4 * stripe + row
                value = rows[y][x] if y < height else 0
                word |= sign_magnitude(value) << (16 * row)
            beats.append(word)
    return beats


def precinct_beats(precinct):
    """(desc, band, last, data) beats of one precinct."""
    beats = [(1, 0, 0, descriptor_word(precinct))]
    for slot in precinct.slots:
        if slot is None or slot.width == 0:
            continue
        for word in column_beats(slot.rows, range(slot.width)):
            beats.append((0, slot.band, 0, word))
    desc, band, _, data = beats[-1]
    beats[-1] = (desc, band, 1, data)
    return beats


def parse_beats(beats):
    """Precincts from input beats, with the index of each descriptor beat."""
    precincts = []
    index = 0
    while index < len(beats):
        desc, _, _, word = beats[index]
        assert desc, "data beat outside a precinct"
        start = index
        level = (word >> 16) & 7
        sizes = [((word >> (19 + 13 * s)) & 0x7F, (word >> (26 + 13 * s)) & 0x3F) for s in range(3)]
        bands = slot_bands(level)
        index += 1
        slots = []
        for slot_number, (width, height) in enumerate(sizes):
            if width == 0 or slot_number >= len(bands):
                slots.append(None)
                continue
            rows = [[0] * width for _ in range(height)]
            for stripe in range((height + 3) // 4):
                for x in range(width):
                    data = beats[index][3]
                    index += 1
                    for row in range(4):
                        if 4 * stripe + row < height:
                            rows[4 * stripe + row][x] = from_sign_magnitude((data >> (16 * row)) & 0xFFFF)
            slots.append(Slot(bands[slot_number], rows))
        precincts.append((start, PrecinctInput(word & 0xFFFF, level, slots)))
    return precincts


# code-blocks
@dataclass
class Block:
    number: int
    slot: int
    band: int
    rows: list
    coded: object = None
    capacity: int = RING_WORDS
    kept: int = 0
    cut: bool = False
    records: list = field(default_factory=list)
    truncation: int = 0
    tile: int = None
    descriptor: int = None

    @property
    def width(self):
        return len(self.rows[0])

    @property
    def height(self):
        return len(self.rows)

    def words_written(self):
        return min(len(self.coded.words), self.capacity)

    def body(self, passes):
        return b"".join(coded.data for coded in self.coded.passes[:passes])


def block_descriptor(width, height, band, level, weight, number, slot, segmark=False):
    """Load-chain descriptor of one block; bit 31 carries the precinct's SEGMARK."""
    return (width | (height << 6) | (band << 12) | (level << 14) | (weight << 17) | (number << 25) | (slot << 28) |
            (int(segmark) << 31))


def precinct_blocks(precinct):
    blocks = []
    for slot_number, slot in enumerate(precinct.slots):
        if slot is None or slot.width == 0:
            continue
        blocks.append(Block(2 * slot_number, slot_number, slot.band, [row[:32] for row in slot.rows]))
        if slot.width > 32:
            blocks.append(Block(2 * slot_number + 1, slot_number, slot.band, [row[32:] for row in slot.rows]))
    return blocks


def assign_tiles(block_numbers, tile_enable, last_tile):
    """A tile for each block by plain rotation after the last one chosen, keeping the pairing rule:
    below six tiles, block k + 3 follows block k. The distributor chooses by outstanding work instead;
    the packets depend only on the pairing, so either choice gives the same stream."""
    enabled = [tile for tile in range(8) if tile_enable >> tile & 1]
    order = sorted(enabled, key=lambda tile: (tile <= last_tile, tile))
    assignment = {}
    for number in sorted(block_numbers):
        if len(enabled) < 6 and number - 3 in assignment:
            assignment[number] = assignment[number - 3]
            continue
        assignment[number] = order.pop(0)
        last_tile = assignment[number]
    return assignment, last_tile


def code_blocks(blocks, enabled_tiles, parity_of=lambda block: 0, segmark=False):
    """Code every block and apply the ring capacity. With fewer than six tiles the pair k, k + 3
    shares one ring, and block k, loaded first, is coded first."""
    by_number = {block.number: block for block in blocks}
    for block in sorted(blocks, key=lambda b: b.number):
        block.coded = encode_block(block.rows, block.band, parity_of(block), segmark)
        block.capacity = RING_WORDS
        partner = by_number.get(block.number - 3)
        if enabled_tiles < 6 and partner is not None:
            block.capacity = RING_WORDS - partner.words_written()
        kept = cut_block(block.coded, block.capacity)
        block.cut = kept is not None
        block.kept = kept if block.cut else len(block.coded.passes)


@dataclass
class PacketResult:
    sequence: int
    level: int
    configuration_number: int
    budget: int
    threshold: object
    blocks: list
    header: bytes
    body: bytes

    @property
    def data(self):
        return self.header + self.body


def allocate_precinct(precinct, configuration, configuration_number=0, enabled_tiles=None,
                      parity_of=lambda block: 0, precinct_slot=0):
    level = precinct.level
    blocks = precinct_blocks(precinct)
    tiles = configuration.enabled_tiles() if enabled_tiles is None else enabled_tiles
    code_blocks(blocks, tiles, parity_of, configuration.segmark)
    for block in blocks:
        if block.coded.planes > configuration.mb_of(level, block.slot):
            raise ValueError(f"block {block.number} has {block.coded.planes} planes, over its M_b")
        weight = configuration.weight_of(level, block.slot)
        block.descriptor = block_descriptor(block.width, block.height, block.band, level, weight, block.number,
                                            precinct_slot, configuration.segmark)
        block.records = block_records(block.coded.passes[:block.kept], weight)
    budget = configuration.budget[level]
    threshold = search_threshold([block.records for block in blocks], budget)
    for block, point in zip(blocks, truncation_points([block.records for block in blocks], threshold)):
        block.truncation = point
    header = packet_header(header_bands(blocks, configuration, level))
    body = b"".join(block.body(block.truncation) for block in blocks)
    return PacketResult(precinct.sequence, level, configuration_number, budget, threshold, blocks, header, body)


def header_bands(blocks, configuration, level):
    bands = []
    for slot_number in range(3):
        band = []
        for block in blocks:
            if block.slot == slot_number:
                zero_planes = configuration.mb_of(level, slot_number) - block.coded.planes
                lengths = [len(coded.data) for coded in block.coded.passes[:block.truncation]]
                band.append(BlockContribution(zero_planes, lengths))
        bands.append(band)
    return bands


def packet_words(data):
    """(first, last, bytes, word) for the packet link."""
    words = []
    count = (len(data) + 7) // 8
    for index in range(count):
        chunk = data[8 * index:8 * index + 8]
        last = index == count - 1
        valid = len(chunk) % 8 if last else 0
        words.append((int(index == 0), int(last), valid, int.from_bytes(chunk.ljust(8, b"\0"), "big")))
    return words


@dataclass
class ClusterResult:
    packets: list
    words: list
    decisions: int
    decisions_max: int
    blocks: int
    cuts: int
    configuration: Configuration


def run_cluster(beats, writes, n_tiles=6, segmark_build=False):
    """beats: (desc, band, last, data); writes: (beat index, address, data), applied in order
    before the beat with that index. Each precinct uses the configuration in effect at its
    descriptor; the configuration number counts the write groups with a non-zero beat index."""
    configuration = Configuration(n_tiles, segmark_build=segmark_build)
    pending = sorted(enumerate(writes), key=lambda item: (item[1][0], item[0]))
    position = 0
    groups = set()
    packets = []
    last_tile = -1
    for start, precinct in parse_beats(beats):
        while position < len(pending) and pending[position][1][0] <= start:
            _, (index, address, data) = pending[position]
            configuration.write(address, data)
            if index > 0:
                groups.add(index)
            position += 1
        packet = allocate_precinct(precinct, configuration.copy(), len(groups), precinct_slot=len(packets) % 8)
        tiles, last_tile = assign_tiles([b.number for b in packet.blocks], configuration.tile_enable, last_tile)
        for block in packet.blocks:
            block.tile = tiles[block.number]
        packets.append(packet)
    words = [word for packet in packets for word in packet_words(packet.data)]
    all_blocks = [block for packet in packets for block in packet.blocks]
    decisions = sum(decisions_taken(block) for block in all_blocks)
    decisions_max = sum(block.coded.decisions() for block in all_blocks)
    cuts = sum(block.cut for block in all_blocks)
    return ClusterResult(packets, words, decisions, decisions_max, len(all_blocks), cuts, configuration)


def decisions_taken(block):
    """Decisions of a block; for a cut block, those before the entry that found the ring full."""
    coded = block.coded
    entries = coded.entries
    if block.cut:
        entries = entries[:coded.words[block.capacity].entry]
    return sum(1 for entry in entries if not entry.end)
