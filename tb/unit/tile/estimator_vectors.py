#!/usr/bin/env python3
"""Random pass events and the records the reference model builds from them, for the estimator unit bench.

Usage: estimator_vectors.py OUT_DIR [SEED] [BLOCKS]. Lines of events.hex: bit 63 block end, bits 62:55 weight,
54:49 pass index, 48:45 plane, 44:34 n_sig, 33:23 n_ref, 22:12 length; a block-end line carries the number of
passes in bits 54:49. records.hex holds every record of every block in order.
"""
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))
from model.estimator import Hull, pass_distortion  # noqa: E402
from model.tier1 import pass_layout  # noqa: E402


def block_events(rng):
    planes = rng.choice([1, 2, 3, 6, 10, 14, 15, 15])
    layout = pass_layout(planes)
    style = rng.choice(["plain", "ties", "empty", "steep", "flat", "huge"])
    weight = 0xFF if style == "huge" else rng.choice([0, 1, 16, 0x40, 0xFF, rng.randrange(256)])
    budget = 2040
    events = []
    for index, (plane, _) in enumerate(layout):
        if style == "ties":
            n_sig, n_ref, length = 3, 5, rng.choice([0, 0, 7])
        elif style == "empty":
            n_sig, n_ref, length = rng.choice([(0, 0, 0), (0, 0, 1), (1, 0, 0), (0, 4, 2)])
        elif style == "steep":
            n_sig, n_ref, length = rng.randrange(1025), rng.randrange(1025), rng.choice([1, 2, 3])
        elif style == "huge":
            n_sig, n_ref, length = 1024, 1024, rng.choice([1, 1, 2, 0])
        elif style == "flat":
            n_sig, n_ref, length = 1, 0, rng.randrange(30, 60)
        else:
            n_sig, n_ref, length = rng.randrange(300), rng.randrange(1025), rng.randrange(0, 120)
        length = min(length, budget)
        budget -= length
        events.append((weight, index, plane, n_sig, n_ref, length))
    return weight, events


def main():
    out = Path(sys.argv[1])
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    blocks = int(sys.argv[3]) if len(sys.argv) > 3 else 200
    rng = random.Random(seed)
    event_lines = []
    record_lines = []
    for _ in range(blocks):
        weight, events = block_events(rng)
        hull = Hull()
        for _, index, plane, n_sig, n_ref, length in events:
            hull.add_pass(pass_distortion(weight, n_sig, n_ref, plane), length)
        record_lines += hull.records
        # the coder may report a pass a little out of order
        order = list(range(len(events)))
        for i in range(len(order) - 1):
            if rng.random() < 0.2:
                order[i], order[i + 1] = order[i + 1], order[i]
        for i in order:
            w, index, plane, n_sig, n_ref, length = events[i]
            event_lines.append((w << 55) | (index << 49) | (plane << 45) | (n_sig << 34) | (n_ref << 23) | (length << 12))
        event_lines.append((1 << 63) | (weight << 55) | (len(events) << 49))
    out.mkdir(parents=True, exist_ok=True)
    (out / "events.hex").write_text("".join(f"{v:016X}\n" for v in event_lines))
    (out / "records.hex").write_text("".join(f"{v:07X}\n" for v in record_lines))
    (out / "summary.txt").write_text(f"events={len(event_lines)}\nrecords={len(record_lines)}\nblocks={blocks}\n")


if __name__ == "__main__":
    main()
