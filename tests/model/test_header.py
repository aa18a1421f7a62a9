from model.header import BitWriter, BlockContribution, TagTree, length_increment, packet_header, put_pass_count


class BitRecorder(BitWriter):
    def __init__(self):
        super().__init__()
        self.bits = ""

    def put(self, bit):
        self.bits += str(bit)


def bits_of(action):
    recorder = BitRecorder()
    action(recorder)
    return recorder.bits


def test_pass_counts_table_b4():
    expected = {1: "0", 2: "10", 3: "1100", 5: "1110", 6: "111100000", 36: "111111110",
                37: "1111111110000000", 43: "1111111110000110"}
    for count, code in expected.items():
        assert bits_of(lambda w: put_pass_count(w, count)) == code


def test_stuffing_after_ff():
    writer = BitWriter()
    writer.put_bits(0xFF, 8)
    writer.put_bits(0x7F, 7)
    writer.put(1)
    assert writer.flush() == bytes([0xFF, 0x7F, 0x80])


def test_last_byte_ff_gets_a_zero():
    writer = BitWriter()
    writer.put_bits(0xFF, 8)
    assert writer.flush() == bytes([0xFF, 0x00])


def test_tag_tree_two_leaves():
    tree = TagTree(2, 1, [0, 1])
    assert bits_of(lambda w: (tree.encode(w, 0, 0, 1), tree.encode(w, 1, 0, 1))) == "110"
    tree = TagTree(2, 1, [3, 2])
    # root 2 as 001, leaf 3 as 01, then leaf 2 as 1
    assert bits_of(lambda w: (tree.encode(w, 0, 0, 999), tree.encode(w, 1, 0, 999))) == "001011"


def test_length_increment():
    assert length_increment([0, 7], 3) == 0
    assert length_increment([8], 3) == 1
    assert length_increment([1792], 3) == 8


def test_empty_packet():
    assert packet_header([[BlockContribution(3, [])], [], []]) == b"\x00"


def test_single_block_header():
    # 1, inclusion 1, zero planes 2 as 001, passes 3 as 1100, increment 0, lengths 3 0 5 in 3 bits
    header = packet_header([[BlockContribution(2, [3, 0, 5])]])
    assert header == int("1" "1" "001" "1100" "0" "011" "000" "101" "00000", 2).to_bytes(3, "big")
