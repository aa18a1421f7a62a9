# Fergana-T1

Fergana-T1 is the JPEG 2000 tier-1 encoder cluster of a UHD contribution encoder. It takes quantized wavelet coefficients
on its west edge, codes every 32x32 code-block with the EBCOT bit-plane coder and the MQ arithmetic coder in one of its
hardened coder tiles (`t1_tile`), truncates each precinct to its byte budget, and sends one packet per precinct on its east
edge. It is built on ASAP7 at 0.9 GHz as six tiles and a top level (`fergana_t1`). Configuration and status ride a
daisy-chained register ring.

![Routed cluster top](runs/fergana_t1_final.png)

The routed top (run `top-17`): six tiles in two rows, the lower row mirrored so that both face the central channel, the
distributor in the west strip, the allocator and header builder in the east strip, the ring node in the south margin.
Inside each tile (`runs/t1_tile_final.png`, run `tile-9`) the two coefficient banks face each other across the
bank-select channel and the output ring faces the two stacked record memories. Larger pictures with the memories
labelled by role and the tiles by index are `runs/t1_tile_floorplan.png` and `runs/fergana_t1_floorplan.png`
(`make pictures-large`).

Release 1.1 adds the eight-tile derivative, built from the same RTL with `N_TILES` = 8 for seven decisions a sample
(7.2 G decisions/s at the peak). It is built by `make VARIANT=x8 ...` under `build/x8/` and signed off as `t1_tile-x8`
and `fergana_t1_x8`. Its routed top (run `top-x8-6`, `runs/fergana_t1_x8_final.png`) has two rows of four square tiles
(run `tile-x8-1`, `runs/t1_tile-x8_final.png`), and labelled pictures are `runs/t1_tile-x8_floorplan.png` and
`runs/fergana_t1_x8_floorplan.png`.

Release 1.2 adds the 1.0 GHz grade of the eight-tile build: the same RTL, outlines, pins and limits with `core_clk` at
1.000 ns, for 8.0 G decisions/s at the peak and 7.2 G/s on the mixed-size load. It is built by `make VARIANT=x8_1g ...`
under `build/x8_1g/` and signed off as `t1_tile_1g` and `fergana_t1_x8_1g`. Its routed top (run `top-1g-8`,
`runs/fergana_t1_x8_1g_final.png`) and tile (run `tile-1g-2`, `runs/t1_tile_1g_final.png`) look like release 1.1's.

## Release 1.2

Release 1.2 holds three builds. Releases 1.0 and 1.1 are unchanged: their netlists, final DEFs and GDS files rebuild bit
for bit from this release's code, so their figures and sign-off stand. The 1.0 GHz grade is new (plan, Speed grade at
1.0 GHz; runs/signoff_1g.rst). The release's code is commit `b2dbdb0`, and runs/release_1_2.rst records its release run
on a clean clone with an empty HOME beside the locked limits: `make signoff-1g SIGNOFF_FLAGS=--release` passed all 23
steps in 4,263 s (both levels SIGNOFF PASS with the release bars, records 18 of 18 and 35 of 35), the grade's hand-off
and hand-off-bad passed, and releases 1.0 and 1.1 rebuilt with every netlist, DEF and GDS hash equal to theirs. Later
commits change only documents.

| | release 1.0 | release 1.1, eight tiles | release 1.2, 1.0 GHz grade |
| --- | --- | --- | --- |
| layouts | `tile-9`, `top-17` | `tile-x8-1`, `top-x8-6` | `tile-1g-2`, `top-1g-8` |
| period of `core_clk` | 1.111 ns | 1.111 ns | 1.000 ns |
| sign-off | `make signoff` | `make signoff-x8` | `make signoff-1g` (`signoff/t1_tile_1g.toml`, `signoff/fergana_t1_x8_1g.toml`), with the floorplan and scan enable checks |
| hand-off | `make handoff`, `build/handoff/` | `make VARIANT=x8 handoff`, `build/x8/handoff/` | `make VARIANT=x8_1g handoff`, `build/x8_1g/handoff/` |
| figures from | commit `ced7455` (runs/release_1_0.rst), rebuilt at `080512a` | commit `15480cb` (runs/release_1_1.rst) | commit `b2dbdb0` (runs/signoff_1g.rst, runs/release_1_2.rst) |

