===============================================
Run record: throughput of the repair build
===============================================

Release 1.7 is the repair build (``make VARIANT=x8_1g_repair``) laid out again with a mend of its throughput on the
long-tailed workload at its 4,000-byte budget. Its sign-off configurations are ``t1_tile_1g_repair`` and
``fergana_t1_x8_1g_repair``. The RTL change is ``eco/repair/throughput.patch``, applied after release 1.6's patches.
Both levels are ECOs of all of ``eco/repair/`` on release 1.6's starts, rebuilt by make first (tile-seg-1's DEF
``a5dea824``, equal to the recorded one).

Cause
=====

An instrumented copy of release 1.6's sources (display statements in the header builder, the allocator, the output
ring and the readback, in a scratch folder, not committed) ran ``top_wavelet`` at 4,000 bytes as the bench does. Per
precinct in the window, the allocator took about 924 cycles from the last block's done to the header builder's start,
the header about 228 and the bodies about 2,850. The tiles waited for ring space in 53,000 tile cycles of the run,
tiles 0 and 1 about 9,600 each and the others 5,000 to 6,500. A body came in about 100 DATA requests of 5.7 beats on
average, each taking 30 cycles from grant to its last beat. Of the readback's cycles on a precinct's bodies, 490 sent a
beat, 480 read a ring word of another pass, 400 waited on the ring's read pipeline and 320 on record reads at pass
changes; the other 1,060 or so of the 2,850 were the rows' round trips and the header builder's turn between requests.

Levers
======

Each figure is ``top_wavelet``'s decisions per tile per cycle at 4,000 bytes in a scratch copy of the sources, with the
bench's seed 12 unless the draws are named.

.. list-table::
   :header-rows: 1

   * - change
     - figure
   * - release 1.6
     - 0.9482
   * - DATA requests of up to 12 beats with a 15-word packet queue (alone)
     - 0.9712
   * - the readback reads the next pass's record ahead
     - 0.9704
   * - and judges each ring word as the ring gives it (without the word register)
     - 0.9741
   * - and reads two passes ahead
     - 0.9766
   * - and looks an idle request up as it passes
     - 0.9794
   * - the same on the six draws with the repair runs' seeds
     - 0.9701 to 0.9830 (draw 1502 below the goal)
   * - and the header builder sends a second DATA request ahead, 11-word queue
     - 0.9751 to 0.9858 on the six draws
   * - and a 15-word packet queue
     - 0.9839 to 0.9914 on the six draws
   * - the header builder's requests and the 15-word queue without the tile's read-ahead
     - 0.9729 to 0.9871 on the six draws (draw 1505 below the goal)
   * - the form laid out: the tile's read-ahead and lookup with the ring word register kept, the header builder's requests
       and the 15-word queue
     - 0.9802 to 0.9903 on the six draws

Waiting for a body request's round trip cost more than any single step of the tile's scan, and with the packet queue of
11 words two requests in flight could hold only eight beats between them. Only both ends together leave room on every
draw.

Layouts
=======

The tile's ECO copies whole cones. With the ring word judged as the ring gives it, 71 word registers went and every cone
that reads them changed: 2,255 to 2,325 cells added. The routed repair alone left -282 ps (a first form) and -440 ps;
reading the layout's nets into the cones (``--read-final-nets``) gave -1,279 ps and a netlist that the equivalence
check found unequal at the output ring's enable, so the tile keeps whole cones. A setup repair on the patch's placement
before routing (``ECO_PLACED_REPAIR``) gave +5.6 ps once and then -38.9, -77.1, -57.7 and -34.6 ps on later forms, whose
routed wires took 60 to 90 ps more than the placement's estimate, on readback registers whose clock comes up to 68 ps
later than their capture's. The form laid out keeps the word register and takes its read-ahead from registers: 1,326
patch cells, closed at +18.2 ps. Its first sign-off run then found 72 readback registers with next states other than
the netlist's, since the placement's repair had rebuilt cones of logic, and 69 ps of clock slew at TT against 60 on the
two leaves that took the 61 new registers; that repair now rebuilds no logic, and a leaf takes at most eight new
registers (``ECO_LEAF_ADD_LIMIT``).

