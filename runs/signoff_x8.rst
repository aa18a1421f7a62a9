================================
Sign-off of the eight-tile build
================================

Both levels of the derivative passed their whole sign-off runs at the first attempt, the tile on tile-x8-1 and the top
on top-x8-5. The tile's first run (without ``--record``) failed only ``record``, because ``runs/signoff.csv`` had no row
for ``t1_tile-x8`` yet; the run with ``--record`` wrote the row and passed.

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

``signoff run signoff/fergana_t1_x8.toml --record`` took 51 min 28 s, of which the DRC took 29 minutes. Lines from its
output::

  PASS  bench        16 of 16 items passed, 144 s
  PASS  equiv        6 of 6 items passed, 169 s
  PASS  crossings    9 of 9 items passed, 192 s
  PASS  slack        36 of 36 items passed, 382 s
  PASS  gatesim      24 of 24 items passed, 592 s
  PASS  clocks       16 of 16 items passed, 761 s
  PASS  routing      6 of 6 items passed, 869 s
  PASS  mutants      2 of 2 items passed, 1283 s
  PASS  ir           2 of 2 items passed, 1311 s
  PASS  lvs          7 of 7 items passed, 1322 s
  PASS  drc          3 of 3 items passed, 3075 s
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
     - fergana_t1_x8 (top-x8-5)
     - fergana_t1 (top-17)
   * - setup slack, worst mode and corner
     - +102.1 ps
     - +86.0 ps
     - +123.2 ps
     - +86.0 ps
   * - hold slack
     - +8.2 ps
     - +9.1 ps
     - +10.2 ps
     - +10.0 ps
   * - IR drop, worst rail
     - 0.82%
     - 0.80%
     - 1.52%
     - 1.10%
   * - power at TT on the workload
     - 32.3 mW
     - 32.3 mW
     - 269.1 mW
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

The top's drop rose from 1.10% to 1.52% of its 2.0% share. The die is 29% larger and draws 32% more power over the same
mesh pitches, and the report puts the worst points in the east strip beyond the last bump column. Together with the
tile's 0.82% the derivative keeps 0.66% of the 3% per rail.

Not run
=======

The runs judge the top with the tiles by their Liberty views. Flat timing of the whole hierarchy is the project's own
``make VARIANT=x8 flat-timing`` (+92.9 ps setup, +7.9 ps hold). The memories' timing is typical only and their power
is Liberty's figure plus the specification's estimate, as in release 1.0.