Closed for the grade:
- both levels signed off (SIGNOFF PASS): the tile with +69.4 ps setup and +9.1 ps hold, the top with +13.3 ps setup,
  +6.3 ps hold and 298.1 mW, the check of levels on `t1_tile_1g` and the three goals among its 29 checks;
- flat timing across the hierarchy (+6.2 ps setup at SS, +8.4 ps hold at FF), scan shift with flop order on all 18
  top chains and the tile's two, the four-state run and the read latency (2 cycles) on the grade's final netlists;
- every port group timed at placement and on the final levels, west and east beside each other (runs/signoff_1g.rst,
  review case G2); the coefficient inputs with `coef_ready` and the logic that `pkt_ready` reaches stand in fences
  opposite their pins, whose bands, order and layers are release 1.1's (`make VARIANT=x8_1g pins-against-x8`, case G3);
- the shift-mode hold repair mends only the ends that miss, which took the top from 1,426 to 757 hold buffers on the
  same placement and the west inputs from -19.5 to +11.7 ps;
- SLVT at 1.25% over the chip (tile 0.52%, top 5.24%), by unit in runs/signoff_1g.rst;
- IR drop with the memories at 3.34 and 1.12 mW: tile 0.912% of its 1.0% on release 1.1's mesh, top 1.809% of its
  2.0%, 2.721% together on VDD (2.641% on VSS);
- the scan enable tree bounded at 64 enables a net on the final layouts of both levels (`make scan-enable-final`);
- no spare cells (case G1); workload 0.9937 decisions per tile per cycle and the mixed-size load 7.2121 decisions a
  cycle over eight tiles (goal 7.0).

Open for the grade:
- The west inputs keep the least setup slack of the top, +6.2 ps flat to +18.4 ps by the timing session, because hold at
  FF needs seven buffers on each while the skid registers are clocked 30 ps early at SS and 42 ps late at FF against the
  port delays' reference register.
- The chain-order setting (`SCAN_GROUP_GAP`) did not do what it was meant to: the top's core chain still crosses between
  the strips 52 times, and the placement's repair buffers the hops (runs/signoff_1g.rst, Open).
- Size: 8 x 32,000 + 49,428 = 305,428 placed instances (`make VARIANT=x8_1g sizes`), 46.8% over the requirements'
  208,000, as release 1.1 (design review D1).
- As in release 1.1: typical-only memory views and estimated memory power, zero-delay scan checks, the power-up-only
  four-state run, and mutant survivors of the kinds in `doc/verification.rst`.

Open in releases 1.0 and 1.1, unchanged: their lists below. The review finding that the placement's bound on the scan
enable tree was checked on the placed database only is answered for the grade, whose tree and routing stages bound it
again and whose final layouts are checked; the released layouts keep their trees (widest nets 126 in `tile-9`, 82 in
`tile-x8-1`, 41 in `top-17` and 64 in `top-x8-6`).

## Release 1.1

Release 1.1 holds two builds. Release 1.0 (six tiles) is unchanged: its RTL default, configurations and layouts are
those of release 1.0, and its netlists and final DEFs rebuild bit for bit. The eight-tile derivative is new. The
release's code is commit `15480cb`, and runs/release_1_1.rst records the release runs on clean clones: the derivative's
at that commit, release 1.0's at `080512a`, which differs from it only in the derivative's sign-off record and pictures,
none of which release 1.0's build or sign-off reads. Later commits change only documents.

| | release 1.0 | eight-tile derivative |
| --- | --- | --- |
| layouts | `tile-9`, `top-17` | `tile-x8-1`, `top-x8-6` |
| sign-off | `make signoff` (`signoff/t1_tile.toml`, `signoff/fergana_t1.toml`) | `make signoff-x8` (`signoff/t1_tile-x8.toml`, `signoff/fergana_t1_x8.toml`) |
| hand-off | `make handoff`, bundle in `build/handoff/` | `make VARIANT=x8 handoff`, bundle in `build/x8/handoff/` |
| figures from | commit `ced7455` (runs/release_1_0.rst), rebuilt and signed off again at `080512a` (runs/release_1_1.rst) | commit `15480cb` (runs/release_1_1.rst, runs/signoff_x8.rst) |