.. list-table::
   :header-rows: 1

   * - level
     - change
     - flow's slack (setup, hold)
   * - tile-repair-2
     - 1,487 cells added (1,326 patch cells, 61 new registers), 247 removed, none moved, none resized, 2,578 of 34,083
       nets routed again (7.56%)
     - +34.5 ps, +10.4 ps
   * - top-repair-2
     - 3,094 cells added (2,695 patch cells, 347 new registers), 1,557 removed, none moved, none resized, 6,824 of
       38,537 nets routed again (17.71%)
     - +8.4 ps, +5.0 ps
   * - tile-repair-3
     - 1,816 cells added (1,669 patch cells with 61 new registers, 147 repair cells), 565 removed, none moved, none
       resized, 3,097 of 34,087 nets routed again (9.09%)
     - +25.9 ps, +9.1 ps
   * - top-repair-3
     - 3,134 cells added (2,710 patch cells with 347 new registers, 424 repair cells), 1,559 removed, none moved, none
       resized, 6,714 of 38,576 nets routed again (17.40%)
     - +8.5 ps, +5.0 ps

The top's patch holds release 1.6's repairs (933 patch cells then), the header builder's and chain master's requests
sent ahead, and four more words of the packet queue, whose read select and level are built again for 15 words. A top
read of a layout net now needs the net to lie no more logic cells from the leaves than the new synthesis's.

