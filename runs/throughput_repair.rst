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

The top's patch holds release 1.6's repairs (933 patch cells then), the header builder's and chain master's requests
sent ahead, and four more words of the packet queue, whose read select and level are built again for 15 words. A top
read of a layout net now needs the net to lie no more logic cells from the leaves than the new synthesis's.

Sign-off
========

``make signoff-1g-repair SIGNOFF_FLAGS=--record`` ran from commit ``f9b09b5`` and was stopped after the tile's whole run
and the first lane-2 steps, to land within the session; the top's whole run was not made. The tile's run:

.. code-block:: text

    SIGNOFF FAIL t1_tile_1g_repair (not signed off): 23 passed; failed: gatesim, equiv, rtl, power, ir, goals;
      not applicable: antenna, rebuilt, levels, faults, record
    fail registers: 72 of 6518 registers' next states differ from the synthesised netlist: u_readback.in_pass,
      u_readback.issue_position[1], ...
    fail final/test=sequence: ... no response beat for DATA of block 0 ... after 200000 cycles
    fail eco_nets_rerouted_share: 0.086694 (at most 0.05)
    fail eco_cells_added_share: 0.044627 (at most 0.02)

Its setup slack is +43.5 ps at SS and its hold slack +9.9 ps at FF; mutants, coverage, frozen, clocks (38.4 ps of clock
slew) and the layout checks pass. The equivalence check of the tile's patched netlist against the new synthesis
(``eco-equiv-tile``) ended inconclusive after its search budget, with 61 points that differ under the register pairing
(``u_readback.previous_cumulative`` and others) and the new register ``u_readback.next_lengths[1][1]`` unmatched. The
netlist patch therefore does not give the new readback's function; the cause is not found. The other steps that ran
passed: flat timing (+3.1 ps setup at SS, +5.0 ps hold at FF) and its bad input, scan of both levels and its bad input,
the four-state reset runs and their faults, the read latency and its bad input, and ``check-top``. The hand-off failed
in the first run on the patch files' names (mended, not run again).

Not checked, and misses
=======================

- Release 1.7 is not signed off: the tile's patched netlist (above), the top's whole run, ``targets``, ``sizes``,
  ``timing-model``, ``pins-against-start``, ``handoff`` and the top's ECO equivalence were not run to their end.
- The ECO targets are missed at both levels but the tile's removed cells.
- ``top_mixed6`` falls to 7.1195 decisions a cycle (goal 7.0; release 1.6 7.2050).
- The throughput figures are on the RTL; no gate-level run of the mend passed.
