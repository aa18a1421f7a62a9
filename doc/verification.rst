============
Verification
============

Two self-checking testbenches check the RTL against the interface specification and the cases that the reference model
writes into ``tests/cases``: ``tb/fergana_t1_tb.sv`` drives the cluster top and ``tb/t1_tile_tb.sv`` drives one coder
tile. Both were written from the specification alone, without reading the RTL. Both run in Verilator (``--binary
--timing``) exactly as the sign-off command builds them, each run ending in ``BENCH PASS`` or ``BENCH FAIL``, with a
watchdog on every run. A separate harness measures the read latency of the coefficient buffer on its synthesized netlist.

Top testbench
=============

The bench plays the wavelet engine, the packetizer and both neighbours on the register ring. It reads a case folder with
``$readmemh`` and sends the beats of ``input.hex`` in order, each held until ``coef_ready`` takes it. The writes of
``ring.hex`` go in before the beat they are tagged with. Each write is preceded by a read of ``EPOCH`` and followed by
polling until ``EPOCH`` has advanced by exactly one, so every later descriptor is tagged with the new set. The initial
writes are sent once ``EPOCH`` has stayed the same for 100 ring cycles after reset. The bench and the cluster cases are
for six tiles, the default ``N_TILES``, and a case written for another tile count fails when it is loaded.

``core_clk`` runs at the period given by ``+period_ns`` (1.111 ns from the sign-off command) and ``ring_clk`` near 10 ns
with a phase offset, at 10.037 ns unless a run sets ``+ring_ns``, so the two clocks drift through every phase. Inputs change
about a third of a period after an edge, and every output is sampled just before each edge of its own clock. A change of
a handshake output is also caught the moment it happens, so a change between edges cannot hide between two samples.

