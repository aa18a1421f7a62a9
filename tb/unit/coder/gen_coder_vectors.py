"""Blocks and expected results for the unit testbench of t1_coder, written from the reference model."""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.tier1 import BAND_HH, BAND_HL, BAND_LH, BAND_LL, KIND_CODE, cut_block, encode_block  # noqa: E402
from model.gen_vectors import (all_refinement_block, random_block, review_case_a, review_case_b,  # noqa: E402
                               review_case_c, zeros)

NO_CUT = 0xFFF
RANDOM_CUT = -1
ITEM_WORD, ITEM_EVENT, ITEM_DONE = 1, 2, 3
ENTRY_STOP = 0x200


def laplacian_block(rng, width, height, scale, planes_cap=15):
    """Magnitudes with the heavy-tailed spread of a wavelet subband."""
    rows = []
    limit = (1 << planes_cap) - 1
    for _ in range(height):
        row = []
        for _ in range(width):
            magnitude = min(limit, int(rng.expovariate(1.0 / scale)))
            row.append(-magnitude if magnitude and rng.random() < 0.5 else magnitude)
        rows.append(row)
    return rows


def column_beats(rows):
    """Bank words of a block at address {stripe, column}, row 0 of the stripe in bits 15:0."""
    height, width = len(rows), len(rows[0])
    beats = {}
    for stripe in range((height + 3) // 4):
        for x in range(width):
            word = 0
            for r in range(4):
                y = 4 * stripe + r
                value = rows[y][x] if y < height else 0
                word |= ((0x8000 | -value) if value < 0 else value) << (16 * r)
            beats[(stripe << 5) | x] = word
    return beats


def block_items(coded, cut_at):
    """Ring words and pass events in the order the ring sees them, then the done item. A pass event follows
    the words that its end entry completes. Events keep pass order: where a plane is one stripe column, the
    SPP pass ends before the CUP pass of the plane above, and its event waits for that one."""
    words_of_entry = {}
    for word_number, word in enumerate(coded.words):
        words_of_entry.setdefault(word.entry, []).append(word_number)
    order = []
    ended = set()
    held = None
    for number, entry in enumerate(coded.entries):
        order += [("word", word_number) for word_number in words_of_entry.get(number, [])]
        if not entry.end:
            continue
        ended.add(entry.pass_index)
        if entry.kind == "SPP" and entry.pass_index - 1 not in ended:
            held = entry.pass_index
            continue
        order.append(("event", entry.pass_index))
        if entry.kind == "CUP" and held is not None:
            order.append(("event", held))
            held = None
    events = [value for kind, value in order if kind == "event"]
    if events != sorted(events):
        raise SystemExit(f"pass events out of order: {events}")
    items = []
    kept = 0
    for kind, value in order:
        if kind == "word" and value == cut_at:
            break
        if kind == "word":
            items.append((ITEM_WORD << 64) | coded.words[value].value)
        else:
            coded_pass = coded.passes[value]
            event = (value << 39) | (coded_pass.plane << 35) | (KIND_CODE[coded_pass.kind] << 33) | \
                (coded_pass.n_sig << 22) | (coded_pass.n_ref << 11) | len(coded_pass.data)
            items.append((ITEM_EVENT << 64) | event)
            kept += 1
    cut = cut_at != NO_CUT
    if cut:
        # The model counts the end entries before the cut word. Where an SPP pass ends ahead of the CUP pass of
        # the plane above, that count can take the SPP pass and leave the CUP pass, which is no prefix of the
        # passes; the coder keeps the complete passes in pass order.
        model_kept = cut_block(coded, cut_at)
        if model_kept != kept:
            print(f"note: cut at word {cut_at} of a {coded.width}x{coded.height} block: model counts {model_kept} "
                  f"ended passes, {kept} complete in pass order")
    items.append((ITEM_DONE << 64) | (int(cut) << 6) | kept)
    return items


def entry_values(coded):
    values = []
    for entry in coded.entries:
        value = (int(entry.end) << 8) | (KIND_CODE[entry.kind] << 6)
        if not entry.end:
            value |= (entry.context << 1) | entry.bit
        values.append(value)
    values.append(ENTRY_STOP)
    return values


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}X}\n")


