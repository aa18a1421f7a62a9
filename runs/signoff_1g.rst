===============================
Layout and sign-off of the 1.0 GHz grade
===============================

The grade is the eight-tile build with ``core_clk`` at 1.000 ns (plan, Speed grade at 1.0 GHz). Its layouts of record
are tile-1g-2 and top-1g-8, built by ``make VARIANT=x8_1g`` under ``build/x8_1g/`` with eight layout threads. The runs
are listed in ``runs/runs.csv``. Slacks by path class come from ``make VARIANT=x8_1g path-classes``, which times each
class in a session of its own mode, with estimated wires and ideal clocks at placement and with the tree and extracted
wires on the final levels.

Tile
====

The tile needed no lever. Synthesized at 1.000 ns, placed on release 1.1's outline and routed with release 1.1's
settings, it signed off at +69.4 ps. The byte stage of the MQ coder and the estimator stay the worst classes, as in
release 1.1. The bank-select read has over 550 ps to spare, because the read register sits between the memories and the
modeler.

.. list-table:: Tile, worst slack by class (ps)
   :header-rows: 1

   * - class
     - setup, placed (SS)
     - setup, final (SS)
     - hold, final (FF)
   * - MQ coder byte stage
     - +66.8
     - +69.9
     - +10.2
   * - bank-select read from the memories
     - +630.3
     - +621.1
     - +167.7
   * - read register into the modeler
     - +568.4
     - +555.1
     - +20.4
   * - modeler
     - +68.8
     - +68.1
     - +10.0
   * - estimator
     - +67.4
     - +78.3
     - +9.9
   * - packer
     - +235.7
     - +110.8
     - +9.1
   * - tile inputs / outputs
     - +156.5 / +94.3
     - +132.4 / +110.7
     - +14.5 / +28.7
   * - scan inputs / outputs (shift)
     - +3,896.9 / +3,699.9
     - +3,804.0 / +3,711.2
     - +21.8 / +47.6
   * - all
     - +66.8
     - +62.3
     - +9.1

Top at placement
================

Release 1.1's settings, run on the grade's tile for this comparison (top-1g-9, placed at four threads), leave the top
at -299.1 ps before the tree. The worst paths are scan hops into the distributor, timed in the mission mode at their SI
pins, and the allocator's ready handshake from the distributor, -94.7 ps. On both, repair buffers on the wire between
the strips had been drawn back into the strips by the unit fences. Top-1g-8 adds the grade's placement levers and
places at +25.1 ps with no overflow.

.. list-table:: Top, worst slack by class (ps)
   :header-rows: 1

   * - class
     - setup, placed, release 1.1's settings (top-1g-9)
     - setup, placed (top-1g-8)
     - setup, final SS (top-1g-8)
     - hold, final FF (top-1g-8)
   * - ``coef_*`` inputs (west)
     - +94.2
     - +177.9
     - +18.4
     - +20.0
   * - ``coef_ready`` (west)
     - +102.7
     - +67.2
     - +62.3
     - +35.7
   * - ``pkt_ready`` (east)
     - +159.7
     - +149.4
     - +92.0
     - +14.6
   * - ``pkt_*`` outputs (east)
     - +203.7
     - +292.7
     - +262.0
     - +30.9
   * - ring inputs / outputs
     - +3,965.7 / +4,747.3
     - +3,670.7 / +4,764.3
     - +3,497.8 / +4,715.8
     - +10.6 / +44.6
   * - scan inputs / outputs (shift)
     - +3,660.6 / +4,484.8
     - +3,525.5 / +4,525.1
     - +2,207.1 / +4,555.4
     - +11.2 / +46.2
   * - distributor fan-out to the tiles
     - +570.9
     - +591.5
     - +489.0
     - +64.5
   * - status chain
     - +564.9
     - +597.9
     - +582.7
     - +28.0
   * - readback chain / return
     - +519.3 / +603.9
     - +586.6 / +620.5
     - +497.9 / +588.7
     - +51.6 / +21.9
   * - allocator
     - -94.7
     - +110.8
     - +119.7
     - +8.5
   * - header builder
     - +84.2
     - +98.9
     - +92.0
     - +8.5
   * - distributor
     - -299.1
     - +59.7
     - +18.4
     - +9.2
   * - into / out of the tiles
     - +68.9 / -15.2
     - +108.9 / +62.6
     - +126.6 / +55.4
     - +51.6 / +21.9
   * - all
     - -299.1
     - +25.1
     - +18.4
     - +8.4

