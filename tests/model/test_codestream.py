import io
import random

from PIL import Image

from model.cluster import Configuration, PrecinctInput, Slot, allocate_precinct
from model.codestream import PRECINCT_HEIGHT, PRECINCT_WIDTH, codestream, encode_image
from model.tier1 import BAND_HH, BAND_HL, BAND_LH, BAND_LL, decode_block


def make_image(width, height, seed):
    rng = random.Random(seed)
    rows = []
    for y in range(height):
        rows.append([(3 * x + 5 * y + rng.randint(-20, 20)) % 256 if rng.random() < 0.7 else rng.randint(0, 255)
                     for x in range(width)])
    return rows


def open_decoder_output(stream):
    image = Image.open(io.BytesIO(stream))
    image.load()
    width, height = image.size
    pixels = image.tobytes()
    return [list(pixels[y * width:(y + 1) * width]) for y in range(height)]


def model_output(width, height, packets, segmark=False):
    rows = [[None] * width for _ in range(height)]
    index = 0
    for top in range(0, height, PRECINCT_HEIGHT):
        for left in range(0, width, PRECINCT_WIDTH):
            for block in packets[index].blocks:
                decoded = decode_block(block.width, block.height, block.band, block.coded.planes,
                                       [p.data for p in block.coded.passes[:block.truncation]], midpoint=True,
                                       segmark=segmark)
                x0 = left + 32 * (block.number & 1)
                for y, row in enumerate(decoded):
                    for x, value in enumerate(row):
                        rows[top + y][x0 + x] = max(0, min(255, value + 128))
            index += 1
    return rows


def test_open_decoder_reproduces_the_image():
    image = make_image(100, 70, 1)
    stream, packets = encode_image(image)
    assert all(block.truncation == len(block.coded.passes) for p in packets for block in p.blocks)
    assert open_decoder_output(stream) == image


def test_open_decoder_matches_model_under_tight_budget():
    image = make_image(130, 40, 2)
    for budget in (250, 700):
        stream, packets = encode_image(image, budget=budget)
        truncated = [block for p in packets for block in p.blocks if block.truncation < len(block.coded.passes)]
        assert truncated
        decoded = open_decoder_output(stream)
        assert decoded == model_output(130, 40, packets)
        assert decoded != image


def test_open_decoder_rejects_a_damaged_segment():
    image = make_image(64, 32, 3)
    stream, packets = encode_image(image)
    body_start = stream.index(b"\xff\x93") + 2
    damaged = bytearray(stream)
    damaged[body_start + len(packets[0].header) + 3] ^= 0x10
    assert open_decoder_output(bytes(damaged)) != image


def code_block_style(stream):
    cod = stream.index(b"\xff\x52")
    return stream[cod + 4 + 5 + 3]


def test_open_decoder_reads_segmentation_symbols():
    image = make_image(100, 70, 5)
    stream, packets = encode_image(image, segmark=True)
    plain, _ = encode_image(image)
    assert code_block_style(stream) == 0x3E and code_block_style(plain) == 0x1E
    assert all(block.coded.segmark for p in packets for block in p.blocks)
    assert len(stream) > len(plain)
    assert open_decoder_output(stream) == image
    assert model_output(100, 70, packets, segmark=True) == image


def test_open_decoder_matches_model_with_symbols_under_tight_budget():
    image = make_image(130, 40, 6)
    stream, packets = encode_image(image, budget=500, segmark=True)
    assert any(block.truncation < len(block.coded.passes) for p in packets for block in p.blocks)
    decoded = open_decoder_output(stream)
    assert decoded == model_output(130, 40, packets, segmark=True)
    assert decoded != image


# one wavelet level, to check the subband tables against the open decoder
def lift_forward(signal):
    """Reversible 5-3 analysis of ITU-T T.800, Annex F, on a signal starting at an even index."""
    n = len(signal)
    if n == 1:
        return signal[:], []
    x = lambda i: signal[-i if i < 0 else (2 * (n - 1) - i if i >= n else i)]
    high = [x(2 * k + 1) - (x(2 * k) + x(2 * k + 2)) // 2 for k in range(n // 2)]
    low = []
    for k in range((n + 1) // 2):
        left = high[k - 1] if k - 1 >= 0 else high[0]
        right = high[k] if k < len(high) else high[k - 1]
        low.append(x(2 * k) + (left + right + 2) // 4)
    return low, high


def forward_one_level(samples):
    rows = [[value - 128 for value in row] for row in samples]
    height, width = len(rows), len(rows[0])
    columns = [lift_forward([rows[y][x] for y in range(height)]) for x in range(width)]
    low_rows = [[columns[x][0][y] for x in range(width)] for y in range((height + 1) // 2)]
    high_rows = [[columns[x][1][y] for x in range(width)] for y in range(height // 2)]
    ll, hl = zip(*[lift_forward(row) for row in low_rows])
    lh, hh = zip(*[lift_forward(row) for row in high_rows])
    return [list(r) for r in ll], [list(r) for r in hl], [list(r) for r in lh], [list(r) for r in hh]


def test_open_decoder_reads_the_three_detail_bands():
    image = make_image(128, 64, 4)
    ll, hl, lh, hh = forward_one_level(image)
    configuration = Configuration()
    configuration.budget = [0xFFFF] * 8
    low = allocate_precinct(PrecinctInput(0, 0, [Slot(BAND_LL, ll), None, None]), configuration)
    detail = allocate_precinct(PrecinctInput(1, 1, [Slot(BAND_HL, hl), Slot(BAND_LH, lh), Slot(BAND_HH, hh)]),
                               configuration)
    stream = codestream(128, 64, 11, [low.data, detail.data], levels=1)
    assert open_decoder_output(stream) == image
