===========================================
Layout and sign-off of the low-power revision
===========================================

The low-power revision of the 1.0 GHz grade (plan, Low-power revision of the 1.0 GHz grade) is built by ``make
VARIANT=x8_1g_lp`` under ``build/x8_1g_lp/`` with eight layout threads. Its layouts of record are tile-lp-3 and
top-lp-2. The runs are listed in ``runs/runs.csv``, and each one below was judged by the power check (``signoff run
--only power`` with its own output folder), the flow's timing reports and its path classes.

Power before the levers
=======================

``make VARIANT=x8_1g power-checks power-table`` reads the power check's instance table of tile-1g-2 and top-1g-8 by
group and by unit (``runs/power_1g.rst``). Of the tile's 35.77 mW, 26.36 mW are the memories: 12.26 mW of the
specification's estimates and 13.46 mW of clock energy in their views, which charge every edge of ``clk``. The flops'
clock pins take 5.65 mW, the clock tree 2.29 mW, and the cells leak 0.04 mW at TT. The top's own logic takes 11.98 mW,
8.05 mW of it sequential. The levers were chosen from that: the memories' edges first, then the threshold, the tree and
the buffers, which together hold under 1 mW a tile.

The tile, lever by lever
========================

.. list-table:: Tile power on the workload (mW, power check at TT)
   :header-rows: 1

   * - run
     - change
     - clock
     - sequential
     - combinational
     - memories (views + estimates)
     - total
   * - tile-1g-2
     - the grade
     - 2.288
     - 5.790
     - 1.326
     - 14.103 + 12.260
     - 35.768
   * - tile-lp-1
     - memory clock gates; shift-mode hold repair mends only ends that miss
     - 2.602
     - 5.746
     - 1.323
     - 1.446 + 12.260
     - 23.377
   * - tile-lp-2
     - RVT free in every stage, the clock tree included
     - 2.256
     - 5.519
     - 1.243
     - 1.446 + 12.260
     - 22.724
   * - tile-lp-3
     - the tree kept on LVT; ``relax_thresholds`` at 80 ps, back under 60 ps (sign-off run)
     - 2.321
     - 5.583
     - 1.195
     - 1.446 + 12.260
     - 22.805

The gates cut the memories' views from 14.10 to 1.45 mW; they pass 12.85% of the edges to each coefficient bank, 2.18%
to the output ring and 0.80% to each record memory (``scripts/gate_activity.py``). The five ``ICGx8DC`` gates, which the
tree sized to SLVT, raised the clock group by 0.31 mW in tile-lp-1.

With RVT free (tile-lp-2), the timing-driven placement took 27,426 of the tile's cells to RVT at +65.9 ps, and the
tree came out of RVT buffers. That saved 0.65 mW, 0.35 mW of it in the tree, but the tree's insertion grew by 48 ps
(mean arrival 285.8 against 237.6 ps at SS on the final tile) and the memory inputs took more hold buffers. Tile-lp-3
keeps the tree on LVT (``CTS_DONT_USE``). Its ``relax_thresholds`` gave RVT to 2,928 more cells and took it back from
6,306 cells in six rounds, down to a worst slack of +60.1 ps after the tree; the route stage's repair swapped 3,711 more
cells while it met its own margin. The tile signed off at +47.5 ps.

.. list-table:: Tile, worst slack by class (ps, final levels)
   :header-rows: 1

   * - class
     - setup SS, tile-1g-2
     - setup SS, tile-lp-3
     - hold FF, tile-1g-2
     - hold FF, tile-lp-3
   * - MQ coder byte stage
     - +69.9
     - +44.2
     - +10.2
     - +11.4
   * - bank-select read from the banks
     - +621.1
     - +594.2
     - +167.7
     - +177.4
   * - output ring read
     - +649.7
     - +627.3
     - +179.0
     - +181.2
   * - record read
     - +546.6
     - +518.4
     - +186.7
     - +194.5
   * - memory inputs
     - +635.0
     - +598.2
     - +18.1
     - +15.4
   * - modeler
     - +68.1
     - +38.0
     - +10.0
     - +11.2
   * - estimator
     - +78.3
     - +40.4
     - +9.9
     - +10.5

The classes come from ``make VARIANT=x8_1g_lp path-classes-final`` and the same target of the grade. The slower cells
took 25 to 38 ps from the byte stage, the modeler and the estimator, which the grade had in hand; the reads out of the
memories lost 22 to 28 ps of their 500 ps and more.

Hold at the memories
--------------------

