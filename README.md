# Fergana-T1

Fergana-T1 is the JPEG 2000 tier-1 encoder cluster of a UHD contribution encoder, built on ASAP7. A distributor
hands each 32x32 code-block of quantized wavelet coefficients from the west edge to one of the hardened coder tiles
(`t1_tile`) for the EBCOT bit-plane coder and the MQ arithmetic coder, a rate allocator truncates each precinct to its
byte budget, and a header builder sends one packet per precinct on the east edge. Configuration and status ride a
daisy-chained register ring.

![Routed top of the low-power revision of the 1.0 GHz grade, run top-lp-2](runs/fergana_t1_x8_1g_lp_final.png)

| build (release) | variant | core period | layouts | sign-off, release bars | top power, mW (run) | commit |
| --- | --- | --- | --- | --- | --- | --- |
| six tiles (1.0) | default | 1.111 ns | `tile-9` / `top-17` | SIGNOFF PASS (`t1_tile`, `fergana_t1`) | 203.9 (`top-17`) | `ced7455`, rebuilt at `080512a` |
| eight tiles (1.1) | `x8` | 1.111 ns | `tile-x8-1` / `top-x8-6` | SIGNOFF PASS (`t1_tile-x8`, `fergana_t1_x8`) | 269.2 (`top-x8-6`) | `15480cb` |
| 1.0 GHz grade (1.2) | `x8_1g` | 1.000 ns | `tile-1g-2` / `top-1g-8` | SIGNOFF PASS (`t1_tile_1g`, `fergana_t1_x8_1g`) | 298.1 (`top-1g-8`) | `b2dbdb0` |
| low-power revision of the grade (1.3) | `x8_1g_lp` | 1.000 ns | `tile-lp-3` / `top-lp-2` | SIGNOFF PASS (`t1_tile_1g_lp`, `fergana_t1_x8_1g_lp`) | 194.1 (`top-lp-2`) | `8b6ed0d` |

Each release's history, with its closed and open items, and the older builds' target tables are in
[doc/releases.rst](doc/releases.rst). `signoff/pending` is empty. Release 1.3 leaves open the west inputs' hold
buffers, which the port delays' reference register on another branch of the tree still sets, the top's core scan chain,
which crosses between the strips as in the grade, and a size 54.4% over the requirements' 208,000 instances.

## Targets and results

Timing is on extracted wires, setup at the slow corner (SS) and hold at the fast corner (FF), with 5% derates (10% on
the memories) and 33 ps setup uncertainty, in the functional mode unless a row says otherwise. Figures that rest on the
memories' typical-only timing views and power estimates are estimates. The table is the current build's, the low-power
revision of the 1.0 GHz grade (release 1.3): its figures are from the sign-off runs on `tile-lp-3` and `top-lp-2`
([runs/lowpower_1g.rst](runs/lowpower_1g.rst)) under the limits of `signoff/t1_tile_1g_lp.limits.toml` and
`signoff/fergana_t1_x8_1g_lp.limits.toml`. The RTL is the grade's (frozen at `e7d6f86`) with the memory clock gates and
the readers' assertions, selected by the define `T1_MEMORY_CLOCK_GATES`.

