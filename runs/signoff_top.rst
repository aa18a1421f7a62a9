====================
Sign-off of the top
====================

The whole sign-off run of ``fergana_t1`` (``signoff run signoff/fergana_t1.toml --record``) on top-17 passed with no open
item in 53 minutes, after the tile's run on tile-9. Lines from its output::

  PASS  bench        16 of 16 items passed, 173 s
  PASS  equiv        6 of 6 items passed, 185 s
  PASS  slack        36 of 36 items passed, 371 s
  PASS  crossings    9 of 9 items passed, 477 s
  PASS  gatesim      24 of 24 items passed, 503 s
  PASS  clocks       16 of 16 items passed, 922 s
  PASS  routing      6 of 6 items passed, 1080 s
  PASS  mutants      2 of 2 items passed, 1222 s
  PASS  ir           2 of 2 items passed, 1294 s
  PASS  lvs          7 of 7 items passed, 1494 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS fergana_t1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Two whole runs came before it. The first (top-16) failed three checks, and the second (top-17) one:

.. list-table::
   :header-rows: 1

   * - run
     - check
     - what it read
     - fix
   * - top-16
     - ``gatesim``
     - all 24 runs stopped at 0.000 ns on the tile assertion ``bank_credits``: the tiles are simulated as RTL under the
       top's netlist from random register values, and their assertions ran before any reset reached them
     - the top bench turns the design's assertions on 16 core cycles into the held power-up reset
   * - top-16
     - ``crossings``
     - 1,189 crossings between ``core_clk`` and ``ring_clk`` with no entry
     - entries for the handshake flags (synchronizer), the three held words (qualified) and both reset pins in every
       mode
   * - top-16
     - ``ir``
     - 10.74% on VDD at tile 2
     - the denser M7, M8 and M9 mesh of ``runs/top_ir.rst``
   * - top-17, first run
     - ``gatesim``
     - from all-ones and random starts the bench took the ring node's undefined first message (13.4 ns) and a packet
       word at the third core edge (2.4 ns) as real
     - the bench ignores the outputs up to the edge after the power-up reset first acts, which the interface states

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow corner
     - +86.0 ps (``coef_data[42]`` to ``u_distributor/u_skid.edge_data``)
   * - hold slack, worst corner
     - +10.0 ps
   * - clock latency and skew of the top's registers, slow corner
     - 370 ps, 29.2 ps
   * - clock slew at the registers, typical corner
     - 36.3 ps (limit 60)
   * - IR drop
     - 1.10% on VDD, 1.09% on VSS (the top's share is 2.0%), from 186 feed points a rail
   * - power at the typical corner
     - 203.9 mW, of which 193.5 mW the tiles' runs and the memories' estimates
   * - coverage
     - 98.0% of lines, 96.9% of branches
   * - mutants
     - 28 of 30, 17 of 20 in control
   * - cells of both levels
     - 191,526 (``all_levels_cells``)
   * - router markers, DRC markers beyond a stock block's
     - 0, 0

The tiles are timed here by their Liberty views, so the slack leaves out paths inside a tile. Flat timing of the whole
hierarchy (``make flat-timing``) reads +76.9 ps setup in func at the slow corner and +9.3 ps hold at the fast corner.

Closure run
===========

The locked limits now carry the die as a goal (``die_area_um2`` at most 104,700 um2), and the top bench streams three
mixed-size loads after its ``three_tiles`` run. top-17 was judged again with ``signoff run signoff/fergana_t1.toml
--record``, with no change to the layout, after the tile's record run::

  PASS  bench        16 of 16 items passed, 534 s
  PASS  gatesim      24 of 24 items passed, 1213 s
  PASS  ir           2 of 2 items passed, 1747 s
  PASS  mutants      2 of 2 items passed, 2326 s
  PASS  drc          3 of 3 items passed, 4163 s
  PASS  levels       (t1_tile: build/signoff/t1_tile/report.json says PASS)
  PASS  goals        decisions_per_tile_cycle 0.99505 (at least 0.973), die_area_um2 1.0411e+05 (at most 1.047e+05)
  SIGNOFF PASS fergana_t1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup, hold, IR drop and power came out as in the first whole run (+86.0 ps, +10.0 ps, 1.10%, 203.9 mW). Coverage rose
to 98.2% of lines and 97.2% of branches with the mixed loads, and the mutants stayed at 28 of 30 and 17 of 20. The
run wrote the twelve figures of the mixed loads to ``runs/signoff.csv`` as well. It took 70 minutes, because the tile's
release run and a CI measurement shared the machine.
