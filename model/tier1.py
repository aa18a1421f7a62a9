"""Code-block coder and decoder with the style RESET, RESTART, CAUSAL and ERTERM (ITU-T T.800, Annex D), and
optionally SEGMARK."""

from dataclasses import dataclass, field

from model.mq import CTX_RL, CTX_UNIFORM, MQDecoder, MQEncoder

SPP, MRP, CUP = "SPP", "MRP", "CUP"
KIND_CODE = {SPP: 0, MRP: 1, CUP: 2}
BAND_LL, BAND_HL, BAND_LH, BAND_HH = 0, 1, 2, 3
WORD_BYTES = 7
# segmentation symbol at the end of every cleanup pass (ITU-T T.800, D.5)
SEGMENT_SYMBOLS = (1, 0, 1, 0)

# sign context and XOR bit by (horizontal, vertical) contribution (ITU-T T.800, Table D.3)
SIGN_CONTEXT = {
    (1, 1): (13, 0), (1, 0): (12, 0), (1, -1): (11, 0),
    (0, 1): (10, 0), (0, 0): (9, 0), (0, -1): (10, 1),
    (-1, 1): (11, 1), (-1, 0): (12, 1), (-1, -1): (13, 1),
}


def zero_coding_context(h, v, d, band):
    """ITU-T T.800, Table D.1. The HL table is the LL table with H and V exchanged."""
    if band == BAND_HH:
        hv = h + v
        if d >= 3:
            return 8
        if d == 2:
            return 7 if hv >= 1 else 6
        if d == 1:
            return 5 if hv >= 2 else 4 if hv == 1 else 3
        return 2 if hv >= 2 else 1 if hv == 1 else 0
    if band == BAND_HL:
        h, v = v, h
    if h == 2:
        return 8
    if h == 1:
        if v >= 1:
            return 7
        return 6 if d >= 1 else 5
    if v == 2:
        return 4
    if v == 1:
        return 3
    return 2 if d >= 2 else 1 if d == 1 else 0


def plane_count(magnitude):
    return magnitude.bit_length()


def pass_layout(planes):
    """(plane, kind) of every pass of a block with the given number of magnitude bit-planes."""
    if planes == 0:
        return []
    layout = [(planes - 1, CUP)]
    for plane in range(planes - 2, -1, -1):
        layout += [(plane, SPP), (plane, MRP), (plane, CUP)]
    return layout


class BlockState:
    """Significance state of one block and the three passes in their standard order. With
    magnitudes given it encodes (the decision value is the block's bit); without, the code
    function decodes and the state collects the magnitudes."""

    def __init__(self, width, height, band, magnitudes=None, signs=None):
        self.width = width
        self.height = height
        self.band = band
        self.encoding = magnitudes is not None
        self.magnitude = magnitudes or [[0] * width for _ in range(height)]
        self.negative = signs or [[0] * width for _ in range(height)]
        self.significant = [[False] * width for _ in range(height)]
        self.refined = [[False] * width for _ in range(height)]
        self.visited = [[False] * width for _ in range(height)]
        self.lowest = [[0] * width for _ in range(height)]
        self.plane = 0
        self.code = None
        self.column = 0
        self.n_sig = 0
        self.n_ref = 0

    # neighbourhood
    def _neighbour(self, y, x, row):
        """Significance and sign of (y, x) as seen from a coefficient in the given row."""
        if y < 0 or x < 0 or y >= self.height or x >= self.width:
            return 0, 0
        # stripe-causal: the stripe below counts as insignificant
        if y > row and row % 4 == 3:
            return 0, 0
        if not self.significant[y][x]:
            return 0, 0
        return 1, -1 if self.negative[y][x] else 1

    def _counts(self, y, x):
        sig = lambda dy, dx: self._neighbour(y + dy, x + dx, y)[0]
        h = sig(0, -1) + sig(0, 1)
        v = sig(-1, 0) + sig(1, 0)
        d = sig(-1, -1) + sig(-1, 1) + sig(1, -1) + sig(1, 1)
        return h, v, d

    def zc_context(self, y, x):
        return zero_coding_context(*self._counts(y, x), self.band)

    def sign_context(self, y, x):
        value = lambda dy, dx: self._neighbour(y + dy, x + dx, y)[1]
        h = max(-1, min(1, value(0, -1) + value(0, 1)))
        v = max(-1, min(1, value(-1, 0) + value(1, 0)))
        return SIGN_CONTEXT[(h, v)]

    def mr_context(self, y, x):
        if self.refined[y][x]:
            return 16
        return 15 if sum(self._counts(y, x)) else 14

    # coding steps
    def _bit(self, y, x, plane):
        return (self.magnitude[y][x] >> plane) & 1 if self.encoding else None

    def _magnitude_decision(self, context, y, x, plane):
        bit = self.code(context, self._bit(y, x, plane))
        if bit and not self.encoding:
            self.magnitude[y][x] |= 1 << plane
        return bit

    def _sign_decision(self, y, x):
        context, flip = self.sign_context(y, x)
        value = self.negative[y][x] ^ flip if self.encoding else None
        bit = self.code(context, value)
        if not self.encoding:
            self.negative[y][x] = bit ^ flip
        self.significant[y][x] = True
        self.lowest[y][x] = self.plane
        self.n_sig += 1

    def stripes(self):
        return (self.height + 3) // 4

    def stripe_rows(self, stripe):
        return range(4 * stripe, min(4 * stripe + 4, self.height))

    def columns(self):
        for stripe in range(self.stripes()):
            for x in range(self.width):
                self.column = stripe * self.width + x
                yield stripe, x

    def significance_pass(self, plane):
        for stripe, x in self.columns():
            for y in self.stripe_rows(stripe):
                if self.significant[y][x] or self.zc_context(y, x) == 0:
                    continue
                self.visited[y][x] = True
                if self._magnitude_decision(self.zc_context(y, x), y, x, plane):
                    self._sign_decision(y, x)

    def refinement_pass(self, plane):
        for stripe, x in self.columns():
            for y in self.stripe_rows(stripe):
                if self.significant[y][x] and not self.visited[y][x]:
                    self._magnitude_decision(self.mr_context(y, x), y, x, plane)
                    self.lowest[y][x] = plane
                    self.refined[y][x] = True
                    self.n_ref += 1

    def cleanup_pass(self, plane):
        for stripe, x in self.columns():
            rows = list(self.stripe_rows(stripe))
            start = 0
            run_mode = len(rows) == 4 and all(
                not self.significant[y][x] and not self.visited[y][x] and self.zc_context(y, x) == 0
                for y in rows)
            if run_mode:
                first_one = None
                if self.encoding:
                    ones = [i for i, y in enumerate(rows) if self._bit(y, x, plane)]
                    first_one = ones[0] if ones else None
                if not self.code(CTX_RL, None if not self.encoding else int(first_one is not None)):
                    continue
                high = self.code(CTX_UNIFORM, None if not self.encoding else first_one >> 1)
                low = self.code(CTX_UNIFORM, None if not self.encoding else first_one & 1)
                start = 2 * high + low
                y = rows[start]
                if not self.encoding:
                    self.magnitude[y][x] |= 1 << plane
                self._sign_decision(y, x)
                start += 1
            for y in rows[start:]:
                if self.significant[y][x] or self.visited[y][x]:
                    continue
                if self._magnitude_decision(self.zc_context(y, x), y, x, plane):
                    self._sign_decision(y, x)
        for row in self.visited:
            row[:] = [False] * self.width

    def run_pass(self, plane, kind):
        self.n_sig = 0
        self.n_ref = 0
        self.plane = plane
        {SPP: self.significance_pass, MRP: self.refinement_pass, CUP: self.cleanup_pass}[kind](plane)