| target | specification | measured | run |
| --- | --- | --- | --- |
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | `signoff run signoff/t1_tile_1g_lp.toml --record` on `tile-lp-3`, `--release` in the release run |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, the check of levels on `t1_tile_1g_lp` and four goals (power among them) | `signoff run signoff/fergana_t1_x8_1g_lp.toml --record` on `top-lp-2`, `--release` in the release run |
| power | tile 25.0 mW, top 210 mW at most, on the workload | tile 22.8 mW, top 194.1 mW, of which 109.6 mW the memories | sign-off runs (goals), [runs/power_1g_lp.rst](runs/power_1g_lp.rst), [runs/memory_power_1g_lp.rst](runs/memory_power_1g_lp.rst) |
| period | 1.000 ns, port budgets in absolute time | 722 ps west, 500 ps east, 5 ns south | `constraints/*_1g.sdc` |
| die area | tile 12,500 um2, top 138,000 um2 at most | tile 12,422 um2, top 134,097 um2, outlines and pins of release 1.1 | sign-off runs (goals), `make VARIANT=x8_1g_lp pins-against-x8` |
| throughput | 0.973 decisions per tile per cycle; 7.0 a cycle on the mixed-size load | 0.9937 (7.9493 a cycle); 7.2121 a cycle over 8 tiles | top bench runs `workload` and `three_tiles` at 1.000 ns |
| tile timing | setup and hold met in both modes at every corner | +47.5 ps setup, +10.0 ps hold | tile sign-off run |
| top timing | setup and hold met in both modes at every corner | +36.9 ps setup, +5.4 ps hold, tiles by their timing views | top sign-off run |
| port groups | timed one by one | west inputs +44.0 ps, `coef_ready` +54.3 ps, `pkt_ready` +75.7 ps, `pkt_*` +222.7 ps setup at SS; hold at FF +13.4 ps or more | `make VARIANT=x8_1g_lp path-classes` |
| flat timing | the whole hierarchy, both modes, slow and fast corners | +37.5 ps setup (func, SS), +6.8 ps hold (FF) | `make VARIANT=x8_1g_lp flat-timing` |
| clock at the tile boundary | balanced, or a stated budget | tile port registers 5.4 ps before the top's at SS and 6.7 ps before at FF | `make VARIANT=x8_1g_lp flat-timing` |
| size | listed, against the requirements' 208,000 | 8 x 33,782 + 50,850 = 321,106 instances, 54.4% over (design review D1) | `make VARIANT=x8_1g_lp sizes` |
| tile size, top size | 48,000 and 32,000 cells at most | 27,982 and 30,874 cells at synthesis | sign-off runs |
| die | about 2:1, channels of 12 um at most | 2.000, channels of 9.99 and 11.88 um | `make VARIANT=x8_1g_lp targets` |
| threshold shares | SLVT 28% at most | SLVT 2.35% over the chip (tile 1.81%, top 5.36%); RVT 79.8% (tile 84.1%, top 55.8%) | `make VARIANT=x8_1g_lp targets`, `scripts/slvt_units.py` |
| tile utilization | 54% at start | 54.56% at the floorplan, 57.12% routed | `make VARIANT=x8_1g_lp targets` |
| IR drop | 3% per rail, 1% in a tile and 2% at the top | tile 0.294%, top 1.53%, 1.826% together on VDD (1.742% on VSS) | sign-off runs, `make VARIANT=x8_1g_lp targets` |
| memories | 40 | 40: 24 `fakeram_256x64`, 16 `fakeram7_64x28` | `make VARIANT=x8_1g_lp targets` |
| memory clock gates | each memory edge only when enabled; the readers take the word in the cycle after the read | 12.85%, 2.18% and 0.80% of the edges pass on the workload; every reader's assertion holds and catches its mutant | `scripts/gate_activity.py`, `scripts/reader_assertions.py` |
| hold at the memories | no more hold buffers in front of the memories than in the grade | 192 against 451 in `tile-1g-2` | `make VARIANT=x8_1g_lp memory-hold` |
| coefficient read latency | 4 cycles at most | 2 cycles on all 2,032 reads of the final tile netlist | `make VARIANT=x8_1g_lp latency-final` |
| scan | every chain shifts, in the order of its description | 2 chains of 3,221 flops in the tile; 18 chains at the top | `make VARIANT=x8_1g_lp scan-tile scan-top` |
| scan enable tree | 64 enables a net, on the final layouts | 43 at most in the tile, 64 at the top; the memory gates' test enable tied low | `make VARIANT=x8_1g_lp scan-enable-final` |
| reset | no control output unknown after reset | none; the memory gates' latches start unknown with the others | `make VARIANT=x8_1g_lp reset-x-tile reset-x-top` |
| hand-off views | read back equal to the flow within 1 ps | equal in both modes at SS and FF, both levels; supply pins on M6 (tile) and M9 (top) only, in the bundle and the build's abstracts | `make VARIANT=x8_1g_lp handoff` |
| mutants | 85% of 30, 70% of 20 in control | top 28 of 30 and 16 of 20, tile 30 of 30 and 19 of 20 | sign-off runs |
| coverage | 90% of lines and branches | top 98.2% and 97.2%, tile 97.7% and 96.8% | sign-off runs |

## Building and testing

The test command is `make test`, which CI runs through `.ci/run`. `scripts/run_steps.sh` runs its 25 steps in three
lanes side by side and a lane's steps in turn, keeps each step's time and log in `build/steps/`, and fails if any step
fails. The steps that go through the flow's stamps are all in the flow lane, so no two make calls rebuild one stage
at once. Every layout stage stops on any error, on a constraint that matches nothing, on a constraint gap, on an
unconnected supply and on any marker that the router leaves.

| lane | steps | threads | time |
| --- | --- | --- | --- |
| mutants | `signoff run --only mutants` and `--only coverage` of the top, then `--only lock,design,bench` of `fergana_t1_x8_1g` and of `fergana_t1_x8_1g_lp` | 8, then 4 | 1,702 s |
| flow | the tile through placement, its floorplan and scan check, equivalence of the placed tile with the RTL, `signoff run --early`, the read latency of the synthesized coefficient buffer, then the top through placement (the tile to its views first) with its checks and early sign-off, then both eight-tile builds' levels through placement with their floorplan and scan checks (`x8-check-tile`, `x8-check-top`, `x8_1g-check-tile`, `x8_1g-check-top`) | 4, and 6 during early sign-off | 1,861 s |
| sources | model tests, both testbenches in Verilator, `--only lock,design,bench` of both levels, of `fergana_t1_x8`, `t1_tile_1g` and `t1_tile_1g_lp`, coverage and mutants of the tile | 2, and 4 while the benches build | 1,700 s |

