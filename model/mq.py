"""MQ arithmetic coder of ITU-T T.800, Annex C, with the predictable termination of Annex D.4.2."""

# Qe, NMPS, NLPS, SWITCH (ITU-T T.800, Table C.2)
QE_TABLE = (
    (0x5601, 1, 1, 1),
    (0x3401, 2, 6, 0),
    (0x1801, 3, 9, 0),
    (0x0AC1, 4, 12, 0),
    (0x0521, 5, 29, 0),
    (0x0221, 38, 33, 0),
    (0x5601, 7, 6, 1),
    (0x5401, 8, 14, 0),
    (0x4801, 9, 14, 0),
    (0x3801, 10, 14, 0),
    (0x3001, 11, 17, 0),
    (0x2401, 12, 18, 0),
    (0x1C01, 13, 20, 0),
    (0x1601, 29, 21, 0),
    (0x5601, 15, 14, 1),
    (0x5401, 16, 14, 0),
    (0x5101, 17, 15, 0),
    (0x4801, 18, 16, 0),
    (0x3801, 19, 17, 0),
    (0x3401, 20, 18, 0),
    (0x3001, 21, 19, 0),
    (0x2801, 22, 19, 0),
    (0x2401, 23, 20, 0),
    (0x2201, 24, 21, 0),
    (0x1C01, 25, 22, 0),
    (0x1801, 26, 23, 0),
    (0x1601, 27, 24, 0),
    (0x1401, 28, 25, 0),
    (0x1201, 29, 26, 0),
    (0x1101, 30, 27, 0),
    (0x0AC1, 31, 28, 0),
    (0x09C1, 32, 29, 0),
    (0x08A1, 33, 30, 0),
    (0x0521, 34, 31, 0),
    (0x0441, 35, 32, 0),
    (0x02A1, 36, 33, 0),
    (0x0221, 37, 34, 0),
    (0x0141, 38, 35, 0),
    (0x0111, 39, 36, 0),
    (0x0085, 40, 37, 0),
    (0x0049, 41, 38, 0),
    (0x0025, 42, 39, 0),
    (0x0015, 43, 40, 0),
    (0x0009, 44, 41, 0),
    (0x0005, 45, 42, 0),
    (0x0001, 45, 43, 0),
    (0x5601, 46, 46, 0),
)

# Context labels of the tier-1 coder
NUM_CONTEXTS = 19
CTX_RL = 17
CTX_UNIFORM = 18


def initial_states(num_contexts=NUM_CONTEXTS):
    """Context states (index, mps) after a RESET: UNIFORM at 46, RL at 3, ZC 0 at 4."""
    states = [[0, 0] for _ in range(num_contexts)]
    if num_contexts == NUM_CONTEXTS:
        states[0] = [4, 0]
        states[CTX_RL] = [3, 0]
        states[CTX_UNIFORM] = [46, 0]
    return states


