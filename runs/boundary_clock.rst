=================================
Clock of the top against the tiles
=================================

The top's tree drives each tile's ``core_clk`` pin as a sink with its own insertion delay, which the tree builder reads
from the tile's timing view (``max_clock_tree_path`` of the clock pin). The views are written from the final tile
(tile-9) with its parasitics, one corner a session, and without the driving cell that the tile's own constraints put on
its clock port:

.. list-table::
   :header-rows: 1

   * - tile view
     - min_clock_tree_path
     - max_clock_tree_path
   * - SS
     - 163.5 to 192.5 ps (rise), 167.9 to 211.1 ps (fall)
     - 190.9 to 219.9 ps (rise), 200.0 to 243.4 ps (fall)
   * - FF
     - 94.9 to 106.8 ps (rise)
     - 117.1 to 128.7 ps (rise)

The ranges run over the input slew of the table. In top-17 the tree reached the six tile pins at 191.4 to 199.8 ps and
the top's registers at a mean of 392.1 ps (``final/reports/clock_arrivals.txt``), so the tree allowed 192 to 201 ps for
each tile, which is the slow view's figure at a sharp edge.

Earlier notes said that the tiles' registers were clocked 40 to 60 ps after the top's. That figure took the tile's
register latency from its own run, 228.2 ps at the slow corner, which counts the BUFx2 driving cell on the tile's clock
port. In the chip the top's tree drives that pin, and the flat figures below put both sides together.

Arrivals, flat
--------------

``make flat-timing`` reads both final netlists with every tile by its own parasitics (tile-9 with top-17) and, in the
mission mode, writes the arrivals of ``core_clk`` on each side of the boundary (``build/flat/func_*.boundary.txt``,
from ``scripts/boundary_clock.tcl``). Top boundary registers are the top's registers that drive a tile input or capture
a tile output. Tile port registers are the tiles' registers that capture an input or drive an output.

.. list-table:: Late arrivals of ``core_clk``, ps
   :header-rows: 1

   * - group
     - pins
     - SS min
     - SS mean
     - SS max
     - FF min
     - FF mean
     - FF max
   * - top boundary registers
     - 364
     - 376.8
     - 391.7
     - 398.8
     - 235.2
     - 247.5
     - 256.9
   * - all top registers
     - 6,057
     - 376.8
     - 392.1
     - 400.5
     - 235.2
     - 247.4
     - 257.5
   * - tile port registers
     - 1,324
     - 383.6
     - 392.4
     - 404.1
     - 231.2
     - 236.5
     - 241.8
   * - all tile registers
     - 38,682
     - 376.1
     - 392.9
     - 406.1
     - 226.0
     - 241.4
     - 248.7

At the slow corner the two sides lie within 1 ps of each other on average. At the fast corner the tiles' port
registers come 11.0 ps before the top's, because the tiles' trees of small buffers speed up more than the top's trunk.
One tree can't be balanced at both corners, so we keep the 11 ps as the budget of the boundary at the fast corner.

Paths across the boundary
-------------------------

Worst slack through each port family of each tile whose other end lies in the top, same runs (setup at SS in the
mission mode, hold at FF):

.. list-table::
   :header-rows: 1

   * - path
     - tiles
     - setup at SS
     - hold at FF
   * - distributor to the first tile of a row (``ld_in``)
     - 0, 3
     - 660.6 ps
     - 63.8 ps
   * - allocator requests into the last tile of a row (``rq_in``)
     - 2, 5
     - 633.0 ps
     - 62.3 ps
   * - last tile's responses to the allocator (``rs_out``)
     - 2, 5
     - 690.2 ps
     - 40.7 ps
   * - requests turned back as responses at the row's far end (``rq_out`` to ``rs_in`` of the same tile, through the top)
     - 0, 3
     - 543.6 ps
     - 181.2 ps
   * - status wires (``st_credit``, ``st_done``, ``st_cut``, ``st_decision``, ``st_busy``)
     - 0 to 5
     - 743.1 ps
     - 34.7 ps

The least hold margin is 34.7 ps on ``st_busy`` of tile 4 at the fast corner, and the least setup margin 543.6 ps. No
change was made to the tree: its balance at the slow corner is within the 25 ps skew bound of each level, and the fast
corner's offset is covered with margin by the hold repair of both levels.

What was not run: the typical corner, and the shift mode's boundary figures (flat timing covers shift mode for slack
only).
