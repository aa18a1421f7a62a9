"""Random precinct streams for the east unit bench: tile records and bodies, and the expected packets."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model.allocator import NO_PASS, search_threshold, truncation_points  # noqa: E402
from model.header import BlockContribution, packet_header  # noqa: E402

MAX_RING_BYTES = 256 * 7
NONE = 1 << 16


def reference_packet(precinct):
    """Threshold, truncation points and packet bytes from the reference model."""
    numbers = sorted(precinct["blocks"])
    records = [[(hull << 27) | (cumulative << 16) | slope
                for hull, cumulative, slope in precinct["blocks"][k]["records"]] for k in numbers]
    threshold = search_threshold(records, precinct["budget"])
    points = dict(zip(numbers, truncation_points(records, threshold)))
    bands = []
    for slot in range(3):
        band = []
        for k in numbers:
            if k // 2 == slot:
                block = precinct["blocks"][k]
                # The model refuses P > M_b; the header builder then codes zero missing planes.
                zero_planes = max(0, precinct["mb"][slot] - block["planes"])
                band.append(BlockContribution(zero_planes, block["lengths"][:points[k]]))
        bands.append(band)
    header = packet_header(bands)
    body = b"".join(b"".join(precinct["blocks"][k]["data"][:points[k]]) for k in numbers)
    return (NONE if threshold is NO_PASS else threshold), points, header, body


# random stream

def random_lengths(rng, count, style):
    if style == "ones":
        top = rng.choice([0x7FF, 0x3FF, 0x1FF, 0xFF, 0x7F])
        lengths = [top if rng.random() < 0.8 else rng.randrange(top) for _ in range(count)]
    elif style == "zero":
        lengths = [0] * count
    elif style == "small":
        lengths = [rng.choice([0, 0, 1, 2, 3, 5, 7, 8]) for _ in range(count)]
    else:
        lengths = [int(rng.expovariate(1 / rng.choice([4, 20, 60, 150]))) for _ in range(count)]
    total = 0
    kept = []
    for length in lengths:
        length = min(length, MAX_RING_BYTES - total)
        kept.append(length)
        total += length
    return kept


def random_records(rng, lengths):
    """Records with a random hull: hull slopes strictly fall along the block."""
    count = len(lengths)
    hull = [rng.random() < 0.6 for _ in range(count)]
    points = sum(hull)
    top = rng.choice([65535, 65535, 40000, 20000, 3000])
    slopes = sorted(rng.sample(range(0, top + 1), points), reverse=True) if points else []
    records = []
    cumulative = 0
    taken = 0
    for index in range(count):
        cumulative += lengths[index]
        if hull[index]:
            slope = slopes[taken]
            taken += 1
        else:
            slope = rng.randrange(65536)
        records.append((hull[index], cumulative, slope))
    return records


def random_block(rng, mb, style):
    planes = rng.choice([0, 1, 1, 2, 3, 5, 8, 10, 12, 14, 15, 15]) if style != "ones" else rng.choice([12, 14, 15])
    if rng.random() < 0.04:
        planes = min(15, mb + rng.randint(1, 3))
    coded = 3 * planes - 2 if planes else 0
    kept = coded
    cut = 0
    if coded and rng.random() < 0.1:
        kept = rng.randrange(coded)
        cut = 1
    lengths = random_lengths(rng, kept, style)
    records = random_records(rng, lengths)
    data = [bytes(rng.randrange(256) for _ in range(length)) for length in lengths]
    return {"planes": planes, "coded": coded, "kept": kept, "cut": cut,
            "lengths": lengths, "records": records, "data": data}


def random_tiles(rng, existing, n_tiles):
    """Tile of each block as the distributor assigns them: all different, or k and k + 3 paired."""
    tiles = [0] * 6
    if rng.random() < 0.3:
        chosen = rng.sample(range(n_tiles), 3)
        for k in range(6):
            tiles[k] = chosen[k % 3]
    else:
        chosen = rng.sample(range(n_tiles), 6)
        for k in range(6):
            tiles[k] = chosen[k]
    return [tiles[k] if existing[k] else 0 for k in range(6)]


def random_stream(seed, count, n_tiles):
    rng = random.Random(seed)
    budgets = [[rng.choice([0, 30, 300, 800, 1500, 2048, 2048, 3000, 6000, 65535]) for _ in range(8)] for _ in range(2)]
    mbs = [[[rng.choice([13, 15, 15, 16, 18, 20, 31, 31]) if rng.random() < 0.95 else rng.choice([0, 4, 9])
             for _ in range(3)] for _ in range(8)] for _ in range(2)]
    precincts = []
    for number in range(count):
        # now and then, retry until the header ends on 0xFF and needs its extra 0x00
        tries = 300 if rng.random() < 0.08 else 1
        for _ in range(tries):
            precinct = random_precinct(rng, number, budgets, mbs, n_tiles)
            if precinct["header"][-2:] == bytes([0xFF, 0x00]):
                break
        precincts.append(precinct)
    return precincts


def random_precinct(rng, number, budgets, mbs, n_tiles):
    level = rng.randrange(8)
    present = [True] if level == 0 else [rng.random() < 0.85 for _ in range(3)]
    present += [False] * (3 - len(present))
    if rng.random() < 0.02:
        present = [False, False, False]
    existing = [False] * 6
    for slot in range(3):
        if present[slot]:
            existing[2 * slot] = True
            existing[2 * slot + 1] = rng.random() < 0.6
    set_index = rng.randrange(2)
    style = rng.choice(["plain"] * 5 + ["ones", "ones", "small", "zero"])
    mb = mbs[set_index][level]
    blocks = {}
    for k in range(6):
        if existing[k]:
            blocks[k] = random_block(rng, mb[k // 2], style)
    precinct = {"number": number, "slot": number % 8, "level": level, "set": set_index,
                "tiles": random_tiles(rng, existing, n_tiles), "blocks": blocks, "mb": mb,
                "budget": budgets[set_index][level], "set_budgets": budgets[set_index], "set_mbs": mbs[set_index]}
    precinct["threshold"], precinct["points"], precinct["header"], precinct["body"] = reference_packet(precinct)
    return precinct


# vector file: 32-bit words for $readmemh

def words(precincts):
    out = [len(precincts)]
    for precinct in precincts:
        mask = sum(1 << k for k in precinct["blocks"])
        tiles = sum(t << (3 * k) for k, t in enumerate(precinct["tiles"]))
        errors = sum(1 for k, b in precinct["blocks"].items() if b["planes"] > precinct["mb"][k // 2])
        out.append((precinct["set"] << 16) | (precinct["level"] << 8) | mask)
        out.append(tiles)
        out.append(precinct["threshold"])
        out.append(errors)
        out += precinct["set_budgets"]
        out += [mb[0] | (mb[1] << 5) | (mb[2] << 10) for mb in precinct["set_mbs"]]
        for k in sorted(precinct["blocks"]):
            block = precinct["blocks"][k]
            out.append(block["planes"] | (block["kept"] << 8) | (block["cut"] << 16) | (precinct["points"][k] << 24))
            for hull, cumulative, slope in block["records"]:
                out.append((hull << 27) | (cumulative << 16) | slope)
            body = b"".join(block["data"])
            out += [int.from_bytes(body[i:i + 4].ljust(4, b"\0"), "big") for i in range(0, len(body), 4)]
        data = precinct["header"] + precinct["body"]
        out.append(len(data))
        out += [int.from_bytes(data[i:i + 4].ljust(4, b"\0"), "big") for i in range(0, len(data), 4)]
    return out


# cases of the reference model's cluster vectors, coded blocks and all

def model_stream(name):
    """Precincts of one of model/gen_vectors.py's cluster cases, with the tile answers the model gives."""
    from model import gen_vectors
    from model.cluster import Configuration, parse_beats, precinct_beats, run_cluster

    captured = {}

    def capture(case_name, description, precincts, writes, n_tiles=8):
        captured.update(precincts=precincts, writes=writes, n_tiles=n_tiles)

    gen_vectors.write_top_case = capture
    getattr(gen_vectors, name + "_case")()
    beats = []
    starts = []
    for precinct in captured["precincts"]:
        starts.append(len(beats))
        beats += precinct_beats(precinct)
    writes = [(starts[number], address, data) for number, address, data in captured["writes"]]
    result = run_cluster(beats, writes, captured["n_tiles"])

    # configuration in effect at each descriptor, as run_cluster applies the writes
    configuration = Configuration(captured["n_tiles"])
    pending = sorted(enumerate(writes), key=lambda item: (item[1][0], item[0]))
    position = 0
    in_effect = []
    for start, _ in parse_beats(beats):
        while position < len(pending) and pending[position][1][0] <= start:
            configuration.write(pending[position][1][1], pending[position][1][2])
            position += 1
        in_effect.append(configuration.copy())

    precincts = []
    for number, (packet, setting) in enumerate(zip(result.packets, in_effect)):
        tiles = [0] * 6
        blocks = {}
        for block in packet.blocks:
            tiles[block.number] = block.tile
            passes = block.coded.passes[:block.kept]
            blocks[block.number] = {
                "planes": block.coded.planes, "kept": block.kept, "cut": int(block.cut),
                "lengths": [len(coded.data) for coded in passes],
                "records": [(bool(r >> 27 & 1), r >> 16 & 0x7FF, r & 0xFFFF) for r in block.records],
                "data": [coded.data for coded in passes]}
        precinct = {"number": number, "slot": number % 8, "level": packet.level,
                    "set": packet.configuration_number % 2, "tiles": tiles, "blocks": blocks,
                    "mb": [setting.mb_of(packet.level, slot) for slot in range(3)], "budget": packet.budget,
                    "set_budgets": list(setting.budget), "set_mbs": [[setting.mb_of(level, slot) for slot in range(3)]
                                                                      for level in range(8)]}
        precinct["threshold"], precinct["points"], precinct["header"], precinct["body"] = reference_packet(precinct)
        if precinct["header"] + precinct["body"] != packet.data:
            raise SystemExit(f"{name}: precinct {number} differs from the model's cluster run")
        precincts.append(precinct)
    return precincts, captured["n_tiles"]


