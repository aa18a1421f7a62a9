# Fergana-T1

Fergana-T1 is the JPEG 2000 tier-1 encoder cluster of a UHD contribution encoder. It takes quantized wavelet coefficients
on its west edge, codes every 32x32 code-block with the EBCOT bit-plane coder and the MQ arithmetic coder in one of its
hardened coder tiles (`t1_tile`), truncates each precinct to its byte budget, and sends one packet per precinct on its east
edge. It is built on ASAP7 at 0.9 GHz as six tiles and a top level (`fergana_t1`). Configuration and status ride a
daisy-chained register ring.

![Placed cluster top](runs/fergana_t1_placed.png)

The placed top (run `top-9`): six tiles in two rows, the lower row mirrored so that both face the central channel, the
distributor in the west strip, the allocator and header builder in the east strip, the ring node in the south margin. Inside
each tile (`runs/t1_tile_placed.png`, run `tile-5`) the two coefficient banks face each other across the bank-select
channel and the output ring faces the two stacked record memories.

## Targets and results

Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 10% on the memories and 33 ps setup uncertainty, with
ideal clocks, since the clock tree is not built yet. Figures that rest on the memories' typical-only timing views are
estimates.

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput | 0.973 decisions per tile per cycle | 0.9950 (5.970 a cycle over 6 tiles) | top bench run `workload`, RTL |
| tile setup, placed | WNS no worse than -56 ps | +72.9 ps | `tile-5` in runs/runs.csv |
| top setup, placed | WNS no worse than -56 ps | +8.6 ps | `top-9` in runs/runs.csv |
| tile count | 6 to 8, nearest 208,000 placed instances | 6: 6 x (30,441 + 1,470 estimated hold buffers) + 45,332 = 236,798 | runs/n_tiles.rst, `tile-5`, `top-9` |
| tile size | 48,000 cells at most | 26,957 cells at first synthesis; 30,441 placed instances | `tile-5` |
| top size | 32,000 cells at most | 28,613 cells at first synthesis; 45,332 placed instances | `top-9` |
| tile utilization | 54% at start | 55% placed | `tile-5` |
| die | about 2:1, channels of 12 um at most | 455.8 x 227.9 um, channels of 10 and 12 um | `top-9` |
| SLVT share | 28% at most | tile 0.1%, top 1.9% | `tile-5`, `top-9` |
| coefficient read latency | 4 cycles at most | 2 cycles on the synthesized buffer | `make latency` |
| benches | BENCH PASS at both levels | 11 top runs and 6 tile runs pass | `make bench` |
| mutants | 85% of 30, 70% of 20 in control | top 27 of 30 and 17 of 20, tile 30 of 30 and 19 of 20 | `make mutants-top mutants-tile` (runs/signoff_excerpts.rst) |
| coverage | 90% of lines and branches | top 98.1% and 96.9%, tile 97.7% and 96.8% | `signoff run --only coverage` on the eight-tile RTL before the switch to six |
| equivalence | placed tile equal to the RTL | proved; with X in the RTL held free only by a job run by hand | runs/tile_equivalence.rst |

The design is not signed off. Clock trees, routing, GDS and the whole sign-off run are still to come; every open item stands
in `signoff/pending` with its figure.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | the specification (`plan.rst`, `interface.rst`), the review table, micro-architecture notes, the test plan |
| `rtl/` | SystemVerilog: `common/` wrappers, `tile/` the coder tile, `top/` the cluster top |
| `model/` | bit-exact Python reference model and the vector generator |
| `tb/` | the top and tile testbenches, memory models and unit benches |
| `tests/` | model tests, generated vectors (`tests/cases/`), the read-latency test |
| `constraints/` | SDC by level, both modes |
| `flow/` | macro set, floorplan, grid, scan, placement and view scripts, settings by level |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table, run records, pictures |
| `tools/` | the synthesis, layout, simulation and equivalence tools' commands; see `tools/README.rst` |

## Building and testing

The test command is `make test`, which CI runs through `.ci/run`. It runs the model tests, both testbenches in Verilator,
`signoff run --only lock,design,bench` on both levels, the flow of both levels through placement (which stops on any
error, on a constraint that matches nothing, on a constraint gap and on an unconnected supply), the floorplan checks,
equivalence of the placed tile with the RTL, the read latency on the synthesized coefficient buffer, `signoff run --early`
on both levels, and the mutants check of both levels.

| command | result |
| --- | --- |
| `make test` | the CI set above |
| `make place-all` | both levels synthesized, floorplanned and placed under `build/` |
| `make bench` | every run of both testbenches |
| `make vectors` | regenerate `tests/cases/` from the model |
| `make unit` | the unit benches of the RTL units |
| `make pictures` | the layout pictures in `runs/` |

The project needs the sign-off command `signoff`, Verilator, Python 3.11 with the packages in `model/requirements.txt`,
OpenROAD for pictures, the ASAP7 platform of OpenROAD-flow-scripts, and the team's synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`.