The final figures of the top depend a little on when the constraints pick the register that the port delays count from.
The classes read the constraints before the wires, one mode a session, and give +18.4 ps on the west inputs. The final
stage of the flow and the hand-off's read-back give +11.7 ps on the same path, and flat timing +6.2 ps.

The west input, stage by stage
------------------------------

The worst west input is a pin, its port buffer and the skid register. At placement with release 1.1's settings the
register stood where the distributor's logic pulled it, and its wire took 78 ps; in the edge fence it stands beside the
port buffer. After the tree the path takes the hold buffers that fast-corner hold needs, because the skid registers are
clocked 30 ps before the port delays' reference register at SS and 42 ps after it at FF.

.. list-table:: Worst west input at SS (ps)
   :header-rows: 1

   * - stage
     - top-1g-9, placed
     - top-1g-8, placed
     - top-1g-8, final
     - top-x8-6, final (1.111 ns)
   * - budget inside the block (period - 722 - 33)
     - 245.0
     - 245.0
     - 245.0
     - 356.0
   * - pin and port buffer
     - 26.4
     - 34.7
     - 31.8
     - 23.6
   * - wire to the register
     - 78.0 (a second buffer driving 17.7 fF, then 27.7 of wire)
     - 0.9
     - 0.0
     - 0.0
   * - hold buffers
     - none
     - none
     - 150.7 (seven)
     - 192.2 (nine)
   * - register setup and clock skew to the reference register
     - 46.4
     - 31.5
     - 44.1 (13.7 and 30.4)
     - 64.7 (12.4 and 52.3)
   * - slack
     - +94.2
     - +177.9
     - +18.4
     - +75.5

``pkt_ready`` reaches the enables of the packet stage's word registers. Its worst path is the input buffer, two gates,
a tree of five buffers and the register's input gate (top-1g-8, final: 299.6 ps from the pin, +92.0 ps). At placement
it took 293.4 ps in the edge fence (+149.4 ps) against 270.5 ps with release 1.1's settings (+159.7 ps). The fence did
not shorten it, because its delay is the fan-out to the packet stage's registers and not the distance from the pin.

Hold in the shift mode
----------------------

The same placement of top-1g-8 was run to the end again with the shift-mode hold repair padding every end, as release 1.1
does (four threads). It ended with 1,426 hold buffers and the west inputs at -19.5 ps. With the shift-mode repair mending
only the ends that miss, top-1g-8 has 757 hold buffers and the west inputs at +11.7 ps in the flow's final report. The
mission-mode rounds, which see setup, keep their padding. The tile keeps release 1.1's repair and has 1,683 hold buffers.

SLVT
====

.. list-table::
   :header-rows: 1

   * - level
     - SLVT cells
     - cells
     - share
   * - tile (tile-1g-2)
     - 154
     - 29,834
     - 0.52%
   * - top (top-1g-8)
     - 2,311
     - 44,079
     - 5.24%
   * - chip, 8 tiles and the top
     - 3,543
     - 282,751
     - 1.25% (limit 28%)

At the top the SLVT cells sit in the distributor (528), the configuration unit (483), repair buffers (386), the status
unit (365), the ring node (250), the header builder (159), the allocator (59), the chain master (52) and port buffers
(21), from ``scripts/slvt_units.py`` on the final DEF. The status and configuration units hold the ring crossings, which
the constraints bound to one core period, so they gained most from the shorter period. In the tile, 138 of the 154 are
synthesized logic of units that the flat netlist does not name.

IR drop
=======

The tile's whole run read 0.912% (6.38 mV) of the tile's 1.0%, at the record memories as in release 1.1, so the tile
keeps release 1.1's mesh. The drop check needs routed nets and does not run on a placed layout, so the first reading was
on the first routed tile (tile-1g-1, 0.899%).

Scan enable tree
================

The tree and routing stages of both levels bound the scan enable tree again after their repairs. In top-1g-7 the tree
stage split two nets of 96 and 95 enables behind four buffers. In top-1g-8 the placement split four nets of 65 to 67
enables behind eight buffers and the later stages found none over the bound. ``make VARIANT=x8_1g scan-enable-final``
reads 64 enables on the widest net of both final layouts (6,445 enables in the tile, 7,400 at the top).

Sign-off
========

Both whole runs were made with ``--record`` in the working tree, the tile's first, since the top's check of levels reads
it. Each passed at its first run on these layouts. An earlier run of the tile, on tile-1g-1, was stopped when the tile's
outline was found to differ from release 1.1's.

