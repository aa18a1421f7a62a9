"""A JPEG 2000 codestream (ITU-T T.800, Annex A) around level-0 precinct packets: one tile, one
component, no wavelet levels, so each precinct's LL slot holds the DC-shifted samples."""

import struct

from model.cluster import STYLE, STYLE_SEGMARK, Configuration, PrecinctInput, Slot, allocate_precinct
from model.tier1 import BAND_LL

PRECINCT_WIDTH = 64
PRECINCT_HEIGHT = 32
GUARD_BITS = 2
CODE_BLOCK_STYLE = 0x1E
CODE_BLOCK_SEGMARK = 0x20


def marker(code, payload=b""):
    if not payload:
        return struct.pack(">H", code)
    return struct.pack(">HH", code, len(payload) + 2) + payload


def main_header(width, height, mb, levels=0, segmark=False):
    siz = struct.pack(">HIIIIIIIIH", 0, width, height, 0, 0, width, height, 0, 0, 1) + bytes([7, 1, 1])
    # Scod 1: precinct sizes given; LRCP, one layer, no component transform
    cod = bytes([0x01, 0x00]) + struct.pack(">H", 1) + bytes([0x00])
    # 32x32 code-blocks, 5-3 reversible; every subband precinct is 64x32
    style = CODE_BLOCK_STYLE | (CODE_BLOCK_SEGMARK if segmark else 0)
    cod += bytes([levels, 3, 3, style, 1, 0x56]) + bytes([0x67] * levels)
    # reversible: M_b = guard bits + exponent - 1, the same in every subband
    qcd = bytes([GUARD_BITS << 5]) + bytes([(mb + 1 - GUARD_BITS) << 3] * (3 * levels + 1))
    return marker(0xFF4F) + marker(0xFF51, siz) + marker(0xFF52, cod) + marker(0xFF5C, qcd)


def codestream(width, height, mb, packets, levels=0, segmark=False):
    """One tile-part holding the packets in their order."""
    body = b"".join(packets)
    tile_length = 12 + 2 + len(body)
    sot = marker(0xFF90, struct.pack(">HIBB", 0, tile_length, 0, 1))
    return main_header(width, height, mb, levels, segmark) + sot + marker(0xFF93) + body + marker(0xFFD9)


def image_precincts(samples):
    """Level-0 precincts of an image (rows of 8-bit samples) in raster order."""
    height, width = len(samples), len(samples[0])
    precincts = []
    sequence = 0
    for top in range(0, height, PRECINCT_HEIGHT):
        for left in range(0, width, PRECINCT_WIDTH):
            rows = [[value - 128 for value in row[left:left + PRECINCT_WIDTH]]
                    for row in samples[top:top + PRECINCT_HEIGHT]]
            precincts.append(PrecinctInput(sequence, 0, [Slot(BAND_LL, rows), None, None]))
            sequence += 1
    return precincts


def encode_image(samples, budget=0xFFFF, mb=11, segmark=False):
    """Codestream bytes and the cluster's packet results for an image of 8-bit samples."""
    height, width = len(samples), len(samples[0])
    configuration = Configuration()
    configuration.budget[0] = budget
    configuration.mb[0] = mb
    if segmark:
        configuration.write(STYLE, STYLE_SEGMARK)
    packets = [allocate_precinct(precinct, configuration) for precinct in image_precincts(samples)]
    return codestream(width, height, mb, [packet.data for packet in packets], segmark=segmark), packets
