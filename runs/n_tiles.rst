==========
Tile count
==========

``N_TILES`` is chosen so that the tiles and the top come nearest 208,000 placed instances, counting
the hold buffers. The first choice rested on the placements tile-3 and top-8 and on an estimate of
five hold buffers at each memory input. The counts below replace it with those of the final layouts
tile-9 and top-17.

Cells by origin
===============

``scripts/count_cells.py`` counts every instance of the two final DEFs except fillers (``make sizes``,
written to ``build/sizes/cells.txt``). The tile blocks are not counted at the top.

.. list-table::
   :header-rows: 1

   * - category
     - tile (tile-9)
     - top (top-17)
     - six tiles and top
   * - logic cells from synthesis
     - 26,998
     - 27,697
     - 189,685
   * - clock tree cells
     - 344
     - 365
     - 2,429
   * - hold buffers
     - 1,695
     - 912
     - 11,082
   * - timing repair cells (setup and design repair)
     - 1,045
     - 13,851
     - 20,121
   * - port buffers
     - 357
     - 201
     - 2,343
   * - taps and end caps
     - 2,028
     - 4,679
     - 16,847
   * - memories
     - 5
     - 0
     - 30
   * - total, fillers left out
     - 32,472
     - 47,705
     - 242,537

A cell counts as logic when its name is in the level's synthesized netlist, so a cell that repair
resized stays logic. The top's logic also holds 149 tie cells that placement copied, one for each
load, from the two tie cells of synthesis. Every other cell carries the prefix that its step of the
flow gives it: ``clkbuf_`` from the clock tree, ``hold`` from hold repair, ``rebuffer``, ``remap``,
``load_slew``, ``max_length`` and ``wire`` from setup and design repair, and ``input`` and
``output`` from the port buffers of placement. The script stops on any instance that fits none of
these. Repair removed or replaced 226 synthesized cells of the tile and 656 of the top.

The script also checks its counts against the sign-off figures of tile-9 and top-17, and stops when
one differs. The placed cells (30,439 and 43,026) equal ``placed_cells``, the synthesized cells
(27,224 and 28,204) equal ``synth_cells``, and six tiles' and the top's logic without buffers and
ties (6 x 27,221 + 28,200 = 191,526) equals ``all_levels_cells``. The DEFs' instance counts are
those of the run table. ``make sizes-bad`` renames one hold buffer of the tile to a name that no
step gives, and the count must stop on it.

Choice
======

.. list-table::
   :header-rows: 1

   * - N_TILES
     - instances without fillers
     - against 208,000
   * - 6
     - 6 x 32,472 + 47,705 = 242,537
     - +34,537 (+16.6%)
   * - 7
     - about 275,000
     - +67,000
   * - 8
     - about 307,500
     - +99,500

An earlier synthesis of the top at six, seven and eight tiles kept its own cell count within 2%, so
the counts at seven and eight use the top of top-17. Six tiles come nearest and are also the
fewest that the specification accepts, with 30 memories and a peak of 5.4 G decisions/s (one
decision per tile and cycle at 0.9 GHz).

Hold buffers
============

Hold repair placed 1,695 buffers in the tile, against the 1,470 of the estimate, but few of them
stand at the memories. ``build/sizes/hold.txt`` follows each hold buffer's chain to the pins it
ends on. Only 48 buffers end on a memory input, and they reach 25 of the 294. The other 269 inputs
are driven by inverters (the scan flops have only QN). Half of the buffers stand on the
scan shift paths, which hold repair times with the scan enable free, and most of the rest on the
inputs of short functional paths.

.. list-table::
   :header-rows: 1

   * - level
     - hold buffers
     - at memory inputs (tile) or tile inputs (top)
     - at scan inputs
     - at other logic inputs
     - at ports and repair cells
   * - tile (tile-9)
     - 1,695
     - 48
     - 858
     - 753
     - 36
   * - top (top-17)
     - 912
     - 0
     - 374
     - 522
     - 16

Top by unit
===========

The top is synthesized with its seven units kept as modules of their own (``u_distributor`` and the
others), so the synthesis statistics and the names in the layout both give each unit's cells. The
table comes from the same script (``build/sizes/units.txt``), and its synthesis column agrees with
the per-module statistics that synthesis writes beside the netlist. The placed columns count the
cells under each unit's name in top-17, and the repair buffers that the layout adds on a unit's own
nets take its name too.

.. list-table::
   :header-rows: 1

   * - unit
     - cells at synthesis
     - registers
     - placed, logic
     - placed, repair and port buffers
     - placed in all
   * - header builder
     - 9,293
     - 2,396
     - 9,030
     - 1,420
     - 10,452
   * - distributor
     - 5,295
     - 1,265
     - 5,187
     - 1,536
     - 6,723
   * - ring node
     - 4,169
     - 1,076
     - 4,168
     - 906
     - 5,075
   * - allocator
     - 3,318
     - 665
     - 3,267
     - 358
     - 3,625
   * - configuration
     - 2,981
     - 906
     - 2,976
     - 2,928
     - 5,904
   * - status
     - 2,476
     - 577
     - 2,281
     - 384
     - 2,665
   * - chain master
     - 548
     - 211
     - 539
     - 378
     - 917
   * - reset stages
     - 10
     - 10
     -
     -
     -
   * - the rest of the top level
     - 114
     - 30
     -
     -
     -
   * - top level, placed
     -
     -
     - 249
     - 6,142
     - 7,665
   * - total
     - 28,204
     - 7,136
     - 27,697
     - 14,052
     - 43,026

The reset stages are the two three-stage synchronizers and the four copies of the last stage beside
the strip units. The rest of the top level is the 30 status wire registers of the channel and 84
other cells: 43 inverters, the status registers' reset gates, the turn-round logic of the two west
chain ends, two buffers on the top's scan outputs and two ties. The top level's placed cells also
hold 909 hold buffers and the 365 clock tree cells.

Sizes against the first estimates
=================================

A tile holds 27,224 cells at synthesis against the first estimate of 24,000, and the top 28,204
against 16,000. The header builder, distributor and ring node alone hold 18,757 cells. The top's
placed count is higher still, because repair and the port buffers add 14,052 cells to its 28,204. Of
these, 6,142 stand on the top level's own nets between the units and the tiles, and 2,928 in the
configuration unit, whose two shadow sets (892 registers) in the south margin drive both strips. The
strips and margins also hold many short row pieces, so the top has 4,679 taps and end caps.
