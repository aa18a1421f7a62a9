================================
Sign-off of the eight-tile build
================================

Both levels of the derivative passed their whole sign-off runs, the tile on tile-x8-1 and the top on top-x8-6. The
tile's first run (without ``--record``) failed only ``record``, because ``runs/signoff.csv`` had no row for
``t1_tile-x8`` yet; the run with ``--record`` wrote the row and passed. The top's record was first written on top-x8-5,
which also passed. Top-x8-5 then turned out to break the floorplan's bound on the scan enable tree (two nets of 67 and
65 enables where 64 are allowed), so the derivative's top layout became top-x8-6 (plan, Test and clock gating) and its
record was written again from the run below.

Tile
====

``signoff run signoff/t1_tile-x8.toml --record`` took 12 min 44 s. Lines from its output::

  PASS  bench        9 of 9 items passed, 93 s
  PASS  equiv        6 of 6 items passed, 170 s
  PASS  slack        36 of 36 items passed, 239 s
  PASS  gatesim      12 of 12 items passed, 414 s
  PASS  mutants      2 of 2 items passed, 582 s
  PASS  drc          3 of 3 items passed, 584 s
  PASS  clocks       10 of 10 items passed, 610 s
  PASS  ir           2 of 2 items passed, 750 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS t1_tile-x8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top
===

``signoff run signoff/fergana_t1_x8.toml --record`` on top-x8-6 took 56 min 52 s (15:07 to 16:04 UTC on 2026-12-21,
beside release 1.0's own checks of the release run until 15:17), of which the DRC took 30 minutes. Lines from its
output::

  PASS  bench        16 of 16 items passed, 146 s
  PASS  equiv        6 of 6 items passed, 201 s
  PASS  crossings    9 of 9 items passed, 214 s
  PASS  gatesim      24 of 24 items passed, 624 s
  PASS  slack        36 of 36 items passed, 762 s
  PASS  routing      6 of 6 items passed, 976 s
  PASS  clocks       16 of 16 items passed, 1210 s
  PASS  mutants      2 of 2 items passed, 1298 s
  PASS  ir           2 of 2 items passed, 1354 s
  PASS  lvs          7 of 7 items passed, 1557 s
  PASS  drc          3 of 3 items passed, 3397 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS fergana_t1_x8: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The equivalence check elaborates the RTL with the design description's ``FT_N_TILES=8`` and proves it equal to the
eight-tile netlist, which covers review case D3. The check of levels reads the tile's run above.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - t1_tile-x8 (tile-x8-1)
     - t1_tile (tile-9)
     - fergana_t1_x8 (top-x8-6)
     - fergana_t1 (top-17)
   * - setup slack, worst mode and corner
     - +102.1 ps
     - +86.0 ps
     - +80.9 ps
     - +86.0 ps
   * - hold slack
     - +8.2 ps
     - +9.1 ps
     - +10.1 ps
     - +10.0 ps
   * - IR drop, worst rail
     - 0.82%
     - 0.80%
     - 1.48%
     - 1.10%
   * - power at TT on the workload
     - 32.3 mW
     - 32.3 mW
     - 269.2 mW
     - 203.9 mW
   * - die area
     - 12,422 um2
     - 12,442 um2
     - 134,097 um2
     - 104,109 um2
   * - cells at synthesis
     - 27,224
     - 27,224
     - 30,236
     - 28,204
   * - mutants caught, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 28 of 30, 16 of 20
     - 28 of 30, 17 of 20
   * - decisions per tile per cycle
     - 0.9952
     - 0.9952
     - 0.9937
     - 0.9950

The top's drop rose from 1.10% to 1.48% of its 2.0% share, on VSS, whose worst point lies in the south margin by the
``core_clk`` tree below the first bump row; on VDD it is 1.42%, in the east strip beyond the last bump column. The die
is 29% larger and draws 32% more power over the same mesh pitches. Together with the tile's 0.82% the derivative keeps
0.70% of the 3% per rail.

The worst setup path of the top is the input from ``coef_data[44]`` into the distributor's skid buffer, +80.9 ps at SS,
where release 1.0's is +86.0 ps at ``coef_data[42]``.

Not run
=======

The runs judge the top with the tiles by their Liberty views. Flat timing of the whole hierarchy is the project's own
``make VARIANT=x8 flat-timing`` (+80.0 ps setup, +7.9 ps hold, on tile-x8-1 and top-x8-6). The memories' timing is
typical only and their power is Liberty's figure plus the specification's estimate, as in release 1.0.
