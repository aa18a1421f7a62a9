=========================
Tile pins on the channel
=========================

The tiles bring their reset, strap, status, clock and scan pins out on M5 along the edge that faces the central
channel, 0.96 um apart. The first routed top (top-11) left 136 router markers, all at these pins (``route.log``)::

  Violations left: 87 Short on M6, 46 Short on M5, 2 Short on M7, 1 Cut Spacing on V6.
    4 at ( 72.37 127.86 ) - ( 73.40 127.96 ): pins or wires hemmed in by obstructions or supply wires

The tile's abstract closed every layer over the whole tile and reached 23 nm past its edge. The router came down
from M6 onto each pin, and the via's M6 enclosure fell into the closed M6, while the M5 wire on the pin crossed the
23 nm beyond the edge.

Three runs followed.

.. list-table::
   :header-rows: 1

   * - run
     - tile abstract and pins
     - markers
   * - top-11
     - closed over the tile
     - 136
   * - top-12
     - real shapes within 2 um of the edges
     - 3, M5 spacing at one pin beside an M5 strap in each upper tile
   * - top-13
     - as top-12, channel pins placed clear of the tile's M5 straps (tile-8)
     - 8, M4 chain pins that the abstract's merged shapes covered
   * - top-14
     - closed abstract clipped to the outline, M6 opened in a 0.3 um band along the channel edge, which the tile
       keeps free of signal wires by a routing obstruction
     - 0

The abstract with real shapes near the edges turned the tile's own wires beside its pins into obstructions, so the
top then failed at the chain pins instead. The closed abstract reflects the tile as it is, since nothing of the top
may enter a tile, and only the band that the top needs for its vias onto the channel pins is opened. The tile keeps
that band empty itself, so the abstract's opening hides nothing. The pins keep 0.3 um from the straps' edges because
a pin next to a strap leaves the router no room on M5 either. The tile timing moved from +111.4 ps (tile-7) to
+77.5 ps (tile-8) with the new pin places, which the placement and repair decide afresh.