The first sign-off run (below) found tile-repair-2's patched readback unequal to its synthesis, and the cause was in
the netlist patch: it compared each endpoint of the old and the new synthesis on 262,144 random and biased patterns, and
72 readback registers whose function changed only where many leaves take given values came out equal on every pattern,
so the patch left them on their old cones. The patch now sends every endpoint that the patterns find equal to an AIG
prover (ABC's SAT sweeping of a miter with one output per endpoint) and copies each one it does not prove. In the tile it
proved all others and left exactly those 72 (109 changed endpoints, of which 37 differ on the patterns); at the top it
proved every endpoint and every read of a layout net, and the patched top netlist is the same as before. A second bad
input of ``eco-netlist-bad-tile``, one register's data inverted only where 40 register outputs take one value, is missed
by the patterns and caught by the prover. The patched tile netlist is proved equal to its synthesis (``eco-equiv-tile``,
the equivalence checker's exit 0, where it was inconclusive). tile-repair-3 and top-repair-3 are these layouts, built by
``make signoff-1g-repair`` from a clean build folder at commit ``8508b8b`` in 590 s (layouts) with the same figures as
the working tree's runs before it.

Sign-off
========

The first run, ``make signoff-1g-repair SIGNOFF_FLAGS=--record`` from commit ``f9b09b5`` on tile-repair-2, stopped
after the tile's whole run and the first lane-2 steps. The tile failed ``equiv``, ``rtl`` and ``gatesim`` on the 72
readback registers above (its final netlist answered no DATA request, so ``power`` and ``ir`` could not run), with +43.5
ps setup and +9.9 ps hold.

``make signoff-1g-repair SIGNOFF_FLAGS=--record`` then ran from commit ``8508b8b`` on a clean build folder, rebuilding
release 1.3's, 1.4's and 1.5's layouts and both ECOs (2,125 s after the layouts). The tile's whole run:

.. code-block:: text

    SIGNOFF OPEN t1_tile_1g_repair (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt,
      levels, faults, record
    fail eco_nets_rerouted_share: 0.11187 (at most 0.05) [open: ...]
    fail eco_cells_added_share: 0.054482 (at most 0.02) [open: ...]

Its setup slack is +38.4 ps at SS and its hold slack +9.9 ps at FF, and it draws 23.05 mW on the workload (release 1.6
22.90 mW). ``equiv``, ``rtl``, ``gatesim``, ``power``, ``ir``, mutants and coverage pass. The top's whole run in the
same call failed ``mutants`` (25 of 30 caught, at least 26) and the power goal (196.70 mW against 195.0 mW), beside the
listed ECO shares. Four survivors were of no kind that the test plan lists: three turned the header builder's or the
chain master's requests sent ahead off, which only slows the bodies (mutants 4 and 26, and 96 in control logic), and
one left the header bit packer without its reset (27). Run on the mutants' own bench, the long-tailed run at 4,000
bytes on draw 1502 (seed 22) caught the first three (0.9685 against 0.973; at seed 12 it gave 0.9778 and passed), and
the repair runs' six core reset pulses (seed 23) caught the fourth. A first try with both as thirteenth and fourteenth
runs of the design description failed its ``design`` check (at most 12 runs). The long-tailed run, which begins with
the same stream of ``top_corners``, now stands in place of the design description's last run, the plain stream at seed
12, and the pulses as an extra run of the same bench in the sign-off configuration.

``make VARIANT=x8_1g_repair signoff-top SIGNOFF_FLAGS=--record`` then ran the top's whole run again at commit
``3854dfd`` on the same layouts, from 01:31 to 01:59 UTC (the DRC done at 1,671 s):

.. code-block:: text

    SIGNOFF OPEN fergana_t1_x8_1g_repair (not signed off): 28 passed; open: levels, goals; not applicable: antenna,
      rebuilt, faults, record
    PASS  mutants      2 of 2 items passed, 1266 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
    fail t1_tile: build/signoff/t1_tile_1g_repair/report.json says OPEN [open: listed at the block's level]
    fail power_mw: 196.7 (at most 195) [open: ...]
    fail eco_nets_rerouted_share: 0.22481 (at most 0.05) [open: ...]
    fail eco_cells_added_share: 0.085621 (at most 0.02) [open: ...]
    fail eco_cells_removed_share: 0.042592 (at most 0.02) [open: ...]

The top's setup slack is +12.8 ps at SS and its hold slack +5.0 ps at FF; it has 36,603 placed cells and 5,579.2 um2
of cells (goals 41,000 and 5,850 um2), 0.9820 decisions per tile per cycle on the workload, 7.1195 on ``top_mixed6``
and 0.9802 on the long-tailed run. The mutants caught 28 of 30 with the extra run (27 by the design's runs alone) and
16 of 20 in control logic, and every survivor is of a kind that the test plan lists; coverage is 98.4% of lines and
97.4% of branches. It draws 196.70 mW: the eight tiles 184.38 mW at their own run's 23.05 mW, and the top's own logic
12.31 mW (release 1.6 11.81 mW), of which the clock group 3.468 mW. After it, ``targets`` (23 items, IR sums 2.017% on
VDD and 1.939% on VSS, chip SLVT 2.78%), ``targets-bad`` and ``sizes`` passed; ``sizes`` had failed in the first call,
which named tile-repair-2 and top-repair-2 as the runs to compare.

The other steps of the call passed: flat timing (+3.1 ps setup at SS, +5.0 ps hold at FF) and its bad input, scan of
both levels, the four-state reset runs and their faults, the read latency, ``check-top``, the scan enable tree, the
hold buffers in front of the memories, the hand-off and its bad inputs, ``eco-netlist-same-tile``,
``eco-netlist-bad-tile`` (both bad copies caught), ``eco-equiv-tile``, ``eco-equiv-top``, ``frozen-except-check``,
``pins-against-start``, ``targets`` and ``targets-bad``. ``timing-model`` failed on the port arcs against release 1.4's
views (151 constraint arcs at SS over 5 ps worse, worst ``ring_out_ready`` +144.4 ps; 187 delay arcs, worst
``scan_out[3]`` +843.0 ps), as in release 1.6; insertion (within 8.8 ps), clock load, pins and abstract pass.

Not checked, and misses
=======================

- Release 1.7 is not signed off: both levels end SIGNOFF OPEN. Their ECOs miss release 1.4's ECO targets but the
  tile's removed share (tile 5.45% added, 11.19% routed again; top 8.56% added, 4.26% removed, 22.48% routed again),
  and the top draws 196.70 mW against 195.0 mW; each stands in ``signoff/pending`` with its cause.
- ``timing-model`` fails on the port arcs against release 1.4's views, as in release 1.6 (``signoff/pending``).
- ``top_mixed6`` falls to 7.1195 decisions a cycle (goal 7.0; release 1.6 7.2050).
- The send-ahead mutants are caught by one draw's goal alone: on draw 1502 at seed 22 they give 0.9685, at seed 12
  0.9778, which passes. A change that slows the bodies by less than the margin on that draw is not caught by the
  sign-off's runs.
- The throughput figures are the RTL's. The sign-off's gate-level runs (zero delay) pass the long-tailed run with its
  goal on the synthesized and the final netlist; no other gate-level run of the mend was made.