Closed in release 1.1:
- the release runs on clean clones with an empty HOME beside the locked limits: `make signoff SIGNOFF_FLAGS=--release`
  for release 1.0 (19 passed, both levels SIGNOFF PASS, every netlist, DEF and GDS hash equal to release 1.0's) and
  `make signoff-x8 SIGNOFF_FLAGS=--release` for the derivative (19 passed), each followed by its hand-off and
  hand-off-bad targets (runs/release_1_1.rst);
- the derivative signed off at both levels (SIGNOFF PASS, the top's check of levels on `t1_tile-x8`), with flat timing,
  scan shift with flop order on all 18 chains, the four-state run, the read latency and the layout targets passing;
- its workload run gives 0.9937 decisions per tile per cycle at eight tiles, over the goal of 0.973, with no RTL change;
- one define (`FT_N_TILES`) sets the tile count for simulation, synthesis, equivalence and the floorplan;
- the abstracts in both bundles have supply pins only on the layer where the parent joins (M6 for the tile, M9 for the
  top), and `make handoff` fails on a stray supply shape (`make abstract-bad`);
- the bundles carry the memories' released LEF and Liberty with their hashes, and the tile's read-back reads them there;
- the configuration unit's budget and coding-pass limit sets sit in the east strip beside their consumers in the
  derivative, and the top's repair cells fell from 11,467 to 10,804 (runs/config_placement.rst);
- the placement bounds the scan enable tree at 64 enables a net: the first routed derivative top (`top-x8-5`) had nets
  of 67 and 65, which the continuous-integration floorplan check found, and `top-x8-6` splits them behind four buffers
  (doc/plan.rst, Test and clock gating); release 1.0's layouts and the derivative's tile are unchanged by it.

Open in release 1.1, with the reason:
- Derivative: 307,129 placed instances, 47.7% over the requirements' 208,000. The figure rested on first estimates, and
  the six-tile release stays the sizing build (doc/plan.rst, Sizes; design review D1).
- Derivative: the mixed-size load on all eight tiles gives 0.9027 (six tiles: 0.9598), because one input stream feeds
  more tiles that each hold two blocks (runs/throughput.rst). No probe was run at eight tiles.
- Derivative: moving the weight sets west as well put the long wires onto the ring node's update bus instead and raised
  the repair count, so they stay in the south margin (runs/config_placement.rst).
- Both builds: the memories' timing views are typical only, and memory power is Liberty's figure plus an estimate; the
  scan checks run at zero delay and the four-state run covers the power-up reset only; mutant survivors of the kinds in
  `doc/verification.rst` remain. At the top of release 1.0 the tiles' port registers are clocked 11 ps early at FF, kept
  as a budget; in the derivative they are 6.4 ps early at SS and 2.6 ps early at FF.
- Both builds: the bound on the scan enable tree holds on the placed database only. The clock tree stage's repair
  reshapes the tree, and on the final layouts its widest net drives 126 enables in `tile-9`, 82 in `tile-x8-1`, 41 in
  `top-17` and 64 in `top-x8-6`. The electrical checks of sign-off pass and no limit bounds this fanout, but the bound
  is not checked after placement, and `make signoff-x8` runs no floorplan check (the CI set does).

## Release 1.0

This is release 1.0 of Fergana-T1. Its figures come from commit `ced74555a9da70e182cbc5670570e97729b9ab1a`, the layouts
`tile-9` and `top-17`. A clean clone of that commit rebuilt both levels bit for bit and passed `make signoff
SIGNOFF_FLAGS=--release` (19 steps, SIGNOFF PASS with the release bars at both levels), `make handoff` and
`make handoff-bad` (runs/release_1_0.rst). The hand-off views, the rebank note (`doc/rebank.rst`) and the integration
notes (`doc/integration.rst`) are what chip integration takes.

Closed for this release:
- both levels signed off with the release bars, `signoff/pending` empty, the die-area goals met;
- flat timing, scan shift with flop order, four-state reset, read latency and layout targets pass on the final layouts;
- the hand-off views read back to the flow's worst slacks in both modes at SS and FF;
- sizes from the routed levels, memory power per check, the clock at the tile boundary and throughput off the workload
  are recorded.

Open, with the reason:
- The mixed-size load at six tiles gives 0.9598 decisions per tile per cycle, below the 0.973 that the workload run
  meets. The work-based choice beats the rotation on every load, and two other choices did no better, because the
  idle time comes from the two-block buffer and the in-order input (runs/throughput.rst). At three and five tiles only
  completion is required.
- At the fast corner the tiles' port registers are clocked 11 ps before the top's, kept as a budget because one tree
  can't balance both corners (runs/boundary_clock.rst).
- The memories have typical-only timing views, and their power is Liberty's figure plus the specification's estimate,
  so memory paths, power and IR drop are estimates.
- Mutant survivors of the kinds explained in `doc/verification.rst` remain (hull stack places, clock-gate linger
  count, MQ context reset term, readback ring bound).
- The scan checks run at zero delay, and the four-state run covers the power-up reset only.
- The tile's hand-off read-back reads the memories' Liberty from the build's released macro set, which is not in the
  bundle (fixed in release 1.1).
- The top's abstract shows supply strap ends on M8, M6, M2 and M1 at its west edge (fixed in release 1.1).

## Targets and results

Timing is on extracted wires at the slow corner (SS) for setup and the fast corner (FF) for hold, with 5% derates, 10% on
the memories and 33 ps setup uncertainty, in the functional mode unless a row says otherwise. Figures that rest on the
memories' typical-only timing views and power estimates are estimates. The RTL is frozen at `e7d6f86`.

| target | specification | measured | run |
| --- | --- | --- | --- |
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, the die-area goal among them; 29 with the release bars | `signoff run signoff/t1_tile.toml --record` on `tile-9` (runs/signoff_tile.rst), `--release` in the release run |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, the tile's run and the die-area goal among them; 30 with the release bars | `signoff run signoff/fergana_t1.toml --record` on `top-17` (runs/signoff_top.rst), `--release` in the release run |
| die area | tile 12,500 um2, top 104,700 um2 at most | tile 12,442 um2, top 104,109 um2 | both sign-off runs (goals) |
| throughput | 0.973 decisions per tile per cycle | 0.9950 (5.970 a cycle over 6 tiles) | top bench run `workload`, RTL |
| throughput off the workload | listed | mixed sizes: 0.9598 at 6 tiles, 0.9774 at 3, 0.8485 at 5; the rotation gives 0.8683, 0.9034, 0.6222 | loads of the top bench run `three_tiles` (runs/throughput.rst) |
| tile timing | setup and hold met in both modes at every corner | +86.0 ps setup, +9.1 ps hold | tile sign-off run |
| top timing | setup and hold met in both modes at every corner | +86.0 ps setup, +10.0 ps hold, tiles by their timing views | top sign-off run |
| flat timing | the whole hierarchy, both modes, slow and fast corners | +76.9 ps setup (func, SS), +9.3 ps hold (FF) | `make flat-timing` on `tile-9` and `top-17` |
| clock at the tile boundary | balanced, or a stated budget | tile port registers within 1 ps of the top's at SS, 11 ps early at FF (the budget); crossing paths keep 543.6 ps setup and 34.7 ps hold | `make flat-timing` (runs/boundary_clock.rst) |
| tile count | 6 to 8, nearest 208,000 placed instances | 6: 6 x 32,472 + 47,705 = 242,537 instances, fillers left out | `make sizes` on `tile-9` and `top-17` (runs/n_tiles.rst) |
| tile size | 48,000 cells at most | 27,224 cells at synthesis | tile sign-off run |
| top size | 32,000 cells at most | 28,204 cells at synthesis, 9,293 of them in the header builder | top sign-off run, runs/n_tiles.rst |
| tile utilization | 54% at start | 53.9% at the floorplan, 56.8% routed | `make targets` |
| die | about 2:1, channels of 12 um at most | 456.3 x 228.2 um (2.000), channels of 10.00 and 11.93 um | `make targets` on `top-17` |
| SLVT share | 28% at most | 0.93% over the chip (tile 0.35%, top 3.4%) | `make targets` |
| IR drop | 3% per rail, 1% in a tile and 2% at the top | tile 0.80%, top 1.10%, 1.90% together, with 5.55 mW a `fakeram_256x64` and 3.55 mW a `fakeram7_64x28` | sign-off runs, `make targets` (runs/memory_power.rst) |
| power | estimate | tile 32.3 mW, of which 23.8 mW the memories; top 203.9 mW | sign-off runs |
| memories | 256x128 withdrawn | 30 memories: 18 `fakeram_256x64`, 12 `fakeram7_64x28` | `make targets` (doc/rebank.rst) |
| coefficient read latency | 4 cycles at most | 2 cycles on all 2,032 reads of the final tile netlist | `make latency-final` |
| scan | every chain shifts, in the order of its description | 2 chains of 3,221 flops in the tile; 14 chains at the top | `make scan-tile scan-top` on the final netlists |
| reset | no control output unknown after reset | none, from gated groups at X | `make reset-x-tile reset-x-top` on the final netlists |
| hand-off views | read back equal to the flow within 1 ps | equal in both modes at SS and FF, both levels | `make handoff` |
| benches | BENCH PASS at both levels | 12 top runs and 6 tile runs pass | `make bench` |
| mutants | 85% of 30, 70% of 20 in control | top 28 of 30 and 17 of 20, tile 30 of 30 and 19 of 20 | sign-off runs |
| coverage | 90% of lines and branches | top 98.2% and 97.2%, tile 97.7% and 96.8% | sign-off runs |
| CI | about 20 minutes | 14 min 38 s on a clean clone, 19 steps with the derivative's (release 1.0's 16 steps took 14 min 46 s) | `.ci/run` |

Both levels are signed off by the sign-off command, and `signoff/pending` is empty. The memories' timing is typical
only and their power is Liberty's figure plus the specification's estimate, so the figures that rest on them (memory
paths, power, IR drop) are estimates. The mixed-size load at six tiles stays below 0.973 (runs/throughput.rst): its
small region has fifteen times a frame's share of partial blocks, the work-based tile choice beats the rotation on
every load, and two other choices tried in a scratch build did no better. The run records in `runs/` give the decisions
and the runs that made them; `runs/runs.csv` has one row a layout run. The chip team's notes are `doc/integration.rst`
and `doc/rebank.rst`.

### The eight-tile derivative

The same conditions as above. Figures are from the derivative's layouts `tile-x8-1` and `top-x8-6` and the whole
sign-off runs on them (runs/signoff_x8.rst); the limits are those of `signoff/t1_tile.limits.toml` and
`signoff/fergana_t1_x8.limits.toml`.

| target | specification | measured | run |
| --- | --- | --- | --- |
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, the die-area goal among them; 29 with the release bars | `signoff run signoff/t1_tile-x8.toml --record` on `tile-x8-1`, `--release` in the release run |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, the check of levels on `t1_tile-x8` and the die-area goal among them; 30 with the release bars | `signoff run signoff/fergana_t1_x8.toml --record` on `top-x8-6`, `--release` in the release run |
| die area | tile 12,500 um2, top 138,000 um2 at most | tile 12,422 um2 (111.40 x 111.51 um), top 134,097 um2 (517.89 x 258.93 um) | both sign-off runs (goals) |
| throughput | 0.973 decisions per tile per cycle | 0.9937 (7.9492 a cycle over 8 tiles) | top bench run `workload` at eight tiles, RTL (`make bench-top-x8`) |
| throughput off the workload | listed | mixed sizes: 0.9027 on all 8 tiles, 0.9775 at 3, 0.8387 at 5 | loads of run `three_tiles` at eight tiles (runs/throughput.rst) |
| tile timing | setup and hold met in both modes at every corner | +102.1 ps setup, +8.2 ps hold | tile sign-off run |
| top timing | setup and hold met in both modes at every corner | +80.9 ps setup, +10.1 ps hold, tiles by their timing views | top sign-off run |
| flat timing | the whole hierarchy, both modes, slow and fast corners | +80.0 ps setup (func, SS), +7.9 ps hold (FF) | `make VARIANT=x8 flat-timing` |
| clock at the tile boundary | balanced, or a stated budget | tile port registers 6.4 ps before the top's at SS and 2.6 ps before at FF (mean arrivals); crossing paths keep 568.0 ps setup and 37.7 ps hold | `make VARIANT=x8 flat-timing` |
| size | listed, against the requirements' 208,000 | 8 x 32,365 + 48,209 = 307,129 instances, 47.7% over (design review D1) | `make VARIANT=x8 sizes` (doc/plan.rst, Sizes) |
| tile size, top size | 48,000 and 32,000 cells at most | 27,224 and 30,236 cells at synthesis | sign-off runs |
| die | about 2:1, channels of 12 um at most | 2.000, channels of 9.99 and 11.88 um | `make VARIANT=x8 targets` |
| SLVT share | 28% at most | 0.95% over the chip (tile 0.34%, top 4.41%) | `make VARIANT=x8 targets` |
| tile utilization | 54% at start | 53.93% at the floorplan, 56.73% routed | `make VARIANT=x8 targets` |
| IR drop | 3% per rail, 1% in a tile and 2% at the top | tile 0.82%, top 1.48%, 2.30% together on VSS (2.24% on VDD) | sign-off runs, `make VARIANT=x8 targets` |
| power | estimate | tile 32.3 mW, top 269.2 mW, of which 190.1 mW the memories | sign-off runs (runs/memory_power_x8.rst) |
| memories | 40 | 40: 24 `fakeram_256x64`, 16 `fakeram7_64x28` | `make VARIANT=x8 targets` |
| coefficient read latency | 4 cycles at most | 2 cycles on all 2,032 reads of the final tile netlist | `make VARIANT=x8 latency-final` |
| scan | every chain shifts, in the order of its description | 2 chains of 3,221 flops in the tile; 18 chains at the top | `make VARIANT=x8 scan-tile scan-top` |
| reset | no control output unknown after reset | none; `coef_ready` rises 39 core cycles after release | `make VARIANT=x8 reset-x-tile reset-x-top` |
| hand-off views | read back equal to the flow within 1 ps | equal in both modes at SS and FF, both levels; supply pins on M6 (tile) and M9 (top) only | `make VARIANT=x8 handoff` |
| mutants | 85% of 30, 70% of 20 in control | top 28 of 30 and 16 of 20, tile 30 of 30 and 19 of 20 | sign-off runs |
| coverage | 90% of lines and branches | top 98.2% and 97.2% | top sign-off run |

### The 1.0 GHz grade

The same conditions as above, with `core_clk` at 1.000 ns. Figures are from the grade's layouts `tile-1g-2` and
`top-1g-8` and the whole sign-off runs on them (runs/signoff_1g.rst); the limits are those of
`signoff/t1_tile_1g.limits.toml` and `signoff/fergana_t1_x8_1g.limits.toml`.

| target | specification | measured | run |
| --- | --- | --- | --- |
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | `signoff run signoff/t1_tile_1g.toml --record` on `tile-1g-2`, `--release` in the release run |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, the check of levels on `t1_tile_1g` and three goals among them | `signoff run signoff/fergana_t1_x8_1g.toml --record` on `top-1g-8`, `--release` in the release run |
| period | 1.000 ns, port budgets in absolute time | 722 ps west, 500 ps east, 5 ns south | `constraints/*_1g.sdc` |
| die area | tile 12,500 um2, top 138,000 um2 at most | tile 12,422 um2, top 134,097 um2, outlines and pins of release 1.1 | sign-off runs (goals), `make VARIANT=x8_1g pins-against-x8` |
| throughput | 0.973 decisions per tile per cycle; 7.0 a cycle on the mixed-size load | 0.9937 (7.9493 a cycle); 7.2121 a cycle over 8 tiles | top bench runs `workload` and `three_tiles` at 1.000 ns |
| tile timing | setup and hold met in both modes at every corner | +69.4 ps setup, +9.1 ps hold | tile sign-off run |
| top timing | setup and hold met in both modes at every corner | +13.3 ps setup, +6.3 ps hold, tiles by their timing views | top sign-off run |
| port groups | timed one by one | west inputs +18.4 ps, `coef_ready` +62.3 ps, `pkt_ready` +92.0 ps, `pkt_*` +262.0 ps setup at SS; hold at FF +14.6 ps or more | `make VARIANT=x8_1g path-classes` (runs/signoff_1g.rst) |
| flat timing | the whole hierarchy, both modes, slow and fast corners | +6.2 ps setup (func, SS), +8.4 ps hold (FF) | `make VARIANT=x8_1g flat-timing` |
| clock at the tile boundary | balanced, or a stated budget | tile port registers 2.1 ps before the top's at SS and 3.2 ps before at FF | `make VARIANT=x8_1g flat-timing` |
| size | listed, against the requirements' 208,000 | 8 x 32,000 + 49,428 = 305,428 instances, 46.8% over (design review D1) | `make VARIANT=x8_1g sizes` |
| tile size, top size | 48,000 and 32,000 cells at most | 26,673 and 30,770 cells at synthesis | sign-off runs |
| die | about 2:1, channels of 12 um at most | 2.000, channels of 9.99 and 11.88 um | `make VARIANT=x8_1g targets` |
| SLVT share | 28% at most | 1.25% over the chip (tile 0.52%, top 5.24%) | `make VARIANT=x8_1g targets` |
| tile utilization | 54% at start | 53.72% at the floorplan, 56.63% routed | `make VARIANT=x8_1g targets` |
| IR drop | 3% per rail, 1% in a tile and 2% at the top | tile 0.912%, top 1.809%, 2.721% together on VDD (2.641% on VSS) | sign-off runs, `make VARIANT=x8_1g targets` |
| power | estimate | tile 35.8 mW, top 298.1 mW, of which 210.9 mW the memories | sign-off runs (runs/memory_power_1g.rst) |
| memories | 40 | 40: 24 `fakeram_256x64`, 16 `fakeram7_64x28` | `make VARIANT=x8_1g targets` |
| coefficient read latency | 4 cycles at most | 2 cycles on all 2,032 reads of the final tile netlist | `make VARIANT=x8_1g latency-final` |
| scan | every chain shifts, in the order of its description | 2 chains of 3,221 flops in the tile; 18 chains at the top | `make VARIANT=x8_1g scan-tile scan-top` |
| scan enable tree | 64 enables a net, on the final layouts | 64 at most in both levels | `make VARIANT=x8_1g scan-enable-final` |
| reset | no control output unknown after reset | none | `make VARIANT=x8_1g reset-x-tile reset-x-top` |
| hand-off views | read back equal to the flow within 1 ps | equal in both modes at SS and FF, both levels; supply pins on M6 (tile) and M9 (top) only | `make VARIANT=x8_1g handoff` |
| mutants | 85% of 30, 70% of 20 in control | top 28 of 30 and 16 of 20, tile 30 of 30 and 19 of 20 | sign-off runs |
| coverage | 90% of lines and branches | top 98.2% and 97.2%, tile 97.7% and 96.8% | sign-off runs |

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | the specification (`plan.rst`, `interface.rst`), the review table, micro-architecture notes, the test plan, the rebank note and the integration notes |
| `rtl/` | SystemVerilog: `common/` wrappers, `tile/` the coder tile, `top/` the cluster top |
| `model/` | bit-exact Python reference model and the vector generator |
| `tb/` | the top and tile testbenches, memory models and unit benches |
| `tests/` | model tests, generated vectors (`tests/cases/`), the read-latency tests |
| `constraints/` | SDC by level, both modes |
| `flow/` | macro set, floorplan, grid, scan, placement, clock tree, routing, GDS and view scripts, settings by level |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table, run records, pictures |
| `tools/` | the synthesis, layout, simulation and equivalence tools' commands; see `tools/README.rst` |

## Building and testing

The test command is `make test`, which CI runs through `.ci/run`. It runs the model tests, both testbenches in Verilator,
`signoff run --only lock,design,bench`, `--only coverage` and `--only mutants` on both levels, the flow of both levels
through placement with the floorplan and scan checks, equivalence of the placed tile with the RTL, the read latency on the
synthesized coefficient buffer, and `signoff run --early` on the placed database of each level. Of the eight-tile
derivative it runs `--only lock,design,bench` of `fergana_t1_x8` and both levels through placement with their floorplan
and scan checks (`x8-check-tile`, `x8-check-top`). Of the 1.0 GHz grade it runs `--only lock,design,bench` of both
levels and both levels through placement with their floorplan and scan checks (`x8_1g-check-tile`, `x8_1g-check-top`).
The layouts, whole sign-off runs and own checks of each build run in `make signoff` (release 1.0), `make signoff-x8`
(release 1.1) and `make signoff-1g` (the grade, with its floorplan and scan enable checks). Every layout stage stops
on any error, on a constraint that matches nothing, on a constraint gap, on an unconnected supply and on any marker that
the router leaves. The layouts to GDS and the project's own checks on them run in `make signoff`.

The steps run in three lanes side by side, and the steps of a lane in turn. `scripts/run_steps.sh` prints each step's
time, keeps each step's log in `build/steps/` and fails if any step fails. Every step that goes through the flow's
stamps is in the flow lane, so that no two make calls rebuild the same stage at once.

| lane | steps | threads | time |
| --- | --- | --- | --- |
| mutants | mutants and coverage of the top, then `--only lock,design,bench` of `fergana_t1_x8_1g` | 8, then 4 | 1,029 s |
| flow | the tile through placement, its floorplan and scan check, equivalence, early sign-off, the read latency, then the top through placement (the tile to its views first), its checks and early sign-off, then the tile and top of release 1.1 and of the grade through placement with their floorplan and scan checks | 4, and 6 during early sign-off | 1,188 s |
| sources | model tests, both benches, `--only lock,design,bench` of both levels, of `fergana_t1_x8` and of `t1_tile_1g`, coverage and mutants of the tile | 2, and 4 while the benches build | 1,062 s |

The times are from `.ci/run` on a clean clone of commit `e32de6e` with an empty HOME. It took 19 min 48 s and passed
all 23 steps, while a whole sign-off run of the grade's top ran beside it on the same machine (load 8.8 before, 10.5
after), so an idle machine takes less. Later commits change only the sign-off records, documents and pictures, which
the CI set does not read.