The tree balances each memory's gate against the registers, and the memory clock pins stand 5.5 to 10.8 ps before the
registers' mean at SS on tile-lp-3, against 3.9 to 8.5 ps in tile-1g-2. The gate and the registers that drive the
memory part near the root of the tree, and at FF the derates on both branches come on top of the memories' 50 ps hold.
``make VARIANT=x8_1g_lp memory-hold`` counts every hold buffer between a memory input and its register once: 192 on 180
of the 294 inputs, against 451 on 169 in tile-1g-2. In the grade most of them sat on register outputs that also feed a
scan input, where the shift-mode repair had padded them. Counted another way, only the buffers on the stretch that
serves a memory input alone, the revision has more: 157 on 150 inputs against 65 on 30 in tile-1g-2, one at the pin of
most inputs where the grade had none. The review's figure of 48 buffers on 25 inputs came from a count that neither
rule reproduces. Moving each gate onto the net above the leaf buffers of its
input registers was tried at the tree stage. It put the ring and record memories 26 to 27 ps after the mean and spread
the registers' arrivals over 57 ps against 11 ps, so it was dropped.

The top
=======

Top-lp-1 took tile-lp-3's views and let the top's repairs use RVT too. It placed at +15.6 ps and routed to -6.2 ps on the
coefficient inputs. Their hold repair had put six RVT and HB buffers on each (172 ps at SS behind a 16 ps port buffer);
an RVT ``BUFx2`` takes 30.4 ps at SS against 12.2 ps at FF, 2.5 times, where the grade's LVT ``BUFx4`` takes 1.65 times.
Top-lp-2 keeps the grade's cell lists at the top, so RVT comes only from ``relax_thresholds`` (80 ps, back under
40 ps): it placed at +50.1 ps, came out of the tree at +21.4 ps and ended at +41.1 ps with 25,383 cells on RVT.

.. list-table:: Worst west input at SS (ps, final)
   :header-rows: 1

   * - stage
     - top-1g-8
     - top-lp-1
     - top-lp-2
   * - pin and port buffer
     - 31.8
     - 19.3
     - 3.2 (no port buffer)
   * - hold buffers
     - 150.7 (seven LVT)
     - 172.3 (six, RVT and HB)
     - 145.1 (five LVT)
   * - slack
     - +18.4 (class), +11.7 (flow)
     - -6.2
     - +41.1

