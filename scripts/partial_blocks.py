# share of partial code-blocks (smaller than 32x32) in top_mixed6 against a 3840x2160 4:2:2 frame
import random
import sys
from pathlib import Path
sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
import model.gen_vectors as g
from model.cluster import run_cluster, BUDGET, MB, WEIGHT, TILE_ENABLE

PLANES = {1: 10, 2: 8, 3: 7}

def slot_blocks(width, height):
    blocks = [(min(32, width), height)]
    if width > 32:
        blocks.append((width - 32, height))
    return blocks

# mixed6: sizes from the precinct inputs, decisions from the cluster model, as write_top_case runs it
rng = random.Random(1201)
precincts = g.mixed_precincts(rng, 264, 136, 6)
beats = []
for precinct in precincts:
    beats += g.precinct_beats(precinct)
writes = [(0, TILE_ENABLE, 0b111111)]
for level, (budget, mb, weight) in enumerate([(3000, 12, 0x181818), (2500, 12 | (12 << 5) | (10 << 10), 0x102020),
                                              (2000, 10 | (10 << 5) | (8 << 10), 0x102020),
                                              (1500, 9 | (9 << 5) | (7 << 10), 0x102020)]):
    writes += [(0, BUDGET + level, budget), (0, MB + level, mb), (0, WEIGHT + level, weight)]
result = run_cluster(beats, writes, 6)
assert result.decisions == 302684, result.decisions
rows = []
for precinct, packet in zip(precincts, result.packets):
    sizes = {}
    for s, slot in enumerate(precinct.slots):
        if slot is None:
            continue
        for h, size in enumerate(slot_blocks(len(slot.rows[0]), len(slot.rows))):
            sizes[2 * s + h] = size
    for block in packet.blocks:
        w, hgt = sizes[block.number]
        rows.append((w, hgt, block.coded.decisions()))
assert len(rows) == result.blocks, (len(rows), result.blocks)
partial = [r for r in rows if r[0] < 32 or r[1] < 32]
dec = sum(r[2] for r in rows)
print(f"mixed6: {len(rows)} blocks, {len(partial)} partial ({len(partial)/len(rows):.1%}), "
      f"decisions {dec}, in partial blocks {sum(r[2] for r in partial)} ({sum(r[2] for r in partial)/dec:.1%}), "
      f"samples in partial {sum(r[0]*r[1] for r in partial)/sum(r[0]*r[1] for r in rows):.1%}")

# tile-component part of mixed6 alone and the frame: blocks per subband from the same grid, decisions taken as
# samples times the planes that mixed_case gives each level and band
def component(width, height):
    ll, details = g.subband_sizes(width, height, 3)
    out = []
    for slots in g.precinct_grid([ll]):
        for size in slot_blocks(*slots[0]):
            out.append((size, PLANES[1] + 2))
    for level, bands in enumerate(details, start=1):
        for slots in g.precinct_grid(bands):
            for index, slot in enumerate(slots):
                if slot is None:
                    continue
                for size in slot_blocks(*slot):
                    out.append((size, PLANES[level] - (2 if index == 2 else 0)))
    return out

def report(name, blocks):
    partial = [b for b in blocks if b[0][0] < 32 or b[0][1] < 32]
    area = lambda bs: sum(w * h for (w, h), _ in bs)
    work = lambda bs: sum(w * h * p for (w, h), p in bs)
    print(f"{name}: {len(blocks)} blocks, {len(partial)} partial ({len(partial)/len(blocks):.1%}), "
          f"samples {area(partial)/area(blocks):.1%}, samples x planes {work(partial)/work(blocks):.1%}")

report("mixed6 tile-component 264x136", component(264, 136))
report("frame luma 3840x2160", component(3840, 2160))
report("frame chroma 1920x2160 (one)", component(1920, 2160))
report("frame 4:2:2 (Y, Cb, Cr)", component(3840, 2160) + 2 * component(1920, 2160))
for w, h in [(3840, 2160), (1920, 2160)]:
    ll, details = g.subband_sizes(w, h, 3)
    print(w, h, "LL", ll, "levels", details)