class MQEncoder:
    """One codeword segment. B is the byte at the write pointer and stays open to a carry
    until the next byte is written, so a byte becomes final when its successor is started."""

    def __init__(self, states=None):
        self.states = states if states is not None else initial_states()
        self.a = 0x8000
        self.c = 0
        self.ct = 12
        self.out = bytearray()
        self.final_count = 0
        self.events = []
        self.history = []

    def _advance(self, value, mask, ct):
        self.final_count = len(self.out)
        self.out.append(value)
        self.c &= mask
        self.ct = ct

    def byte_out(self):
        if self.out and self.out[-1] == 0xFF:
            self._advance(self.c >> 20, 0xFFFFF, 7)
        elif self.c < 0x8000000:
            self._advance(self.c >> 19, 0x7FFFF, 8)
        else:
            # carry into B
            self.out[-1] += 1
            if self.out[-1] == 0xFF:
                self.c &= 0x7FFFFFF
                self._advance(self.c >> 20, 0xFFFFF, 7)
            else:
                self._advance((self.c >> 19) & 0xFF, 0x7FFFF, 8)

    def _renormalize(self):
        while True:
            self.a = (self.a << 1) & 0xFFFF
            self.c <<= 1
            self.ct -= 1
            if self.ct == 0:
                self.byte_out()
            if self.a & 0x8000:
                break

    def encode(self, context, bit):
        """Code one decision; return the range of byte positions that became final."""
        before = self.final_count
        state = self.states[context]
        qe, nmps, nlps, switch = QE_TABLE[state[0]]
        self.a -= qe
        if bit == state[1]:
            if self.a & 0x8000:
                self.c += qe
            else:
                if self.a < qe:
                    self.a = qe
                else:
                    self.c += qe
                state[0] = nmps
                self._renormalize()
        else:
            if self.a < qe:
                self.c += qe
            else:
                self.a = qe
            if switch:
                state[1] ^= 1
            state[0] = nlps
            self._renormalize()
        finals = range(before, self.final_count)
        self.events.append(finals)
        self.history.append((context, bit, self.a, self.c, self.ct))
        return finals

    def terminate_predictable(self):
        """ERTERM as OpenJPEG codes it; a trailing 0xFF is not part of the segment."""
        before = self.final_count
        k = 12 - self.ct
        while k > 0:
            self.c <<= self.ct
            self.ct = 0
            self.byte_out()
            k -= self.ct
        if self.out and self.out[-1] == 0xFF:
            self.out.pop()
        self.final_count = len(self.out)
        finals = range(before, self.final_count)
        self.events.append(finals)
        return bytes(self.out)

    def flush_standard(self):
        """FLUSH of ITU-T T.800, C.2.9 (SETBITS, two byte-outs, a final 0xFF discarded)."""
        temp = self.c + self.a
        self.c |= 0xFFFF
        if self.c >= temp:
            self.c -= 0x8000
        self.c <<= self.ct
        self.byte_out()
        self.c <<= self.ct
        self.byte_out()
        if self.out and self.out[-1] == 0xFF:
            self.out.pop()
        self.final_count = len(self.out)
        return bytes(self.out)


def encode_segment(decisions):
    """Code (context, bit) pairs as one RESET/ERTERM segment; return bytes and per-entry finals."""
    encoder = MQEncoder()
    for context, bit in decisions:
        encoder.encode(context, bit)
    data = encoder.terminate_predictable()
    return data, encoder.events


class MQDecoder:
    """Decoder of ITU-T T.800, C.3; bytes past the end of the segment read as 0xFF."""

    def __init__(self, data, states=None):
        self.data = bytes(data)
        self.states = states if states is not None else initial_states()
        self.pos = 0
        self.c = self._byte(0) << 16
        self._byte_in()
        self.c = (self.c << 7) & 0xFFFFFFFF
        self.ct -= 7
        self.a = 0x8000

    def _byte(self, index):
        return self.data[index] if index < len(self.data) else 0xFF

    def _byte_in(self):
        if self._byte(self.pos) == 0xFF:
            if self._byte(self.pos + 1) > 0x8F:
                self.c += 0xFF00
                self.ct = 8
            else:
                self.pos += 1
                self.c += self._byte(self.pos) << 9
                self.ct = 7
        else:
            self.pos += 1
            self.c += self._byte(self.pos) << 8
            self.ct = 8

    def _renormalize(self):
        while True:
            if self.ct == 0:
                self._byte_in()
            self.a = (self.a << 1) & 0xFFFF
            self.c = (self.c << 1) & 0xFFFFFFFF
            self.ct -= 1
            if self.a & 0x8000:
                break

    def decode(self, context):
        state = self.states[context]
        qe, nmps, nlps, switch = QE_TABLE[state[0]]
        self.a -= qe
        if (self.c >> 16) < qe:
            # LPS exchange
            if self.a < qe:
                bit = state[1]
                state[0] = nmps
            else:
                bit = state[1] ^ 1
                if switch:
                    state[1] ^= 1
                state[0] = nlps
            self.a = qe
            self._renormalize()
        else:
            self.c -= qe << 16
            if self.a & 0x8000:
                bit = state[1]
            else:
                # MPS exchange
                if self.a < qe:
                    bit = state[1] ^ 1
                    if switch:
                        state[1] ^= 1
                    state[0] = nlps
                else:
                    bit = state[1]
                    state[0] = nmps
                self._renormalize()
        return bit