The skid registers stand 10.7 ps after the registers' mean arrival at SS and 0.8 ps after it at FF on top-lp-2, against
13.8 and 8.3 ps on top-1g-8 (measured in a timing session of the final layouts with their SPEF). The port delays count
from the register that the constraints find nearest the mean, which lies in another unit, and the timer credits no
common clock path to an input port, so the derates on both branches still stand between the inputs' hold at FF and
their setup at SS. A leaf span of 20 um at the tree (``CTS_MAX_DIAMETER=20`` in the top's tree settings) was tried on
top-lp-1's placement: the skid registers came 13.8 ps before the mean at FF, with 347 tree buffers against 314, and it
was not taken.

The scan hops between the strips are stitched and buffered as in the grade (design review, case L2). On the placed
tops the distributor's class, where those hops end, is at +57.6 ps in top-lp-2 against +59.7 ps in top-1g-8, and the
whole top at +50.1 against +25.1 ps; no saving is counted for the hop buffers.

Threshold by unit
=================

RVT took 84.1% of the tile's 31,616 cells, LVT kept 14.1% and SLVT 1.8%. Most of the tile's cells carry no unit name in
its flat netlist, where only registers keep their unit's name; of those, the estimator's are 98% RVT and the coder's
(``u_coder``: 2,079 RVT, 785 LVT, 25 SLVT) keep the most LVT. The tree (302 buffers) stays LVT and the 718 hold buffers
are all RVT. At the top RVT took 55.8% of 45,501 cells; the distributor, the configuration and status units and the
repair buffers keep the most LVT and SLVT.

.. list-table:: Top-lp-2 by unit (``scripts/slvt_units.py``)
   :header-rows: 1

   * - unit
     - cells
     - RVT
     - LVT
     - SLVT
   * - u_distributor
     - 7,447
     - 3,475
     - 3,440
     - 532
   * - u_config
     - 5,113
     - 1,943
     - 2,740
     - 430
   * - repair
     - 6,119
     - 1,927
     - 3,777
     - 415
   * - u_status
     - 3,365
     - 1,712
     - 1,256
     - 397
   * - u_ring_node
     - 5,940
     - 3,956
     - 1,733
     - 251
   * - u_header_builder
     - 10,785
     - 8,100
     - 2,492
     - 193
   * - port buffers
     - 263
     - 143
     - 42
     - 78
   * - u_allocator
     - 4,117
     - 3,135
     - 913
     - 69
   * - u_chain_master
     - 944
     - 318
     - 561
     - 65
   * - logic without a unit name
     - 121
     - 93
     - 20
     - 8
   * - clock tree
     - 372
     - 0
     - 372
     - 0
   * - hold
     - 753
     - 423
     - 330
     - 0

The whole chip has 2.35% SLVT, 79.8% RVT and 17.9% LVT of 298,429 cells (``make VARIANT=x8_1g_lp targets``).

Clock trees
===========

The tile's ``core_clk`` tree has 302 buffers, up to seven levels and 209 to 219 ps of insertion at the tree stage,
against 312 buffers, six levels and 234 to 244 ps in tile-1g-2; with the five memory gates it draws 2.32 mW of the
tile's 22.81 mW (2.29 mW in the grade). The top's ``core_clk`` tree has 320 buffers and up to ten levels against 312 and
eight, with 248.6 to 466.1 ps of insertion at the tree stage against 203.8 to 413.9 ps (the tiles' own trees counted as
their sinks' latency), and draws 3.17 mW against 3.20 mW. On the workload the tile's gates pass 99.44% of the edges to
the coder, 2.88% to the load unit, 2.78% to the estimator, 12.85% to each coefficient bank, 2.18% to the output ring and
0.80% to each record memory.

Sign-off
========

Both whole runs were made with ``--record`` in the working tree, the tile's first, since the top's power check and its
check of levels read the tile's run. Their last lines:

::

   SIGNOFF PASS t1_tile_1g_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=22.805 period_ns=1 setup_slack_ns=0.047523 hold_slack_ns=0.009951 ...
   SIGNOFF PASS fergana_t1_x8_1g_lp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... bench_mixed6_decisions_per_cycle=7.2121 ... power_mw=194.11 period_ns=1 setup_slack_ns=0.036866
            hold_slack_ns=0.005418 ... decisions_per_tile_cycle=0.99366

The top's goals are 4 of 4: the workload at 0.99366 decisions per tile per cycle, the mixed-size load at 7.2121 a
cycle, the die area and power at 194.11 mW against 210 mW. The tile's are 3 of 3, power at 22.805 mW against 25.0 mW
among them. The static drop is 0.294% in the tile and 1.532% on VDD (1.448% on VSS) at the top, 1.826% together against
2.721% in the grade. Mutants: the top 28 of 30 and 16 of 20 in control, the tile 30 of 30 and 19 of 20; coverage: the
top 98.2% of lines and 97.2% of branches, the tile 97.7% and 96.8%. The top's survivors are of the kinds in the test
plan (Mutation check), in the hull stack, the load unit, the coder's clock-gate linger and the MQ coder's stall.

Own checks
==========

On the same layouts in the working tree these passed: flat timing (func SS +37.5 ps setup, FF +6.8 ps hold, the tiles'
port registers 5.4 ps before the top's boundary registers at SS and 6.7 ps before them at FF) with its bad input; scan
shift with flop order on the tile's two chains and the top's 18, with the bad input; the four-state runs of both levels
with their faults (the gates' eight latches start unknown, ``coef_ready`` rises 39 core cycles after reset); the read
latency of 2 cycles on all 2,032 reads of the final tile netlist, with its three bad inputs; ``targets`` (23 items) and
``targets-bad``; ``check-tile`` and ``check-top``; the scan enable tree (43 enables a net at most in the tile, 64 at the
top, the five memory gates' test enable tied low) with its bad input; ``memory-hold`` and its bad input; the hand-off
with its read-back equal to 1 ps, ``SUPPLY PINS PASS`` and ``handoff-bad``; and the pins of both abstracts against
release 1.1's. Four of these checks needed a change for the gated memories, each shown failing on the first layouts:
the scan enable check and the four-state probe took every clock gate to reach flops, the latency check's bad input
clocked its added register from the memory's gated clock, and the targets' bad input made only LVT cells SLVT. The
equivalence of the revision's placed tile with its RTL, read with the design description's define, passed as well.

Open
====

* The west inputs still take five hold buffers each. Their reference register lies on another branch of the tree, and
  one branch shared with it was not built.
* The tile's worst classes lost 25 to 38 ps to the slower cells, and ``core_clk`` arrives about 55 ps later at the top's
  pin at SS than in the grade.
* The build has 321,106 placed instances, 15,678 more than the grade, mostly timing repair cells that were not read by
  cause.
* The memories' power rests on the views' clock energy per edge and on the specification's estimates, and the
  activity comes from a run without cell delays.
