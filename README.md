# Fergana-T1

Fergana-T1 is the JPEG 2000 tier-1 encoder cluster of a UHD contribution encoder, built on ASAP7. A distributor
hands each 32x32 code-block of quantized wavelet coefficients from the west edge to one of the hardened coder tiles
(`t1_tile`) for the EBCOT bit-plane coder and the MQ arithmetic coder, a rate allocator truncates each precinct to its
byte budget, and a header builder sends one packet per precinct on the east edge. Configuration and status ride a
daisy-chained register ring.

![Routed top of the 1.0 GHz grade, run top-1g-8](runs/fergana_t1_x8_1g_final.png)

| build (release) | variant | core period | layouts | sign-off, release bars | top power, mW (run) | commit |
| --- | --- | --- | --- | --- | --- | --- |
| six tiles (1.0) | default | 1.111 ns | `tile-9` / `top-17` | SIGNOFF PASS (`t1_tile`, `fergana_t1`) | 203.9 (`top-17`) | `ced7455`, rebuilt at `080512a` |
| eight tiles (1.1) | `x8` | 1.111 ns | `tile-x8-1` / `top-x8-6` | SIGNOFF PASS (`t1_tile-x8`, `fergana_t1_x8`) | 269.2 (`top-x8-6`) | `15480cb` |
| 1.0 GHz grade (1.2) | `x8_1g` | 1.000 ns | `tile-1g-2` / `top-1g-8` | SIGNOFF PASS (`t1_tile_1g`, `fergana_t1_x8_1g`) | 298.1 (`top-1g-8`) | `b2dbdb0` |

Each release's history, with its closed and open items, and the older builds' target tables are in
[doc/releases.rst](doc/releases.rst). `signoff/pending` is empty. Release 1.2 leaves open the west inputs' setup slack,
the top's core scan chain, which still crosses between the strips, and a size 46.8% over the requirements' 208,000
instances.

## Targets and results

Timing is on extracted wires, setup at the slow corner (SS) and hold at the fast corner (FF), with 5% derates (10% on
the memories) and 33 ps setup uncertainty, in the functional mode unless a row says otherwise. Figures that rest on the
memories' typical-only timing views and power estimates are estimates. The RTL is frozen at `e7d6f86`. Figures are from
the sign-off runs on `tile-1g-2` and `top-1g-8` ([runs/signoff_1g.rst](runs/signoff_1g.rst)) under the limits of
`signoff/t1_tile_1g.limits.toml` and `signoff/fergana_t1_x8_1g.limits.toml`.

The table below is the 1.0 GHz grade's (release 1.2).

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

## Building and testing

The test command is `make test`, which CI runs through `.ci/run`. `scripts/run_steps.sh` runs its 23 steps in three
lanes side by side and a lane's steps in turn, keeps each step's time and log in `build/steps/`, and fails if any step
fails. The steps that go through the flow's stamps are all in the flow lane, so no two make calls rebuild one stage
at once. Every layout stage stops on any error, on a constraint that matches nothing, on a constraint gap, on an
unconnected supply and on any marker that the router leaves.

| lane | steps | threads | time |
| --- | --- | --- | --- |
| mutants | `signoff run --only mutants` and `--only coverage` of the top, then `--only lock,design,bench` of `fergana_t1_x8_1g` | 8, then 4 | 1,029 s |
| flow | the tile through placement, its floorplan and scan check, equivalence of the placed tile with the RTL, `signoff run --early`, the read latency of the synthesized coefficient buffer, then the top through placement (the tile to its views first) with its checks and early sign-off, then both eight-tile builds' levels through placement with their floorplan and scan checks (`x8-check-tile`, `x8-check-top`, `x8_1g-check-tile`, `x8_1g-check-top`) | 4, and 6 during early sign-off | 1,188 s |
| sources | model tests, both testbenches in Verilator, `--only lock,design,bench` of both levels, of `fergana_t1_x8` and of `t1_tile_1g`, coverage and mutants of the tile | 2, and 4 while the benches build | 1,062 s |

The times are from `.ci/run` on a clean clone of commit `e32de6e` with an empty HOME, which passed all 23 steps in
19 min 48 s beside a whole sign-off run of the grade's top (load 8.8 before, 10.5 after), so an idle machine takes
less. Later commits change only sign-off records, documents and pictures, which the CI set does not read.

| command | result |
| --- | --- |
| `make test` | the CI set above |
| `make signoff` | release 1.0: both levels to GDS, each level's whole sign-off run (`SIGNOFF_FLAGS=--release` for the release bars), the project's checks and the IR split |
| `make signoff-x8`, `make signoff-1g` | the same for the derivative (`build/x8/`) and the grade (`build/x8_1g/`), the grade's with the floorplan checks and the final layouts' scan enable tree (`scan-enable-final`, its bad input) |
| `make VARIANT=x8 TARGET`, `make VARIANT=x8_1g TARGET` | a target below on that build (also `make x8-TARGET`, `make x8_1g-TARGET`) |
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
