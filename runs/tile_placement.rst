==========================
Tile outline and placement
==========================

The coder tile was synthesized at full size and placed through legal placement with its scan
flops, clock gates, port buffers and stitched chains in. Timing is read at the slow corner (SS,
0.63 V, 100 C) with 5% derates, 10% on the memories, 33 ps of setup uncertainty and ideal clocks.

Outline
=======

The first outline took its width from the band of memories along the north edge (two banks, the
output ring, the record stack and two 14 um channels), which gave a tile of 98.82 x 129.60 um.
At six tiles, three to a row, such tiles make a die of 573 x 287 um with strips of 128 um, most of
it empty. The tile now takes an aspect of 1.35, so that three tiles, two 10 um channels and two
strips of about 24 um make a die of 2:1. The band of memories is centred in the wider tile.

.. list-table::
   :header-rows: 1

   * - run
     - outline (um)
     - WNS (ps)
     - hold (ps)
     - instances
   * - tile-1
     - 98.82 x 129.60
     - +45.2
     - -8.7
     - 31,726
   * - tile-2
     - 129.33 x 95.85
     - +79.0
     - +12.2
     - 30,321
   * - tile-3
     - 129.33 x 95.85
     - +98.9
     - +12.6
     - 30,307

tile-1 still had the strap ``tile_id`` read straight into the load and readback compares, so its
worst path ran from the port (60% budget) through 13 cells into ``u_load.filling``. The RTL now
registers the strap, as every tile port should be.

Worst paths
===========

In tile-3 every endpoint has at least 98.9 ps of slack. The 12 worst register groups are all in
the coder and the estimator (``build/t1_tile/place/reports/groups.txt``)::

    98.9  u_coder.u_mq.u_bytes.high_now[*] -> u_coder.u_mq.u_bytes.open_byte[*][*]
    99.9  u_estimator.s2_weight[*] -> u_estimator.s3_product_low[*]
   101.2  u_estimator.s2_weight[*] -> u_estimator.s3_product_high[*]
   105.0  u_coder.u_mq.u_bytes.ct_now[*] -> u_coder.u_mq.u_bytes.open_byte[*][*]
   113.6  u_coder.u_modeler.chunk_valid[*] -> u_coder.u_modeler.queue_fill[*]

These are the MQ coder's byte output (``t1_mq_bytes``), the estimator's weight product
(``t1_estimator``) and the modeler's chunk queue (``t1_modeler``). The tree will take some of this
slack, so these are the paths to watch after clock tree synthesis.

Cells are 0.2% SLVT, the utilization is 55.4%, and a global route of the placed tile finishes
without congestion. Hold, the clock tree and routing were not run.