The times are from `.ci/run` on a clean clone of commit `8b6ed0d` with an empty HOME, which passed all 25 steps in
31 min 1 s beside the release run of release 1.3, which built four layouts and signed off both levels at the same
time (load 1.2 before, 12.6 after and about 19 during), so an idle machine takes much less; the previous measurement,
on commit `e32de6e` beside one sign-off run, took 19 min 48 s for 23 steps. Later commits change only documents,
records and the memory power record's generator, which the CI set does not read.

| command | result |
| --- | --- |
| `make test` | the CI set above |
| `make signoff` | release 1.0: both levels to GDS, each level's whole sign-off run (`SIGNOFF_FLAGS=--release` for the release bars), the project's checks and the IR split |
| `make signoff-x8`, `make signoff-1g` | the same for the derivative (`build/x8/`) and the grade (`build/x8_1g/`), the grade's with the floorplan checks and the final layouts' scan enable tree (`scan-enable-final`, its bad input) |
| `make signoff-1g-lp` | the same for the low-power revision (`build/x8_1g_lp/`), with the grade's extra checks and the hold buffers in front of the memories (`memory-hold`, its bad input) |
| `make VARIANT=x8 TARGET`, `make VARIANT=x8_1g TARGET`, `make VARIANT=x8_1g_lp TARGET` | a target below on that build (also `make x8-TARGET`, `make x8_1g-TARGET`, `make x8_1g_lp-TARGET`) |
| `make VARIANT=x8_1g_lp power-checks power-table` | power by group and by unit from the sign-off's power check on the final layouts (`power-table-bad` must fail); `POWER_TABLE_DIR=build/signoff` takes the whole runs' checks |
| `python3 scripts/reader_assertions.py --level tile_1g_lp --work DIR [--mutants]` | the tile bench with the RTL's assertions on, and the six mutants that the memory readers' assertions must catch |
| `make VARIANT=x8_1g path-classes` | worst setup and hold slack by path class at placement and on the final levels at SS and FF (`path-classes-bad` must fail) |
| `make VARIANT=x8_1g pins-against-x8` | the hand-off abstracts' signal pins against release 1.1's by edge, layer and order (`pins-against-x8-bad` must fail) |
| `make handoff` | each level's bundle in `build/handoff/`: GDS, abstract LEF with supply pins on the join layer, Liberty at SS, TT and FF, netlists with and without physical-only cells, SPEF, DEF, an SDC a mode from the final session, the scan chains, the memories' LEF and Liberty and a manifest, then the supply pin check and the views' read-back against the flow's slacks |
| `make handoff-bad` | the read-back on an SDC with the clock cut and the supply pin check on three bad abstracts (`make abstract-bad`), which must fail |
| `make sizes`, `make memory-power` | instance counts by origin and the memory power record, from the final layouts and the whole sign-off runs |
| `make final-tile final-top` | both levels to GDS under `build/` |
| `make flat-timing` | the top with every tile in place, both modes, SS and FF, and the clock arrivals on both sides of the tile boundary |
| `make bench`, `make bench-top-x8` | every run of both testbenches, and of the top's testbench at eight tiles |
| `make config-repair`, `make channel-tracks` | buffers on the configuration unit's register trees, and the central channel's wires against its tracks, each with a `-bad` target |
| `make vectors` | `tests/cases/` from the model, for six and for eight tiles |
| `make unit` | the unit benches of the RTL units |
| `make pictures`, `make pictures-large` | the layout pictures in `runs/`, small and labelled |

The project needs the machine's sign-off command `signoff`, and only its SIGNOFF PASS signs a level off. The project's
scripts check what it does not measure: flat timing with the clock arrivals at the tile boundary, scan shift and flop
order, the four-state reset run, the read latency on the final netlist, the read-back of the hand-off views, and the
SLVT share, utilization, channels, aspect, IR split and memory counts. It also needs Verilator, Python 3.11 with
[model/requirements.txt](model/requirements.txt), OpenROAD for pictures, the ASAP7 platform of OpenROAD-flow-scripts,
and the team's synthesis, layout, simulation and equivalence tools ([tools/README.rst](tools/README.rst)).

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification (`plan.rst`, `interface.rst`), review, micro-architecture, test plan, rebank and integration notes, release histories (`releases.rst`) |
| `rtl/` | SystemVerilog: `common/` wrappers, `tile/` the coder tile, `top/` the cluster top |
| `model/` | bit-exact Python reference model, vector generator |
| `tb/` | top and tile testbenches, memory models, unit benches |
| `tests/` | model tests, generated vectors (`tests/cases/`), read-latency tests |
| `constraints/` | SDC by level, both modes |
| `flow/` | layout scripts from macro set to GDS and views, settings by level and build |
| `designs/`, `mk/`, `scripts/` | design descriptions by build, make targets by subject, the step runner and checks |
| `signoff/` | sign-off configurations, locked limits, open items (`pending`) |
| `runs/` | run table (`runs.csv`, one row a layout run), sign-off figures (`signoff.csv`), run records with the decisions and their runs, pictures |
| `tools/` | the team tools' commands ([tools/README.rst](tools/README.rst)) |
