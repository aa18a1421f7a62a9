=====================
Long paths of the top
=====================

With six tiles the top placed at -203.9 ps in top-8, against a goal of -56 ps in ``func`` at the slow corner. Five
register groups failed, all in ``core_clk``::

  -203.9  u_allocator/ready_q -> u_config/count_q[*][*]
   -59.5  u_distributor/need_two_q -> u_distributor/hit_q[*]
   -58.9  u_allocator/ready_q -> u_distributor/state[*]
   -47.2  u_allocator/ready_q -> u_distributor/inflight_q[*]
   -14.0  u_allocator/ready_q -> u_distributor/pending_q[*]

top-9 takes three RTL changes in one run, with the tile of tile-5, and places at +8.6 ps with no failing endpoint.
Synthesis, floorplan and placement settings are those of top-8.

Allocator ready
===============

The distributor committed a precinct when its queue register was free or was being taken in the same cycle. The
allocator's ``ready_q`` in the east strip therefore took part in the commit, and the commit tags the precinct in
``ft_config`` in the south margin. One cycle held about 430 um of wire, the commit and the tag counter's adder (times
in ps, from top-8's setup report)::

   62.7 ^ u_allocator/ready_q$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
  326.9 v u_allocator/load_slew13809/Y (BUFx2_ASAP7_75t_L)
  703.4 v u_allocator/rebuffer10819/Y (BUFx2_ASAP7_75t_L)
  789.5 v u_allocator/max_length13843/Y (BUFx2_ASAP7_75t_L)
  842.4 v u_distributor/_05919_/Y (OA211x2_ASAP7_75t_L)
 1013.6 v u_distributor/rebuffer6450/Y (BUFx3_ASAP7_75t_L)
 1258.7 v u_config/count_q[1][3]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)   slack -203.9

A precinct now commits only into an empty queue register, and ``prec_ready`` does nothing but clear ``prec_valid``.
In the cluster this costs no cycle. The allocator queues eight precincts and the distributor lets at most eight into
the cluster, so the allocator's ready is high whenever ``prec_valid`` is, and each precinct leaves the register in the
cycle after its commit. That cycle is never a COMMIT state, which comes at the earliest after IDLE and PREPARE. The
tag is still the commit, so the per-set precinct counts in ``ft_config`` see the same pulses as before.

A copy of the ready registered at the distributor would take the same beats in the cluster, but at the distributor's
own ports it would take a beat that a ready falling in the same cycle refuses. The distributor's unit bench drives such
a ready, so the commit rule was changed instead.

Tile search
===========

Each group's tile was the least of up to eight keys (outstanding work, then rank after the last pick), found by a tree
of three compare-and-select levels behind the candidate flags: 30 cells from ``need_two_q`` to ``hit_q``. Because the
ranks differ from tile to tile, no two keys are equal, and the least key is the one below every other candidate's. All
pairs of keys are now compared at once (15 comparators at six tiles), and a tile wins when it is a candidate and below
every other candidate. One comparator and an AND stand between the flags and ``hit_q``.

Core reset
==========

The logic reset left the synchronizer's third stage in the south margin and reached the distributor through ten
buffers, 577.7 ps after the clock, which left 73.3 ps on ``u_distributor/need_two_q``. In top-6 the same fan-out stood
at -199.3 ps. The distributor, allocator, header builder and chain master now take their logic resets from their own
copies of the third stage (``ft_reset_stage``), each fed by the second stage as the third stage is. The handshake flops
still clear one cycle before the logic, and every unit enters and leaves reset in the same cycle as before. The
configuration, the status counters, the status wire registers and the tiles keep the synchronizer's own stage.

The copies stand on the edges of their strips rather than inside them. The floorplan fences the units before it swaps
in the scan flops, and a swapped flop joins its fence again only when its name carries the unit's hierarchy
(``u_distributor/...``), which the flattened copies and both synchronizers do not. Naming the copies in ``WEST_UNITS``
and ``EAST_UNITS`` gave a byte-identical floorplan DEF, so those settings were left as they were.

Results
=======

.. list-table::
   :header-rows: 1

   * - path
     - top-8 (ps)
     - top-9 (ps)
   * - worst, and TNS
     - -203.9, -1597.9
     - +8.6, 0
   * - to ``u_config/count_q``
     - -203.9 from ``u_allocator/ready_q``
     - +149.1 from ``u_config/active_q``
   * - from ``u_allocator/ready_q``
     - -203.9
     - +324.8 (to ``u_distributor/prec_valid``)
   * - ``u_distributor/prec_valid`` to ``u_allocator/ready_q``
     - +124.3
     - +176.3
   * - ``need_two_q`` to ``hit_q``, and the worst into ``hit_q``
     - -59.5, -59.5
     - +366.7, +287.1
   * - logic reset into the distributor
     - +73.3
     - +404.4
   * - logic reset into the header builder
     - +119.2
     - +293.8
   * - hold
     - +9.1
     - +9.7
   * - instances
     - 45,136
     - 45,332

The worst groups of top-9 (``build/fergana_t1/place/reports/groups.txt``)::

     8.6  u_distributor/u_skid.edge_valid -> u_header_builder/u_packets.store[*][*]
    34.2  st_credit[*] -> u_distributor/work_q[*][*]
    56.2  u_header_builder/u_packets.store[*][*] -> u_distributor/credit_q[*][*]
    69.5  g_tile[*].u_tile -> scan_out[*] (port)
    74.2  u_chain_master/rq_data[*] -> u_distributor/age_q[*][*]

The first, third and fifth are links of the core scan chain between the west and east strips, timed at the scan input
with ``scan_en`` held low. The chain order comes from the stitch, not from the RTL. The second is the credit wire
register in the channel, read by the work counters in the west strip.

The top bench (eleven runs, eight tiles) and the tile bench (six runs) print the same log before and after, with every
event at the same time and the same core cycle count, and the distributor's unit bench gives the same figures. A global
route of top-9 finishes without congestion. Hold repair, the clock tree and routing were not run.