def summary(precincts):
    headers = [p["header"] for p in precincts]
    return {
        "precincts": len(precincts),
        "empty": sum(1 for p in precincts if p["header"] == b"\0" and not p["body"]),
        "no_pass": sum(1 for p in precincts if p["threshold"] == NONE),
        "threshold_zero": sum(1 for p in precincts if p["threshold"] == 0),
        "stuffed_headers": sum(1 for h in headers if 0xFF in h[:-1]),
        "ff_ended_headers": sum(1 for h in headers if len(h) > 1 and h[-2] == 0xFF and h[-1] == 0),
        "mb_errors": sum(1 for p in precincts for k, b in p["blocks"].items() if b["planes"] > p["mb"][k // 2]),
        "words": sum((len(p["header"]) + len(p["body"]) + 7) // 8 for p in precincts),
        "max_header": max(len(h) for h in headers),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--precincts", type=int, default=200)
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--model-case", help="a cluster case of model/gen_vectors.py, such as workload")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.model_case:
        precincts, tiles = model_stream(args.model_case)
        if tiles != args.tiles:
            raise SystemExit(f"{args.model_case} runs with {tiles} tiles")
    else:
        precincts = random_stream(args.seed, args.precincts, args.tiles)
    with open(args.out, "w") as handle:
        for word in words(precincts):
            handle.write(f"{word:08x}\n")
    print(" ".join(f"{key}={value}" for key, value in summary(precincts).items()))


if __name__ == "__main__":
    main()
