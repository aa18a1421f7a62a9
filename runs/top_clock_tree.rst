====================
Clock tree of the top
====================

The first tree at the top (top-10) was built with the unit fences of the placement still in force. The fences are
exclusive regions, so the tree's buffers could not stand inside the west, east and south strips where the
distributor, allocator, header builder and status registers sit. The tree builder reported (top-10, ``cts.log``)::

  Latency 246.9 - 520.8 ps, skew 273.8 ps, largest slew at a register 157.9 ps, wire 27051 um   (core_clk)
  Latency 202.2 - 293.3 ps, skew 91.1 ps, largest slew at a register 225.0 ps, wire 5098 um     (ring_clk)

Setup was -303.8 ps after the tree and -140.1 ps after repair, on ``u_allocator/build_q`` to
``u_header_builder/mb_q``. That path launched 50 ps late and ran through repair cells that the fence pulled back
into the east strip after repair had placed them, with single loads of 21 fF and slews of 275 and 365 ps.

The fences have done their work once the units are placed, so the clock-tree stage now removes the groups and regions
before the tree is built, and later stages leave new cells where repair puts them. In top-11 the tree came out as::

  Latency 155.6 - 376.6 ps, skew 221.0 ps, largest slew at a register 51.0 ps, wire 10811 um   (core_clk)
  Latency 113.3 - 115.9 ps, skew 2.5 ps, largest slew at a register 47.6 ps, wire 1475 um      (ring_clk)

The spread of 221 ps in ``core_clk`` is the tiles' clock pins, which the tree drives early because each tile model
carries about 250 ps of its own tree. The top's registers fall within 13 ps of each other.

.. list-table::
   :header-rows: 1

   * - run
     - setup after the tree
     - setup after repair
     - hold
     - largest register clock slew
   * - top-10, fences kept
     - -303.8 ps
     - -140.1 ps
     - +10.0 ps
     - 225.0 ps
   * - top-11, fences removed
     - -94.7 ps
     - +126.9 ps
     - +10.0 ps
     - 51.0 ps

With the final tile (top-14) the tiles' clock pins are reached at 159 to 174 ps and the top's registers at 363 to
386 ps (mean 376.9 ps), both from ``final/reports/clock_arrivals.txt``. With the tile's own latency of about 254 ps
(tile-8), the tiles' registers are clocked about 40 to 50 ps after the top's. Flat timing of the whole hierarchy
(``make flat-timing``) reads +77.5 ps setup at the slow corner and +9.0 ps hold at the fast one, both inside the tiles.