``signoff run signoff/t1_tile_1g.toml -j 4 --record`` on tile-1g-2 took about 29 minutes. Lines from its output::

  PASS  equiv        6 of 6 items passed, 323 s
  PASS  slack        36 of 36 items passed, 372 s
  PASS  ir           2 of 2 items passed, 1280 s
  PASS  gatesim      12 of 12 items passed, 1356 s
  PASS  drc          3 of 3 items passed, 1594 s
  PASS  mutants      2 of 2 items passed, 1704 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS t1_tile_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/fergana_t1_x8_1g.toml -j 8 --record`` on top-1g-8 took 78 minutes (20:14 to 21:32 UTC on
2026-12-21, beside the continuous-integration run of the same code for its first 20 minutes), of which the DRC took
most. Lines from its output::

  PASS  equiv        6 of 6 items passed, 226 s
  PASS  slack        36 of 36 items passed, 375 s
  PASS  bench        16 of 16 items passed, 462 s
  PASS  clocks       16 of 16 items passed, 1001 s
  PASS  gatesim      24 of 24 items passed, 1054 s
  PASS  ir           2 of 2 items passed, 1705 s
  PASS  mutants      2 of 2 items passed, 2884 s
  PASS  drc          3 of 3 items passed, 4576 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS fergana_t1_x8_1g: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - t1_tile_1g (tile-1g-2)
     - fergana_t1_x8_1g (top-1g-8)
   * - setup slack, worst over modes and corners
     - +69.4 ps
     - +13.3 ps
   * - hold slack
     - +9.1 ps
     - +6.3 ps
   * - power (typical corner, workload)
     - 35.77 mW, 26.36 mW of it the memories
     - 298.1 mW, the tiles 286.1 mW of it
   * - IR drop, worst rail
     - 0.912% (6.38 mV, VDD)
     - 1.809% (12.67 mV, VDD); VSS 1.730%
   * - die area
     - 12,422 um2 (goal 12,500)
     - 134,097 um2 (goal 138,000)
   * - synthesized cells
     - 26,673 (ceiling 48,000)
     - 30,770 (ceiling 32,000)
   * - throughput goals
     - 0.9952 decisions a cycle
     - 0.99366 decisions per tile per cycle on the workload, 7.2121 a cycle on the mixed-size load (goal 7.0)
   * - mutants caught
     - 30 of 30, 19 of 20 in control
     - 28 of 30, 16 of 20 in control
   * - coverage
     - 97.7% of lines, 96.8% of branches
     - 98.2% of lines, 97.2% of branches

The top's mutant survivors are of the kinds in the test plan (Mutation check): the hull stack's push and pop, the
linger count of a coder's clock gate, the descriptor term of the load strobe and the MQ coder's stall term. The
throughput and the mixed-size load are the bench's, so they count cycles and hold at any period.

Own checks
----------

On the same layouts in the working tree these own checks passed: flat timing (func SS +6.2 ps
setup, FF +8.4 ps hold, shift SS +2,207.1 ps), scan shift with flop order on the tile's two chains and the top's 18,
the four-state run of both levels, the read latency (2 cycles on all 2,032 reads), ``make VARIANT=x8_1g targets``
(``TARGETS PASS: 23 items``), the floorplan checks and ``scan-enable-final``. The hand-off read back equal to the flow
in both modes at SS and FF (``HANDOFF TIMING PASS``, ``SUPPLY PINS PASS``), and ``pins-against-x8`` passed on both
hand-off abstracts. The whole set of ``make signoff-1g``, with its checks on bad inputs, ran on a clean clone for the
release (``runs/release_1_2.rst``).

Flat timing puts the tiles' port registers 2.1 ps before the top's boundary registers at SS and 3.2 ps before them at
FF by their mean arrivals (383.8 against 381.7 ps, and 237.8 against 234.6 ps).

Open
====

* The chains were meant to cross between the top's strips once each (``SCAN_GROUP_GAP``). The flops along the south
  margin leave no gap of 50 um at stitching, so the core chain still crosses 52 times (47 with release 1.1's order), and
  the placement's setup repair buffers the hops. A grouping by the strips' own edges was tried at placement and still
  crossed 39 times, because the flops move after stitching; it was not taken.
* The west inputs keep the least setup slack of the top, +6.2 to +18.4 ps by the timing session, because hold at FF
  needs seven buffers on them while the skid registers are clocked early at SS.