These checks are active in every run:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - rule
   * - packets
     - every packet is compared word by word with ``packets.hex`` (flags exactly, data in the valid bytes); packets leave
       in descriptor order, each begins with ``pkt_first`` and ends with ``pkt_last``, ``pkt_bytes`` is 0 on every
       other word, and a packet is never longer than its level's budget in the set that was in effect at its descriptor
   * - held words
     - ``pkt_valid`` and ``ring_out_valid`` stay high with unchanged data and flags until the word is taken
   * - clock edges
     - ``coef_ready`` and ``pkt_valid`` change only at a ``core_clk`` edge, ``ring_in_ready`` and ``ring_out_valid``
       only at a ``ring_clk`` edge
   * - reset
     - from the third edge after a reset pin falls until the second edge after it rises, the handshake outputs of that
       domain are low and no transfer is taken
   * - ring
     - every message leaves in order: reads and writes to node 1 as responses carrying the register's value after the
       access (from the bench's own copy of the ring registers), all others unchanged
   * - counters
     - at the end ``BLOCKS``, ``CUTS``, ``DROPPED`` and ``PRECINCTS`` match ``status.hex``, the ``DECISIONS`` of all
       tiles add up to the case's decisions, ``BUSY`` is at least ``DECISIONS`` in every tile, a disabled tile has
       coded nothing, and ``ERROR`` reads 0

After a core reset the bench expects no packet for a precinct whose descriptor came before the release, and computes
``BLOCKS``, ``DROPPED`` and ``PRECINCTS`` itself from what it saw. Every process of the bench judges a transfer by the
reset state that the bench had worked out at the edge before it, so the order in which the processes of one edge run
never moves a transfer into or out of the reset window.

Throughput
----------

The workload figure is measured in a steady window, from the descriptor of the first precinct that comes after two
blocks for every tile to the descriptor of the last precinct. The bench reads ``DECISIONS[t]`` and ``BUSY[t]`` of every
tile at both ends, and takes each tile's rate over the core cycles between the replies to its own two reads, so the
reads' spacing does not enter the figure. The cluster's ``decisions_per_cycle`` is the sum of these rates, and
``tiles`` is the number of enabled tiles; the goal is 0.973 decisions per tile and cycle. Filling the tiles at the start
and draining the last, longest blocks at the end are not part of sustained operation, so they stay outside the window.
The run also prints the figure over the whole run (``decisions_per_cycle_whole_run``), the window in cycles and in
nanoseconds (``steady_from_ns``, ``steady_to_ns``) for the power activity, and the entries per cycle.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 16 50 18

   * - run
     - case
     - what it checks
     - review items
   * - ``workload``
     - ``top_workload``
     - 16 precincts of six blocks at about 12, 6 and 3 decisions a sample over six tiles; throughput figure; all
       packets and counters
     - R1, m1
   * - ``config_change``
     - ``top_config_change``
     - budget, M_b and weights changed before precincts 3 and 5 while earlier precincts are still in the cluster; each
       packet against its own set; random gaps on the input and on ``pkt_ready`` and ``ring_out_ready``
     - R5
   * - ``three_tiles``
     - ``top_three_tiles``
     - register reset values, unmapped and read-only addresses, messages of other nodes and types passed in order; the
       refused two-tile and zero-tile enables (response and read-back keep the old value, ``ERROR`` bit 0 set and
       cleared by writing 1); six-block precincts on three tiles, pairs sharing a ring, one pair cut; disabled tiles code
       nothing
     - R1, R6
   * - ``core_reset``
     - ``top_config_change``
     - ``core_rst_n`` alone for eleven cycles inside a precinct, with ``pkt_ready`` high, a data beat held on the input
       and a status read on the ring in the first cycle after release; the reload is taken (``EPOCH`` advances), the
       dropped beats are counted, the first packet is that of the first descriptor after release and every later packet
       matches the programmed configuration
     - R3, R4, R7
   * - ``ring_reset``
     - ``top_edges``
     - ``ring_rst_n`` alone inside a precinct while the core keeps coding and emitting, with a data beat, ``pkt_ready``
       and a register read offered in the first cycle after release; the read returns the reset value of a programmed
       register, ``ERROR`` bit 0 (set before) is cleared, ``EPOCH`` shows the one update of the release; the
       configuration is written again before the next descriptor, and the core counters keep counting
     - R4, R7
   * - ``backpressure``
     - ``top_cut``
     - ``pkt_ready`` low for stretches of 1,500 to 3,000 cycles and at random otherwise; blocks that overflow the ring and
       are cut (``CUTS``)
     - m3
   * - ``edges``
     - ``top_edges``
     - blocks of 1x1, 5x32, 32x3 and one-column right halves, all-zero blocks (empty packet), an absent slot, 15 planes
       with M_b 16; then a block deeper than its M_b (``ERROR`` bit 2) and a precinct whose only beat lacks
       ``coef_last`` (``ERROR`` bit 1), whose packets are not compared
     -
   * - ``review``
     - ``top_review``
     - review cases A, B and C, the all-refinement block, and a precinct whose threshold depends on the convex hull
     - R2, m2
   * - ``corners``
     - ``top_corners``
     - headers of about 180 bytes, precincts whose budget is below the header bound so that no pass is kept, 16 and
       more zero bit-planes under M_b 31 in bands of one and two blocks, then two groups of three enabled tiles
       that each take three precincts with passes and three all-zero precincts, so every table entry of every tile
       holds an all-zero block right after a block with passes; last, bands whose left block is empty or has fewer
       bit-planes than the right one
     -
   * - ``core_reset``, header
     - ``top_corners``
     - ``core_rst_n`` while the header builder is inside a header: ``pkt_ready`` is held low from the moment the
       packet of precinct 1 is offered, for 300 cycles, so the packet queue fills with header bytes, and the input
       is parked in the middle of precinct 3; the first packet after the release has a header with passes
     - R3
   * - ``ring_wait``
     - ``top_ring_wait``
     - ``pkt_ready`` low from the start until 8,000 cycles after the first packet word is offered, so the blocks of
       the next precincts find their tiles' rings full of unread words; at the end of the hold no coder may take
       an entry for 1,000 cycles while blocks remain uncoded, and no block may be cut
     -

Tile testbench
==============

The tile bench plays the distributor, the neighbouring tiles and the header builder. Blocks go out on the load chain
only against a credit, starting from two, and beats addressed to other tiles fill some of the gaps. Once all blocks of a
precinct slot are done, the bench reads the slot back as the header builder does: the model's THRESH queries of
``thresh.hex`` and two of its own, FINAL at the median of these thresholds (no pass at all in every fifth slot), INFO of
each block and then DATA of each block in requests of one to eight beats. The west-end loopback is played by the bench,
which feeds the response beat back on ``rs_in``, sometimes with sums of tiles further west already in it.

The bench computes every expected answer itself from ``records.hex``, ``lengths.hex`` and ``body.hex``, and first checks
its own sums against the model's ``thresh.hex``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - rule
   * - chains
     - ``ld_out`` and ``rq_out`` repeat ``ld_in`` and ``rq_in`` exactly one cycle later; responses of other tiles pass
       unchanged
   * - THRESH, FINAL
     - one beat with ``rs_last``: the incoming sums plus the tile's lengths (bits 15:0) and truncation points (bits 24:16)
   * - INFO
     - P, truncation point, cut flag and kept passes, then the pass lengths four a beat, ``rs_last`` on the final beat
   * - DATA
     - the bytes of passes 0 to n - 1 in order, ``rs_last`` at the end of the body, one beat of count 0 for an empty body
   * - status wires
     - credits never exceed two and are all back at the end; one ``st_done`` per block in load order, with ``st_cut`` as
       the model cuts; ``st_decision`` only with ``st_busy``; all status wires and ``rs_out_valid`` quiet from the fourth
       edge of a reset to the first edge after it
   * - coder counts
     - ``st_decision`` and ``st_busy`` pulses equal the decisions and entries of ``entries.hex``; with a cut block in the
       run, they lie between the counts without the cut blocks and the counts with all their entries

.. list-table::
   :header-rows: 1
   :widths: 16 64

   * - run
     - what it checks
   * - ``sequence``
     - the eleven blocks of ``tile_sequence``: unequal loads, review cases A and C, the all-refinement block with its
       zero-length passes, an all-zero and a 1x1 block, hull merges, a block cut alone and two cut behind their partner
   * - ``sequence``, tile 0
     - the same with ``tile_id`` 0 and gaps on the load chain
   * - ``records``
     - six copies of the all-refinement block, none read back: the sixth does not code while its 25 records do not fit
       in the pool, and starts once INFO of the first has freed its records
   * - ``reset``
     - ``rst_n`` while blocks are coded and read back, then the whole case again with two fresh credits
   * - ``workload``
     - the full-size blocks of the case that are alone in their slot, four times over; ``decisions_per_cycle`` between
       the first and the second-to-last done pulse, with ``tiles`` 1
   * - ``wait``
     - the block with the most ring words (208 in ``tile_sequence``) seven times, each in its own slot; a slot is read
       back only after the next block has taken no entry for 2,000 cycles, so every block but the first waits for the
       body of the block before it, and the waited-for block sits once in each of the six table entries; no block may
       finish or be cut before that body has been read

Coefficient buffer latency
==========================

``tests/latency/coef_buffer_latency_tb.sv`` fills both banks of ``t1_coef_buffer``, finds the number of edges from the
edge that takes ``rd_en`` to the edge after which the word stands on ``rd_data``, then reads one bank every cycle while
the load side rewrites the other, swaps the banks three times, and checks every word at that latency. It prints
``FIGURE coef_read_latency_cycles`` and fails above four cycles. ``make latency`` synthesizes ``t1_coef_buffer`` alone
with the tile's libraries and settings (the tile's own netlist is flat) and runs the harness in the four-state simulator on
that netlist with the kit's cell models and our macro models; ``make latency-rtl`` runs it on the RTL. Both give two
cycles.
The netlist must keep ``t1_coef_buffer`` as a module of its own. Verilator cannot run the kit's flip-flop models, whose
edge tables it does not support.

