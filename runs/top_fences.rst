==========================
Top strips and routability
==========================

The top places six tiles in two rows with the distributor fenced in a west strip, the allocator,
header builder and chain master in an east strip, and the ring node, configuration, status
counters and reset synchronizers in the south margin. Timing is read at the slow corner with
ideal clocks; routability is judged by a global route of the placed design.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - instances
     - global route
   * - top-1
     - south fence over the whole margin
     - -374.7
     - 62,063
     - not run
   * - top-2
     - south fence 160 um wide, in the middle
     - +52.9
     - 46,178
     - not run
   * - top-3
     - no rows in the channels between tiles
     - +11.8
     - 43,751
     - 26% of the die over capacity
   * - top-4
     - rebuilt logic rejoins its unit's fence
     - +65.1
     - 43,217
     - 10% over
   * - top-5
     - strips 14.4 um west and 33.4 um east
     - -32.5
     - 43,333
     - 11% over
   * - top-6
     - buffers wholly inside a unit join its fence
     - -199.3
     - 43,243
     - no congestion
   * - top-8
     - status fenced south, chains start at their ports
     - -203.9
     - 45,136
     - no congestion

Spread along the whole south margin, the two configuration sets (about 1,400 flops) were pulled
toward both strips, so their shared load enable ``u_config/active_q`` crossed the die
(-374.7 ps) and repair added 24,926 buffers. A fence 160 um wide in the middle kept them together.

The channels between tiles first kept rows, and the legalizer put 353 cells there. Their row
pieces are now taken out after the taps.

Congestion sat along the east edge of the east tiles, up to 3,400% of capacity in the gcells at
the tile pins. The placer keeps cells that belong to no group out of the fenced strips, and both
logic that timing repair rebuilt inside a unit and the buffers it added on the unit's own nets
belonged to no group. They landed in the central channel and the south margin, and the nets
that ran from the east strip to them and back had to cross the tiles, where only M7 is free.
Re-fencing such cells before the last global placement and before legal placement removed
the overflow.

What fails
==========

The remaining misses are paths in the RTL that cross the die in one cycle
(``build/fergana_t1/place/reports/groups.txt``)::

  -203.9  u_allocator/ready_q -> u_config/count_q[*][*]
   -59.5  u_distributor/need_two_q -> u_distributor/hit_q[*]
   -58.9  u_allocator/ready_q -> u_distributor/state[*]
   -47.2  u_allocator/ready_q -> u_distributor/inflight_q[*]
   -14.0  u_allocator/ready_q -> u_distributor/pending_q[*]

``u_allocator/ready_q`` sits in the east strip and reaches the distributor in the west strip
and the configuration counters in the south margin through logic, about 430 um of wire. Its
slack moves between -110 and -204 ps from one placement to the next. A register at the
distributor and one at the configuration would take the wire out of the logic cycle. The
distributor's ``need_two_q`` to ``hit_q`` path is logic depth inside the west strip. Hold, the
clock tree and routing were not run.