| command | result |
| --- | --- |
| `make test` | the CI set above |
| `make signoff` | release 1.0: both levels to GDS, the whole sign-off run of each level (`SIGNOFF_FLAGS=--release` for the release bars), then the own checks and the IR split |
| `make signoff-x8` | the same for the eight-tile derivative, under `build/x8/` |
| `make signoff-1g` | the same for the 1.0 GHz grade, under `build/x8_1g/`, with the floorplan checks and the scan enable tree on the final layouts (`scan-enable-final` and its bad input) |
| `make VARIANT=x8 TARGET` | any target below on the derivative's build (`make x8-TARGET` does the same) |
| `make VARIANT=x8_1g TARGET` | any target below on the grade's build (`make x8_1g-TARGET` does the same) |
| `make VARIANT=x8_1g path-classes` | worst setup and hold slack by path class at placement and on the final levels at SS and FF (`path-classes-bad` fails on purpose) |
| `make VARIANT=x8_1g pins-against-x8` | the hand-off abstracts' signal pins against release 1.1's abstracts: edge, layer and order (`pins-against-x8-bad` fails on purpose) |
| `make handoff` | for each level under `build/handoff/`: GDS, abstract LEF with supply pins on the join layer, Liberty for SS, TT and FF, the netlist with and without physical-only cells, SPEF, DEF, an SDC for each mode written from the final session, the scan chain description, the memories' LEF and Liberty, a manifest, the supply pin check and the read-back of the views against the flow's slacks |
| `make handoff-bad` | the read-back on an SDC with the clock cut, and the supply pin check on three bad abstracts (`make abstract-bad`), which must fail |
| `make sizes`, `make memory-power` | instance counts by origin, and the memory power record, from the final layouts and the whole sign-off runs |
| `make final-tile final-top` | both levels to GDS under `build/` |
| `make flat-timing` | timing of the top with every tile in place, both modes, slow and fast corners, and the clock arrivals on both sides of the tile boundary |
| `make bench` | every run of both testbenches |
| `make bench-top-x8` | every run of the top's testbench at eight tiles |
| `make config-repair`, `make channel-tracks` | buffers on the configuration unit's register trees, and the central channel's wires against its tracks, each with a `-bad` target |
| `make vectors` | regenerate `tests/cases/` from the model, for six and for eight tiles |
| `make unit` | the unit benches of the RTL units |
| `make pictures`, `make pictures-large` | the layout pictures in `runs/`, small and labelled |

The sign-off command itself is `signoff`; only its SIGNOFF PASS signs a level off. The project's own scripts cover only
what it does not measure: flat timing across the hierarchy with the clock arrivals at the boundary, the scan shift and
its flop order, the four-state reset run, the read latency on the final netlist, the read-back of the hand-off views,
and the SLVT share, utilization, channels, aspect, IR split and memory counts.

The project needs the sign-off command `signoff`, Verilator, Python 3.11 with the packages in `model/requirements.txt`,
OpenROAD for pictures, the ASAP7 platform of OpenROAD-flow-scripts, and the team's synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`.