Running
=======

``scripts/run_bench.sh`` builds both benches as the sign-off command does and runs every run that the design
descriptions (``designs/fergana_t1.json``, ``designs/t1_tile.json``) list with ``+period_ns=1.111``, printing each verdict, the figures and the time of all runs together.
The runs of each bench must stay under 40 seconds together.

Mutation check
==============

The sign-off command's mutants check runs every run of both benches on mutants of the RTL. A few kinds of mutant change
nothing that a legal stimulus can show, and are left as survivors:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - mutant
     - why no run shows it
   * - one place of the hull stack below its top five points (``t1_hull_stack``)
     - a place matters only once merges pop the stack back to it. Distortions fall by a factor of four with each
       bit-plane, so a late pass cannot outweigh more than a few earlier hull points. Over about 140,000 random and
       hill-climbed blocks, no pass popped more than four points.
   * - the linger count of the coder's clock gate (``t1_tile``)
     - it only keeps the gate open longer, and the coder does the same work on a free-running clock
   * - the descriptor term of the load unit's beat strobe (``t1_load``)
     - it matters only for a descriptor of this tile while its block is still loading, which the distributor never
       sends
   * - the end-of-pass reset of a cleanup context applied without the valid and stall terms (``t1_mq_coder``)
     - the stage then holds the same end entry, or a stale copy of it, and no entry can have changed that context
       since
   * - the work estimate by which the distributor picks a tile (``ft_distributor``)
     - packets do not depend on the tile, and the bench checks only the sum of ``DECISIONS``
   * - the ring scan bound that the readback loads for DATA (``t1_readback``), when flops start at all ones
     - the bound then stays at 511, which a correct scan never reaches; from a start of zeros every DATA run fails

One survivor of the six-tile draw is not of these kinds and still wants a better test: bit 2 of
``packet_free - 3`` stuck at 0 in the header builder's DATA request size (``ft_header_builder``, line 160). It asks a tile
for fewer or more beats than the packet queue can take while ``pkt_ready`` is low; no run yet holds ``pkt_ready`` low at
the moment a DATA request is sized with five to seven free words.

Not covered
===========

The benches do not cover scan shift, the floorplan items of the review (R8, R9) or a status read made while the core is
in reset, which the specification leaves open. A write to a core status register is not sent either, since the value of
its response is not specified.
