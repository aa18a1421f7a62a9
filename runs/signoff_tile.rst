=====================
Sign-off of the tile
=====================

The whole sign-off run of ``t1_tile`` (``signoff run signoff/t1_tile.toml --record``) on tile-9, the layout of the frozen
RTL, passed with no open item. It took 13 minutes. Lines from its output::

  PASS  placement    4 of 4 items passed, 41 s
  PASS  bench        9 of 9 items passed, 111 s
  PASS  equiv        6 of 6 items passed, 177 s
  PASS  coverage     3 of 3 items passed, 180 s
  PASS  slack        36 of 36 items passed, 232 s
  PASS  corners      11 of 11 items passed, 240 s
  PASS  routing      6 of 6 items passed, 310 s
  PASS  lvs          7 of 7 items passed, 354 s
  PASS  gatesim      12 of 12 items passed, 434 s
  PASS  mutants      2 of 2 items passed, 549 s
  PASS  drc          3 of 3 items passed, 585 s
  PASS  clocks       10 of 10 items passed, 587 s
  PASS  power        3 of 3 items passed, 690 s
  PASS  ir           2 of 2 items passed, 785 s
  SIGNOFF PASS t1_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``antenna`` is not applicable because the kit has no antenna rules, and ``record`` because this run wrote the figures
to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow corner
     - +86.0 ps (``u_estimator.s2_weight`` to ``u_estimator.s3_product_high``)
   * - hold slack, worst corner
     - +9.1 ps
   * - clock latency and skew, slow corner
     - 208 ps, 18.8 ps
   * - clock slew at the registers, typical corner
     - 36.7 ps (limit 60)
   * - port registers from the mean arrival
     - 5.1 ps at the slow corner, 8.4 ps at the fast one (limit 55.6 ps)
   * - IR drop
     - 0.80% on VDD, 0.77% on VSS (the tile's share is 1.0%), worst at a record memory
   * - power at the typical corner
     - 32.3 mW, of which 23.8 mW the memories' estimates
   * - coverage
     - 97.7% of lines, 96.8% of branches
   * - mutants
     - 30 of 30, 19 of 20 in control
   * - router markers, DRC markers beyond a stock block's
     - 0, 0
   * - synthesized cells
     - 27,224

The earlier whole run on tile-6 failed only on the IR drop (1.52%, ``runs/tile_ir.rst``) and on pending rows that no
longer had a failure under them.

Closure runs
============

The locked limits now carry the outline as a goal (``die_area_um2`` at most 12,500 um2). tile-9 was judged again, with
no change to the layout:

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - time
   * - ``signoff run signoff/t1_tile.toml --record``
     - SIGNOFF PASS, 28 passed, goals ``die_area_um2`` 12,442 (at most 12,500) and ``decisions_per_tile_cycle`` 0.9952
       (at least 0.973)
     - 25 min
   * - ``signoff run signoff/t1_tile.toml --release``
     - SIGNOFF PASS, 29 passed, ``record`` 18 of 18 figures within 2% of ``runs/signoff.csv``
     - 37 min

Every recorded figure came out as before, so ``runs/signoff.csv`` did not change. Both runs shared the machine with
the top's whole run and a CI measurement, which made them two to three times slower than the 13 minutes above.
