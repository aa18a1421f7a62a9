=========================================================
Configuration unit placement in the eight-tile derivative
=========================================================

The configuration unit (``u_config``) holds two shadow sets of 448 bits at eight tiles: 128 bits of budgets, 120 of
coding-pass limits (mb), 192 of weights and 8 tile enables. The allocator reads the budgets, the header builder the
limits, and the distributor the weights and tile enables through the active-set mux. In release 1.0 (top-17) the unit
sits in the south fence with the ring node, and ``python3 scripts/config_repair.py build/fergana_t1/final/fergana_t1.def``
counts 3,205 buffers on its register trees, with 2,928 repair cells named ``u_config/``. The derivative's die is 62 um
wider, so we tried moving the sets beside the strips that read them.

Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - configuration cells
     - result
   * - top-x8-1
     - in the south fence, as in top-17
     - setup +114.7 ps, hold +10.3 ps
   * - top-x8-2
     - by consumer to both strips, split before the scan swap
     - global route failed, 19% of the die over capacity near the south fence's east edge
   * - top-x8-3
     - by consumer to both strips, split after the scan swap
     - setup +55.9 ps, hold +10.4 ps
   * - top-x8-4
     - budget and mb sets to the east strip only
     - setup +99.4 ps, hold +10.3 ps
   * - top-x8-5
     - as top-x8-4, tile abstract with supply pins on M6 only
     - setup +99.4 ps, hold +10.3 ps
   * - top-x8-6
     - as top-x8-5, the placement's bound on the scan enable tree added four buffers
     - setup +77.2 ps, hold +10.2 ps

In top-x8-2 the split ran before the scan swap. The swap builds new scan flops that belong to no group, so the set
registers were left outside any fence and stayed south, and global routing found 19% of the die over capacity near the
south fence's east edge. The floorplan now splits the unit after the swap and sets the group of every cell of the unit.

In top-x8-3 the sets did reach both strips, and repair cells named ``u_config/`` fell from 2,747 to 553. Repair cells
named ``u_ring_node/`` rose from 706 to 3,136 instead. The ring node's update bus is one 448-bit copy, driven from the
ring node in the south fence, and it now ran to both strips. To the west that path is longer than the active-set mux's
200 wires from the south margin were. Another 781 tree buffers lead back into the unit itself, on the trees of its
control registers (``count_q``, ``ack_q`` and the request synchronizer). The top's repair cells went from 11,467 to
11,556 and setup slack from +114.7 to +55.9 ps.

From top-x8-4 on, only the budget and mb sets move, to the east strip (``CONSUMER_UNITS=u_config:east``), and the weights
and tile enables stay south beside the active-set mux. The distributor reads the weights through that mux, so moving
them west saves no wires, and from the ring node they would be further away. The update bus now crosses the margin
once. The floorplan logs of top-x8-5 and top-x8-6 read::

  floorplan: 1488 cells of u_config moved to the east fence, by their consumers

These are the 496 registers of the two sets and their load gates. ``config_repair.py`` on the final DEF places them
(centroid and bounding box of the cell origins, um)::

  set_q[0] budget        128  (513.4, 34.3)  (507.0, 12.7)-(516.4, 58.3)
  set_q[0] mb            120  (500.9, 78.2)  (489.5, 47.8)-(515.5, 91.0)
  set_q[0] tile enable     8  (278.3, 17.1)  (271.5, 15.7)-(284.5, 18.1)
  set_q[0] weight        192   (257.5, 9.6)   (228.4, 0.3)-(290.7, 19.4)

Before and after
================

Buffers on the register trees come from ``scripts/config_repair.py`` on each final DEF, sorted by the strip unit that
they lead to (other is the unit itself and the scan ports). Repair cells are counted by name as in
``scripts/count_cells.py``: the repair prefixes (``rebuffer``, ``remap``, ``load_slew``, ``max_length``, ``wire``,
``split``, ``clone``), by the unit prefix of the instance name. Slacks are those of the run table.

.. list-table::
   :header-rows: 1

   * - figure
     - top-17
     - top-x8-1
     - top-x8-3
     - top-x8-5
     - top-x8-6
   * - repair cells named ``u_config/``
     - 2,928
     - 2,747
     - 553
     - 1,259
     - 1,260
   * - repair cells named ``u_ring_node/``
     - 906
     - 706
     - 3,136
     - 1,772
     - 1,787
   * - tree buffers to the distributor
     - 773
     - 719
     - 63
     - 1,063
     - 1,068
   * - tree buffers to the allocator
     - 1,057
     - 983
     - 0
     - 1
     - 1
   * - tree buffers to the header builder
     - 949
     - 892
     - 0
     - 1
     - 1
   * - tree buffers, other
     - 426
     - 353
     - 920
     - 327
     - 260
   * - tree buffers, total
     - 3,205
     - 2,947
     - 983
     - 1,392
     - 1,330
   * - repair cells of the top
     - 13,851
     - 11,467
     - 11,556
     - 10,803
     - 10,804
   * - setup slack (ps)
     - +76.9
     - +114.7
     - +55.9
     - +99.4
     - +77.2
   * - hold slack (ps)
     - +10.0
     - +10.3
     - +10.4
     - +10.3
     - +10.2

Against top-x8-1 the east-only split removes 664 repair cells from the top and almost every buffer to the allocator
and header builder, and it costs 15.3 ps of setup slack. What is left is the west side. The weights now stand further
east in the south fence (centroid at x = 257.5 um against 191.9 um in top-x8-1), so the mean distance from a weight
register to the distributor cells that it feeds grew from 163.0 to 225.8 um, and the buffers to the distributor from
719 to 1,063.

Top-x8-6 is the derivative's layout of record. It is top-x8-5 with the placement's bound on the scan enable tree, which
split two nets of 67 and 65 enables behind four buffers. The configuration unit's placement is the same (the same 1,488
cells moved by the floorplan), and its counts moved by a few cells: 1,260 repair cells named ``u_config/`` and 1,330 tree
buffers, 62 fewer than in top-x8-5 (67 fewer in the other group, five more to the distributor). Setup slack in the flow
fell from +99.4 to +77.2 ps, and the worst path is now the one from ``coef_data`` into the distributor's skid buffer,
where the whole sign-off run of top-x8-6 gives +80.9 ps.

Checks
======

The counts were measured on ``build/x8/baseline/fergana_t1.def`` (top-x8-1), ``build/x8/consumer_all/fergana_t1.def``
(top-x8-3), ``build/x8/fergana_t1/final/fergana_t1.def`` (top-x8-5 and then top-x8-6), and on top-17's final DEF. The
slacks come from the run table, and those of top-x8-3, top-x8-5 and top-x8-6 also from their timing summaries. Top-x8-2
left no final layout and top-x8-4 was not measured again, because only the tile abstract differs in top-x8-5. The route
of top-x8-2 was not repeated. The DEFs of top-x8-1, top-x8-3 and top-x8-5 were build results that are no longer kept;
top-x8-6 rebuilds from the committed files (``make VARIANT=x8 final-top``, then ``make VARIANT=x8 config-repair``).
