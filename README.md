# Fergana-T1

Fergana-T1 is the JPEG 2000 tier-1 encoder cluster of a UHD contribution encoder, built on ASAP7. A distributor
hands each 32x32 code-block of quantized wavelet coefficients from the west edge to one of the hardened coder tiles
(`t1_tile`) for the EBCOT bit-plane coder and the MQ arithmetic coder, a rate allocator truncates each precinct to its
byte budget, and a header builder sends one packet per precinct on the east edge. Configuration and status ride a
daisy-chained register ring.

![Routed top of release 1.7, release 1.5's top with the repairs and the throughput mend patched in, run top-repair-3](runs/fergana_t1_x8_1g_repair_final.png)

| build (release) | variant | core period | layouts | sign-off, release bars | top power, mW (run) | commit |
| --- | --- | --- | --- | --- | --- | --- |
| six tiles (1.0) | default | 1.111 ns | `tile-9` / `top-17` | SIGNOFF PASS (`t1_tile`, `fergana_t1`) | 203.9 (`top-17`) | `ced7455`, rebuilt at `080512a` |
| eight tiles (1.1) | `x8` | 1.111 ns | `tile-x8-1` / `top-x8-6` | SIGNOFF PASS (`t1_tile-x8`, `fergana_t1_x8`) | 269.2 (`top-x8-6`) | `15480cb` |
| 1.0 GHz grade (1.2) | `x8_1g` | 1.000 ns | `tile-1g-2` / `top-1g-8` | SIGNOFF PASS (`t1_tile_1g`, `fergana_t1_x8_1g`) | 298.1 (`top-1g-8`) | `b2dbdb0` |
| low-power revision of the grade (1.3) | `x8_1g_lp` | 1.000 ns | `tile-lp-3` / `top-lp-2` | SIGNOFF PASS (`t1_tile_1g_lp`, `fergana_t1_x8_1g_lp`) | 194.1 (`top-lp-2`) | `8b6ed0d` |
| segmentation symbols, ECO on 1.3 (1.4) | `x8_1g_segmark` | 1.000 ns | `tile-seg-1` / `top-seg-1` | SIGNOFF PASS (`t1_tile_1g_segmark`, `fergana_t1_x8_1g_segmark`) | 194.8 (`top-seg-1`) | `add6471` |
| area recovery of the top (1.5) | `x8_1g_area` | 1.000 ns | `tile-seg-1` / `top-area-10` | SIGNOFF PASS (`t1_tile_1g_segmark`, `fergana_t1_x8_1g_area`) | 194.77 (`top-area-10`) | `ecb4d89` |
| repairs of release 1.5, ECO on 1.5 (1.6) | `x8_1g_repair` at `c0f9938` | 1.000 ns | `tile-repair-1` / `top-repair-1` | SIGNOFF PASS (`t1_tile_1g_segmark`, `fergana_t1_x8_1g_area` at `c0f9938`) | 194.98 (`top-repair-1`) | `2769ef2` |
| repairs and throughput of release 1.5, ECO on 1.5 (1.7) | `x8_1g_repair` | 1.000 ns | `tile-repair-3` / `top-repair-3` | not signed off: SIGNOFF OPEN (`t1_tile_1g_repair`, `fergana_t1_x8_1g_repair`) on the ECO targets and the top's power | 196.70 (`top-repair-3`) | `3854dfd` |

Each release's history, with its closed and open items, and the older builds' target tables are in
[doc/releases.rst](doc/releases.rst). Release 1.7 is the repair build laid out again: release 1.5 with release 1.6's
seven repairs and a mend of its throughput on the long-tailed workload, as ECOs on release 1.4's routed tile and release
1.5's routed top ([runs/throughput_repair.rst](runs/throughput_repair.rst)). Its sign-off configurations are `t1_tile_1g_repair` and
`fergana_t1_x8_1g_repair`. The tile reads the next passes' records ahead while a pass is sent
and looks an idle request up as it passes, and the header builder sends a second body request to a tile before the
first is answered, with a packet queue of 15 words; the long-tailed workload at its 4,000-byte budget now meets the goal
on six draws in the repair runs, which CI runs. The RTL and bench changes are the patches in `eco/repair/`, on release
1.5's sources. Release 1.7 is not signed off: both levels' whole runs end SIGNOFF OPEN. Every check passes but
the goals: both ECOs miss release 1.4's ECO targets (all but the tile's removed share), and the top draws 196.70 mW
against 195.0 mW. These items are open in `signoff/pending`, and release 1.6 stays the release of record for
integration.
Release 1.6's own layouts and sign-off run at its last commit, `c0f9938`; release 1.4's and 1.5's run at this one.