@dataclass
class Entry:
    pass_index: int
    kind: str
    context: int = None
    bit: int = None
    end: bool = False
    column: int = None


@dataclass
class Pass:
    index: int
    plane: int
    kind: str
    data: bytes
    n_sig: int
    n_ref: int
    decisions: list
    byte_events: list


@dataclass
class Word:
    pass_index: int
    entry: int
    value: int


@dataclass
class CodedBlock:
    width: int
    height: int
    band: int
    planes: int
    parity: int
    segmark: bool = False
    entries: list = field(default_factory=list)
    passes: list = field(default_factory=list)
    words: list = field(default_factory=list)

    @property
    def lengths(self):
        return [len(p.data) for p in self.passes]

    def decisions(self):
        return sum(len(p.decisions) for p in self.passes)


def split_signs(coefficients):
    magnitudes = [[abs(v) for v in row] for row in coefficients]
    signs = [[1 if v < 0 else 0 for v in row] for row in coefficients]
    return magnitudes, signs


def sequential_passes(coefficients, band):
    """Decisions of every pass in the standard order, grouped by stripe column."""
    height = len(coefficients)
    width = len(coefficients[0])
    magnitudes, signs = split_signs(coefficients)
    planes = max(plane_count(m) for row in magnitudes for m in row)
    state = BlockState(width, height, band, magnitudes, signs)
    columns = state.stripes() * width
    result = []
    for plane, kind in pass_layout(planes):
        grouped = [[] for _ in range(columns)]

        def code(context, value, grouped=grouped):
            grouped[state.column].append((context, value))
            return value

        state.code = code
        state.run_pass(plane, kind)
        result.append((plane, kind, grouped, state.n_sig, state.n_ref))
    return planes, result