def directed_blocks(rng):
    blocks = [
        ("review A", review_case_a(), BAND_LL, NO_CUT),
        ("review B", review_case_b(), BAND_LL, NO_CUT),
        ("review C", review_case_c(), BAND_LH, NO_CUT),
        ("all refinement", all_refinement_block(), BAND_LL, NO_CUT),
        ("all zero", zeros(32, 32), BAND_HH, NO_CUT),
        ("1x1", [[-37]], BAND_HH, NO_CUT),
        ("1x1 zero", [[0]], BAND_LL, NO_CUT),
        ("1x4", random_block(rng, 1, 4, 12, 0.0), BAND_LH, NO_CUT),
        ("1x2", random_block(rng, 1, 2, 9, 0.0), BAND_HL, NO_CUT),
        ("15 planes", random_block(rng, 32, 32, 15, 0.0), BAND_HL, NO_CUT),
        ("15 planes corner", [[0x7FFF if (x, y) in ((0, 0), (31, 31)) else 0 for x in range(32)] for y in range(32)],
         BAND_LH, NO_CUT),
        ("32x1", random_block(rng, 32, 1, 9, 0.2), BAND_HL, NO_CUT),
        ("1x32", random_block(rng, 1, 32, 9, 0.2), BAND_LH, NO_CUT),
        ("2x7", random_block(rng, 2, 7, 6, 0.2), BAND_HH, NO_CUT),
        ("3x6", random_block(rng, 3, 6, 6, 0.2), BAND_LL, NO_CUT),
        ("4x5", random_block(rng, 4, 5, 6, 0.2), BAND_HL, NO_CUT),
        ("5x9", random_block(rng, 5, 9, 7, 0.2), BAND_LH, NO_CUT),
        ("single plane", random_block(rng, 17, 11, 1, 0.5), BAND_HH, NO_CUT),
        ("cut", random_block(rng, 32, 32, 12, 0.0), BAND_HL, 37),
        ("cut at first word", random_block(rng, 16, 16, 8, 0.0), BAND_LL, 0),
    ]
    return blocks


def random_blocks(rng, count):
    blocks = []
    for number in range(count):
        width = rng.choice([1, 2, 3, 4, 5, 7, 8, 13, 16, 31, 32, rng.randint(1, 32)])
        height = rng.choice([1, 2, 3, 4, 5, 8, 15, 32, rng.randint(1, 32)])
        band = rng.randint(0, 3)
        if rng.random() < 0.5:
            rows = random_block(rng, width, height, rng.randint(0, 15), rng.random())
        else:
            rows = laplacian_block(rng, width, height, rng.choice([0.3, 2, 8, 40, 300]))
        blocks.append((f"random {number}", rows, band, RANDOM_CUT if rng.random() < 0.15 else NO_CUT))
    return blocks


def workload_blocks(rng, count):
    """Full 32x32 blocks with subband statistics near 12, 6 and 3 decisions a sample."""
    blocks = []
    bands = [(BAND_HL, 60.0), (BAND_LH, 12.0), (BAND_HH, 2.5)]
    for number in range(count):
        band, scale = bands[number % 3]
        blocks.append((f"workload {number}", laplacian_block(rng, 32, 32, scale), band, NO_CUT))
    return blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--set", choices=["directed", "random", "workload"], required=True)
    parser.add_argument("--count", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    if args.set == "directed":
        blocks = directed_blocks(rng)
    elif args.set == "random":
        blocks = random_blocks(rng, args.count)
    else:
        blocks = workload_blocks(rng, args.count)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    headers, coefficients, items, entries = [], [], [], []
    decisions = 0
    names = []
    for number, (name, rows, band, cut_at) in enumerate(blocks):
        parity = number & 1
        coded = encode_block(rows, band, parity)
        if cut_at == RANDOM_CUT:
            cut_at = rng.randrange(len(coded.words)) if coded.words else NO_CUT
        width, height = len(rows[0]), len(rows)
        headers.append(width | (height << 6) | (band << 12) | (coded.planes << 14) | (parity << 19) | (cut_at << 20))
        beats = column_beats(rows)
        coefficients += [beats[(s << 5) | x] for s in range((height + 3) // 4) for x in range(width)]
        items += block_items(coded, cut_at)
        entries += entry_values(coded)
        decisions += coded.decisions()
        names.append(f"{number} {name} {width}x{height} band {band} planes {coded.planes} "
                      f"passes {len(coded.passes)} words {len(coded.words)} decisions {coded.decisions()}")
    write_hex(out / "blocks.hex", headers, 16)
    write_hex(out / "coefficients.hex", coefficients, 16)
    write_hex(out / "items.hex", items, 17)
    write_hex(out / "entries.hex", entries, 3)
    with open(out / "summary.txt", "w") as handle:
        handle.write(f"blocks={len(blocks)}\ncoefficient_words={len(coefficients)}\nitems={len(items)}\n"
                     f"entries={len(entries)}\ndecisions={decisions}\n")
        handle.write("\n".join(names) + "\n")
    print(f"wrote {len(blocks)} blocks, {decisions} decisions to {out}")


if __name__ == "__main__":
    main()