## Targets and results

Timing is on extracted wires, setup at the slow corner (SS) and hold at the fast corner (FF), with 5% derates (10% on
the memories) and 33 ps setup uncertainty, in the functional mode unless a row says otherwise. Figures that rest on the
memories' typical-only timing views and power estimates are estimates. The table is the current build's, release 1.7:
release 1.5 with the repairs and the throughput mend, as ECOs on release 1.4's routed tile and release 1.5's routed top
(tile-repair-3, top-repair-3). Its sign-off figures are from `make signoff-1g-repair SIGNOFF_FLAGS=--record` on a
clean build folder at commit `8508b8b` (the layouts, the tile's whole run and the other checks) and the top's whole run
again at commit `3854dfd` (`make VARIANT=x8_1g_repair signoff-top SIGNOFF_FLAGS=--record`), and its long-tailed
figures from the repair runs at commit `9e933c2`, with the RTL's assertions on
([runs/throughput_repair.rst](runs/throughput_repair.rst)). Release 1.6's table, the last signed off, is in the release
history. The RTL is release 1.3's with the patches in `eco/` and then in `eco/repair/`, which make applies to a copy;
`rtl/` and `tb/` stay locked.

| target | specification | measured | run |
| --- | --- | --- | --- |
| sign-off, top | SIGNOFF PASS | SIGNOFF OPEN, 28 checks passed (mutants 28 of 30 and 16 of 20, coverage, equivalence, gate-level, DRC among them); `levels` open on the tile's OPEN, and the goals of power and the ECO shares missed (open); +12.8 ps setup, +5.0 ps hold | `make VARIANT=x8_1g_repair signoff-top` (`signoff run signoff/fergana_t1_x8_1g_repair.toml --record`) |
| sign-off, tile | SIGNOFF PASS | SIGNOFF OPEN, 28 checks passed (equivalence, RTL, gate-level, power, IR, mutants and frozen among them); the ECO goals of cells added and nets routed again missed (open); +38.4 ps setup, +9.9 ps hold, 23.05 mW | `make VARIANT=x8_1g_repair signoff-tile` |
| throughput | 0.973 decisions per tile per cycle on the workload; 7.0 a cycle on the mixed-size load `top_mixed6` (Throughput in [doc/verification.rst](doc/verification.rst#throughput)) | 0.9820; 7.1195 (release 1.6 0.9760, 7.2050) | top sign-off run (bench) |
| long-tailed workload | 0.973 decisions per tile per cycle, whatever the magnitudes' distribution | 0.9805, 0.9802, 0.9877, 0.9903, 0.9804 and 0.9882 on six draws at 4,000 bytes (release 1.6 0.9482 to 0.9705); 0.9938 at the reset budget; draw 1502 also among the top sign-off's runs, on the RTL and both netlists | `make VARIANT=x8_1g_repair bench-repair` |
| repairs | each fault's test fails on release 1.5 and passes | every repair run, the tile bench's credit check and the crossing unit bench pass | `make VARIANT=x8_1g_repair bench-repair unit-repair` |
| ECO | no released cell moved; at most 5% of the start's nets routed again, 2% of its cells added and 2% removed; the patch equal to the RTL | no released cell moved or resized (frozen check PASS at both levels); tile 5.45% added, 1.70% removed, 11.19% routed again; top 8.56% added, 4.26% removed, 22.48% routed again (sign-off); all but the tile's removed share missed (open); both patched netlists proved equal to their synthesis, and the sign-off's equivalence passes at both levels | `make VARIANT=x8_1g_repair eco-equiv-tile eco-equiv-top frozen-except-check` |
| flat timing | the whole hierarchy, both modes, SS and FF | +3.1 ps setup (func, SS), +5.0 ps hold (FF) on tile-repair-3 and top-repair-3 | `make VARIANT=x8_1g_repair flat-timing` |
| scan, reset | every chain shifts in order; no control output unknown | 2 chains in the tile, 18 at the top, in order; no control output unknown after reset; the faults' runs fail as they must | `make VARIANT=x8_1g_repair scan-top reset-x-top` |
| top power | 195.0 mW at most, on the workload | 196.70 mW: the eight tiles 184.38, the top's own logic 12.31 (release 1.6 194.98); missed (open) | top sign-off run (goals, power) |
| top area | 41,000 placed cells and 5,850 um2 of cells at most; 138,000 um2 of die | 36,603 cells, 5,579.2 um2; 134,097 um2 | top sign-off run (goals) |
| IR, SLVT, channels, memories | as release 1.6's table gives | VDD 2.017% and VSS 1.939% over both levels, chip SLVT 2.78%, every channel and memory count as specified | `make VARIANT=x8_1g_repair targets` |
| timing model at the chip | insertion within 10 ps of release 1.4's, no more clock load, no port arc 5 ps worse | insertion within 8.8 ps, clock loads no larger, pins and abstract the same; 151 constraint arcs and 187 delay arcs at SS over 5 ps worse (open) | `make VARIANT=x8_1g_repair timing-model` |
| hand-off, pins | every view read back; the starts' pins | hand-off and its bad inputs pass; every signal pin on the start's edge, layer and place | `make VARIANT=x8_1g_repair handoff pins-against-start` |

## Building and testing

The test command is `make test`, which CI runs through `.ci/run`. `scripts/run_steps.sh` runs its 32 steps in three
lanes side by side and a lane's steps in turn, keeps each step's time and log in `build/steps/`, and fails if any step
fails. The steps that go through the flow's stamps are all in the flow lane, so no two make calls rebuild one stage
at once. Every layout stage stops on any error, on a constraint that matches nothing, on a constraint gap, on an
unconnected supply and on any marker that the router leaves.

| lane | steps | threads | time |
| --- | --- | --- | --- |
| mutants | `signoff run --only mutants` and `--only coverage` of the top, then `--only lock,design,bench` of `fergana_t1_x8_1g`, of `fergana_t1_x8_1g_lp` and of the repair build's top (`fergana_t1_x8_1g_repair`) | 8, then 4 | 779 s |
| flow | the tile through placement, its floorplan and scan check, equivalence of the placed tile with the RTL, `signoff run --early`, the read latency of the synthesized coefficient buffer, then the top through placement (the tile to its views first) with its checks and early sign-off, then both eight-tile builds' levels through placement with their floorplan and scan checks (`x8-check-tile`, `x8-check-top`, `x8_1g-check-tile`, `x8_1g-check-top`) | 4, and 6 during early sign-off | 428 s |
| sources | model tests, both testbenches in Verilator, release 1.4's and the repair build's patches applied to copies of the sources (`x8_1g_segmark-eco-source`, `x8_1g_repair-eco-source`), the repair build's repair runs (with the long-tailed workload at 4,000 bytes) and patched unit benches (`x8_1g_repair-bench-repair`, `x8_1g_repair-unit-repair`), `--only lock,design,bench` of the repair build's tile (`t1_tile_1g_repair`), of release 1.4's top, of both release 1.0 levels, of `fergana_t1_x8`, `t1_tile_1g` and `t1_tile_1g_lp`, coverage and mutants of the tile | 2, and 4 while the benches build | 883 s |

The whole set passed all 32 steps in 883 s (14 min 43 s) by `.ci/run` on a clean clone of commit `37c21e7` with an
empty HOME, on an otherwise idle machine (load 0.03 at the start). The lane times above are from that run. Later
commits change only the README.

| command | result |
| --- | --- |
| `make test` | the CI set above |
| `make signoff` | release 1.0: both levels to GDS, each level's whole sign-off run (`SIGNOFF_FLAGS=--release` for the release bars), the project's checks and the IR split |
| `make signoff-x8`, `make signoff-1g` | the same for the derivative (`build/x8/`) and the grade (`build/x8_1g/`), the grade's with the floorplan checks and the final layouts' scan enable tree (`scan-enable-final`, its bad input) |
| `make signoff-1g-lp` | the same for the low-power revision (`build/x8_1g_lp/`), with the grade's extra checks and the hold buffers in front of the memories (`memory-hold`, its bad input) |
| `make signoff-1g-segmark` | release 1.4: release 1.3's layouts as make rebuilds them (`build/x8_1g_lp/`), the ECO's netlist and physical patches of both levels and their views (`build/x8_1g_segmark/`), then three lanes side by side: both whole sign-off runs, the low-power revision's checks on the patched layouts with the hand-off and the patch's own checks (`eco-netlist-same-tile`, `eco-netlist-bad-tile`, `eco-equiv-tile`, `eco-equiv-top`, `pins-against-lp`), and the equality with release 1.3 while the feature is off (`feature-off-tile`, `feature-off-top`, `feature-off-bad`) |
| `make signoff-1g-area` | release 1.5: release 1.4's tile and the area build's top to GDS with their views (`build/x8_1g_area/`), then two lanes: both whole sign-off runs with the layout targets and the flow's correlation, and the grade's checks on the new top with its hand-off, `pins-against-segmark`, `timing-model`, `cause-table` and `sizes` |
| `make signoff-1g-repair` | release 1.7 (release 1.6 at `c0f9938`): release 1.5's layouts as make rebuilds them (the ECOs' starts), the repairs' netlist and physical patches of both levels and their views (`build/x8_1g_repair/`), then two lanes: both whole sign-off runs with the layout targets, and the grade's other checks on the patched layouts with the hand-off, the patch's own checks (`eco-netlist-same-tile`, `eco-netlist-bad-tile`, `eco-equiv-tile`, `eco-equiv-top`, `frozen-except-check`), `pins-against-start`, `timing-model` against release 1.4's views and `sizes` |
| `make VARIANT=x8_1g_repair bench-repair unit-repair` | the repair runs of `tests/runs/top_repair.txt` (the repairs and the long-tailed workload at 4,000 bytes on six draws) beside the design description's twelve, and the patched unit benches of the top and the tile |
| `make VARIANT=x8_1g_repair clock-insertion` | each clock's insertion in the top's views at SS, TT and FF, as the integration notes quote it |
| `make VARIANT=x8_1g_area cause-table`, `make VARIANT=x8_1g_segmark cause-table` | every inserted cell of a top by stage, command, net, layers and setup slack at SS (`cause-table-bad` must fail) |
| `make VARIANT=x8_1g_segmark correlation` | the flow's slack by path class against the sign-off's own sessions, on a top with a whole sign-off run (`correlation-bad` must fail) |
| `make VARIANT=x8_1g_area port-targets` | each port's slack against its clock pin on release 1.4's top, and the tree latency that the area build's tree stage keeps |
| `make VARIANT=x8_1g_segmark eco-source` | the patches in `eco/` applied to a copy of `rtl/`, `tb/` and the unit benches under the build folder, which the ECO levels read |
| `make VARIANT=x8_1g_segmark power-segmark-on segmark-throughput` | power of both levels on the workload with every block marked, and decisions and samples per tile per cycle with the bit on beside off |
| `make VARIANT=x8_1g_segmark frozen-except frozen-except-check` | the `[frozen]` tables' lists of removed cells and new registers from the patch's change lists, and their check against the committed tables |
| `make VARIANT=x8 TARGET`, `make VARIANT=x8_1g TARGET`, `make VARIANT=x8_1g_lp TARGET`, `make VARIANT=x8_1g_segmark TARGET`, `make VARIANT=x8_1g_area TARGET`, `make VARIANT=x8_1g_repair TARGET` | a target below on that build (also `make x8-TARGET` and so on for each variant) |
| `make VARIANT=x8_1g_lp power-checks power-table` | power by group and by unit from the sign-off's power check on the final layouts (`power-table-bad` must fail); `POWER_TABLE_DIR=build/signoff` takes the whole runs' checks |
| `python3 scripts/reader_assertions.py --level tile_1g_lp --work DIR [--mutants]` | the tile bench with the RTL's assertions on, and the six mutants that the memory readers' assertions must catch |
| `make VARIANT=x8_1g path-classes` | worst setup and hold slack by path class at placement and on the final levels at SS and FF (`path-classes-bad` must fail) |
| `make VARIANT=x8_1g pins-against-x8` | the hand-off abstracts' signal pins against release 1.1's by edge, layer and order (`pins-against-x8-bad` must fail) |
| `make VARIANT=x8_1g_area timing-model` | the top's timing model as the chip sees it, Liberty at SS and FF and the abstract, against release 1.4's views (`TIMING_MODEL_REFERENCE`), with each clock's insertion within 10 ps, no more load on a clock pin, no port arc more than 5 ps worse and the same outline, pins and pin shapes (`timing-model-bad` must fail) |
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