def interleave(planes, grouped_passes, columns, segmark=False):
    """Entry order of the one-sweep modeler: SPP of a column, then MRP and CUP of the column before. With segmark
    the four symbols stand just before each end-of-cleanup entry, where the coder inserts them."""
    pass_of = {}
    for index, (plane, kind, grouped, _, _) in enumerate(grouped_passes):
        pass_of[(plane, kind)] = (index, grouped)
    visits = [(plane, column) for plane in range(planes - 1, -1, -1) for column in range(columns)]
    entries = []

    def emit(plane, kind, column):
        if (plane, kind) not in pass_of:
            return
        index, grouped = pass_of[(plane, kind)]
        entries.extend(Entry(index, kind, context, bit, column=column) for context, bit in grouped[column])

    def emit_end(plane, kind):
        if (plane, kind) not in pass_of:
            return
        index = pass_of[(plane, kind)][0]
        if segmark and kind == CUP:
            entries.extend(Entry(index, CUP, CTX_UNIFORM, bit, column=columns - 1) for bit in SEGMENT_SYMBOLS)
        entries.append(Entry(index, kind, end=True))

    previous = None
    for plane, column in visits + [(None, None)]:
        if column is not None:
            emit(plane, SPP, column)
            if column == columns - 1:
                emit_end(plane, SPP)
        if previous is not None:
            last_plane, last_column = previous
            emit(last_plane, MRP, last_column)
            emit(last_plane, CUP, last_column)
            if last_column == columns - 1:
                emit_end(last_plane, MRP)
                emit_end(last_plane, CUP)
        previous = (plane, column) if column is not None else None
    return entries


def pack_words(entries, passes, parity):
    """Ring words in the order of the entries that complete them."""
    words = []
    progress = [0] * len(passes)
    final = [0] * len(passes)
    written = [0] * len(passes)
    for number, entry in enumerate(entries):
        index = entry.pass_index
        coded = passes[index]
        event = coded.byte_events[progress[index]]
        progress[index] += 1
        if len(event):
            final[index] = event.stop
        data = coded.data
        while (written[index] + 1) * WORD_BYTES <= final[index]:
            words.append(make_word(index, parity, data, written[index], number))
            written[index] += 1
        if entry.end and written[index] * WORD_BYTES < len(data):
            words.append(make_word(index, parity, data, written[index], number))
            written[index] += 1
    return words


def make_word(index, parity, data, word_number, entry):
    chunk = data[word_number * WORD_BYTES:(word_number + 1) * WORD_BYTES]
    value = (parity << 62) | (index << 56) | int.from_bytes(chunk.ljust(WORD_BYTES, b"\0"), "big")
    return Word(index, entry, value)


def encode_block(coefficients, band, parity=0, segmark=False):
    """Code one block (rows of signed integers); return its entries, passes and ring words."""
    height = len(coefficients)
    width = len(coefficients[0])
    planes, grouped_passes = sequential_passes(coefficients, band)
    block = CodedBlock(width, height, band, planes, parity, segmark)
    for index, (plane, kind, grouped, n_sig, n_ref) in enumerate(grouped_passes):
        decisions = [decision for column in grouped for decision in column]
        if segmark and kind == CUP:
            decisions += [(CTX_UNIFORM, bit) for bit in SEGMENT_SYMBOLS]
        encoder = MQEncoder()
        for context, bit in decisions:
            encoder.encode(context, bit)
        data = encoder.terminate_predictable()
        block.passes.append(Pass(index, plane, kind, data, n_sig, n_ref, decisions, encoder.events))
    columns = ((height + 3) // 4) * width
    block.entries = interleave(planes, grouped_passes, columns, segmark)
    block.words = pack_words(block.entries, block.passes, parity)
    return block


def cut_block(block, capacity):
    """Passes kept when the block may write at most `capacity` words, or None when it fits.
    A pass is complete when its end-of-pass entry came before the word that found the ring full, and the
    block keeps the leading complete passes in pass order. In a single-column plane the significance
    pass of plane p ends before the cleanup of plane p + 1, so a complete pass can follow an incomplete one."""
    if len(block.words) <= capacity:
        return None
    overflow_entry = block.words[capacity].entry
    ended = {entry.pass_index for entry in block.entries[:overflow_entry] if entry.end}
    kept = 0
    while kept in ended:
        kept += 1
    return kept


class SegmentSymbolError(ValueError):
    pass


def decode_block(width, height, band, planes, segments, midpoint=False, segmark=False):
    """Decode the first len(segments) passes into rows of signed integers. Without midpoint the
    undecoded bits are zero; with it a significant coefficient gets half of its lowest decoded
    plane added, as a reversible decoder reconstructs it. With segmark every cleanup pass must end
    in the segmentation symbol, or SegmentSymbolError is raised."""
    state = BlockState(width, height, band)
    for index, ((plane, kind), data) in enumerate(zip(pass_layout(planes), segments)):
        decoder = MQDecoder(data)
        state.code = lambda context, value, decoder=decoder: decoder.decode(context)
        state.run_pass(plane, kind)
        if segmark and kind == CUP:
            symbols = tuple(decoder.decode(CTX_UNIFORM) for _ in SEGMENT_SYMBOLS)
            if symbols != SEGMENT_SYMBOLS:
                raise SegmentSymbolError(f"pass {index} ends in {symbols}, not {SEGMENT_SYMBOLS}")
    rows = []
    for y in range(height):
        row = []
        for x in range(width):
            magnitude = state.magnitude[y][x]
            if midpoint and state.significant[y][x] and state.lowest[y][x] > 0:
                magnitude += 1 << (state.lowest[y][x] - 1)
            row.append(-magnitude if state.negative[y][x] and magnitude else magnitude)
        rows.append(row)
    return rows
