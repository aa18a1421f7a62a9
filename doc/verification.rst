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
       domain are low and no transfer is taken, also for a pulse that a single edge samples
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

The workload (case ``top_workload``, seed 101) is 16 precincts at level 1, each with three slots of 64 x 32 and so six
full 32 x 32 blocks. A coefficient of a slot is zero with the slot's zero fraction. Otherwise its bit-length b is
uniform over 1 to P, the slot's planes, its magnitude uniform over 2^(b - 1) to 2^b - 1, and its sign positive or
negative with equal odds. HL has 12 planes and 10% zeros, LH 6 planes and 30% zeros, and HH 3 planes and 50% zeros,
which gives 12.5, 6.5 and 3.4 decisions a sample (732,989 in all). The case writes M_b 12 for the three slots of level
1 and a level-1 budget of 4,000 bytes. Every other register keeps its reset value, so all six tiles are enabled and
every band weight is 16.

The workload figure is measured in a steady window, from the descriptor of the first precinct that comes after two
blocks for every tile to the descriptor of the last precinct. The bench reads ``DECISIONS[t]`` and ``BUSY[t]`` of every
tile at both ends, and takes each tile's rate over the core cycles between the replies to its own two reads, so the
reads' spacing does not enter the figure. The cluster's ``decisions_per_cycle`` is the sum of these rates, and
``tiles`` is the number of enabled tiles; the goal is 0.973 decisions per tile and cycle. Filling the tiles at the start
and draining the last, longest blocks at the end are not part of sustained operation, so they stay outside the window.
The run also prints the figure over the whole run (``decisions_per_cycle_whole_run``), the window in cycles and in
nanoseconds (``steady_from_ns``, ``steady_to_ns``) for the power activity, and the entries per cycle.

The workload's blocks are all full. For partial and coarse blocks a run can also stream mixed-size loads after its own
case. Each case named in ``+loads`` (comma-separated) is read, its writes are applied, and it is streamed with
``pkt_ready`` held high. The window opens by the same rule for the load's enabled tiles, and the counters and ``ERROR``
are checked on what the load added. Each load prints ``<load>_decisions_per_cycle``, ``<load>_tiles``,
``<load>_decisions_per_tile_cycle`` and ``<load>_window_cycles``, where ``<load>`` is the case name without ``top_``.
The ``three_tiles`` run streams three of them, written by ``mixed_case`` of the model.

Each load is one tile-component of three wavelet levels. A decomposition halves the width and height of the band it
splits, and the low band takes the odd sample. The precincts carry resolution levels 0 (LL) to 3, where level 1 holds
the coarsest HL, LH and HH bands and level 3 the finest. Every band of a level is cut into regions of 64 x 32 on one
grid from the top left, and each place of the grid is a precinct whose slots are the regions of its bands, so the
precincts at the right and bottom edges are partial. LL has 12 planes and 5% zeros. HL and LH have 10, 8 and 7 planes at
levels 1 to 3, with 15%, 25% and 40% zeros, and HH has two planes fewer. A random precinct takes a level from 1 to 3 and
one size for its three slots (width 1 to 64, height 1 to 32), and each of its slots takes its planes from 3 to the
level's HL planes and its zero fraction from 0.1 to 0.5, all uniformly. Magnitudes are drawn as in the workload. The
grid's precincts and the random ones are then shuffled into one order. Every load writes its tile enables, budgets of
3,000, 2,500, 2,000 and 1,500 bytes at levels 0 to 3, M_b of 12 in LL and of 12, 10 and 9 in HL and LH and 10, 8 and 7
in HH at levels 1 to 3, and band weights of 24 in LL, 32 in HL and LH and 16 in HH.

.. list-table::
   :header-rows: 1

   * - load
     - content
     - tiles
     - decisions per tile per cycle
   * - ``top_mixed6``
     - 264 x 136 (seed 1201): bands of 33 x 17 at levels 0 and 1, 66 x 34 at level 2 and 132 x 68 at level 3, so 1,
       1, 4 and 9 precincts at levels 0 to 3, and 6 random precincts
     - 6 (all)
     - 0.9598
   * - ``top_mixed3``
     - 184 x 104 (seed 1203): bands of 23 x 13 at levels 0 and 1, 46 x 26 at level 2 and 92 x 52 at level 3, so 1, 1,
       1 and 4 precincts at levels 0 to 3, and 3 random precincts
     - 3 (1, 3 and 5)
     - 0.9774
   * - ``top_mixed5``
     - 200 x 120 (seed 1205): bands of 25 x 15 at levels 0 and 1, 50 x 30 at level 2 and 100 x 60 at level 3, so 1, 1,
       1 and 4 precincts at levels 0 to 3, and 5 random precincts
     - 5 (0, 1, 2, 4 and 5)
     - 0.8485

The figures come from run ``three_tiles`` of ``make bench-top`` at commit 073259f, in which run ``workload`` gives
0.9950. The goal of 0.973 applies to the workload run, and ``top_mixed6`` at six tiles stays below it. At three and five
tiles the loads only have to complete. The same bench with the distributor of commit 75a8c10, which handed the tiles out
in rotation, gives 0.8683, 0.9034 and 0.6222 on the three loads and 0.6109 on the workload, so the work-based choice is
ahead on every load. That rotation build was made in a scratch folder for the comparison and is no part of the design.
The run record Throughput on mixed-size loads gives the cause of the idle cycles and shows that these small
tile-components have about 15 times the share of partial blocks of a 3840 x 2160 4:2:2 frame (68% of the blocks of
``top_mixed6`` against 4.4%).

A second workload has a long tail, as real subbands do, so most coefficients lie far below their block's top plane.
The case ``top_wavelet`` (seed 1501) holds 18 full precincts of three 64 x 32 slots at random levels 1 to 7. Magnitudes
are exponential with random signs, of mean 300 in HL, 12 in LH and 1.5 in HH (807,292 decisions in all), under M_b 31,
a budget of 4,000 bytes and band weights of 16 at every level. The cases ``top_wavelet_draw1502`` to
``top_wavelet_draw1506`` are five more draws of the same workload, from seeds 1502 to 1506, at eight tiles only. Each is
streamed as a load on all eight tiles of the 1.0 GHz grade, with a window of 60,000 cycles that opens 20,000 cycles
after the load's first descriptor, and the run fails below the goal of 0.973 (``+warmup``, ``+window`` and ``+goal``).
The six runs stand among the repair runs below, which CI runs. They give 0.9805, 0.9802, 0.9877, 0.9903, 0.9804 and
0.9882 decisions per tile per cycle (the repair runs at commit 9e933c2, with the RTL's assertions on). At this budget
the header builder reads each precinct's bodies back while the tiles code the next ones, and a tile whose 256-word
output ring still holds an older precinct's block waits for ring space; an HL block holds about 220 of the words. The
body reads are therefore as fast as the readback can make them: the tile reads the next passes' records ahead, and the header builder sends the next DATA request before the last beat of the one
before it. Without these (release 1.6) the six runs give 0.9482 to 0.9705 and all fail. The same precincts at
``BUDGET``'s reset value of 2,048 bytes (case ``top_wavelet_reset_budget``) give 0.9938.

The 1.0 GHz grade runs the same benches with the period of its design descriptions (``make VARIANT=x8_1g bench``, run
levels ``top_x8_1g`` and ``tile_1g`` of ``scripts/run_bench.sh``). The figures are in core cycles, so they match the
0.9 GHz build's within the few cycles that the ring clock's other phase moves the reads: the workload gives 0.9937
decisions per tile per cycle, the tile's workload 0.9952, and ``top_mixed6`` on all eight tiles 7.2121 decisions a cycle
(0.9015 a tile), against the grade's goal of 7.0 (``bench_mixed6_decisions_per_cycle``). ``top_mixed3`` gives 2.8902 and
``top_mixed5`` 4.1799 decisions a cycle. The testbench is the locked one of the 0.9 GHz builds, unchanged.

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
     - the workload of Throughput above over six tiles; throughput figure; all packets and counters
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
       nothing; then the mixed-size loads ``top_mixed6``, ``top_mixed3`` and ``top_mixed5`` at six, three and five
       tiles, each with its throughput figures, packets and counters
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
       ``coef_last`` (``ERROR`` bit 1), whose packets are not compared; ``pkt_ready`` in bursts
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
   * - ``stream``
     - ``top_corners``
     - ``pkt_ready`` in bursts with gaps of 150 cycles, so that a tile codes newer blocks and wraps its record pool
       while the header builder waits between a block's INFO and its DATA
     - 1

The runs below stand in ``tests/runs/top_repair.txt`` beside the twelve of the design description, which are as many as
the sign-off's bench takes, and ``make VARIANT=x8_1g_repair bench-repair`` runs them on the grade's eight tiles. The
repair build's own design description (``fergana_t1_x8_1g_repair``) has two of them in the sign-off's runs: its last
run is the long-tailed run on draw 1502 (seed 22) in place of the plain ``stream`` of ``top_corners`` at seed 12, whose
stream it begins with, and ``core_pulses`` with seed 23 stands as an extra run of the same bench in its sign-off
configuration (Mutation check).

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - run
     - case
     - what it checks
   * - ``core_pulse``
     - ``top_core_pulse``
     - every tile coding, then ``core_rst_n`` low across exactly one core edge and nothing sent after it; every
       ``DECISIONS[t]`` and ``BUSY[t]`` and every status counter reads 0 and no packet leaves
   * - ``core_pulses`` (seeds 14 and 23)
     - ``top_core_pulse``
     - six single-edge pulses while beats are taken, while packets leave and anywhere in the run, then one while every
       tile codes, then the whole case with its packets, counters and ``ERROR``
   * - ``ring_pulse``
     - ``top_ring_pulse``
     - two precincts held by ``pkt_ready`` low, then a ``ring_rst_n`` pulse that a ``WEIGHT[2]`` write meets at the
       second ring edge; ``EPOCH`` reads 1, ``MB[1]`` its reset value, and the third precinct is coded with the reset
       values
   * - ``ring_pulse_status``
     - ``top_edges``
     - a status read, then a ring reset pulse at 80 offsets in steps of 0.5 ns; the first read taken after the reset
       returns its own counter
   * - ``core_pulse_errors``
     - ``top_edges``
     - a format error, then a single-edge core reset pulse at 40 offsets in steps of 1 ns; the first format error after
       the reset sets ``ERROR`` bit 1 again
   * - ``status_reset``
     - ``top_edges``
     - a read of ``DECISIONS[0]`` answered by the core, then a two-edge core reset at 44 offsets from 7 ns in steps of
       0.5 ns; the read returns the counter held before the reset
   * - ``status_in_reset``
     - ``top_edges``
     - ``core_rst_n`` low for 6,000 cycles; a read of ``BLOCKS`` taken in the reset returns 0, and it and a write for
       node 5 behind it leave the node within 20 ring cycles; the case then runs again
   * - ``stream``
     - ``top_credit``, ``top_small``, ``top_many_passes``
     - one run each, with all packets and counters: small slots back to back on three tiles, forty small precincts on
       six tiles, and 43-pass blocks on every tile
   * - ``stream``
     - ``top_corners``, then the load ``top_wavelet_reset_budget``
     - the long-tailed workload at 2,048 bytes, with the window and goal of ``top_wavelet``; at least 0.973 decisions
       per tile per cycle
   * - ``stream``
     - ``top_corners``, then the load ``top_wavelet`` or one of ``top_wavelet_draw1502`` to ``top_wavelet_draw1506``
     - the long-tailed workload at its 4,000-byte budget, six draws in six runs, with all packets; at least 0.973
       decisions per tile per cycle in the window. Each failed on release 1.6's RTL

``ring_pulse_status`` and ``core_pulse_errors`` cannot place a stale acknowledge where it does harm at the ports with the
specified clocks, so they pass on a design without the settle rule of the top's crossings too. The crossing unit bench
of the top document (Unit benches) covers these faults.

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
     - credits never exceed two and are all back at the end; in every cycle the credits held and the blocks loaded and
       not yet reported done add up to two at most; one ``st_done`` per block in load order, with ``st_cut`` as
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
       in the pool, nor in the 2,000 cycles between the first block's INFO and its body read, and starts once that
       body read has freed the first block's records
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
   * - ``sequence``, ``reset`` on ``tile_behind``
     - sixteen small blocks of many planes and all-zero blocks, whose records the hull engine takes well after the coder
       has finished them, so a bank's block reports done long after the coder has left the bank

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

Read latency on the final netlist
=================================

``make latency-final`` measures the same latency inside the routed tile netlist (``build/t1_tile/final/t1_tile.v``, or
the file given by ``LATENCY_FINAL_NETLIST``). The tile runs in the four-state simulator at zero delay, with the kit's cell
models, our memory models and our clock gate model for every gate size and flavour. The bench
``tests/latency/final_latency_tb.sv`` drives only the tile's ports. It loads four blocks on the load chain against
credits, with idle cycles and beats of other tiles in between, and the tile codes them, so the load side writes one bank
while the coder reads the other. Every stripe column of the four blocks holds a different word, so two reads in a row
never return the same word.

The netlist is flat, but the buffer's registers keep their RTL names and the macros their instance paths.
``scripts/latency_final.py`` finds the ``rd_en`` input register (``u_coef_buffer.read_issued``), the 64 flops of the data
register (``u_coef_buffer.rd_data``) and both bank macros in a copy of the netlist, and writes a probe that reads them by
hierarchical reference. A scan flop has only QN, so its value is the inverse of that pin. Just before every clock edge
the bench looks at the probe:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - event
     - how it is seen
   * - read taken at edge n
     - the ``rd_en`` register is high after edge n
   * - bank read
     - ``ce_in`` high and ``we_in`` low at a macro; the word expected is the last one written to that address
   * - bank write
     - ``ce_in`` and ``we_in`` high at a macro; address and data must be those of the beat sent for them
   * - word registered at edge m
     - the data register changes at edge m

Reads leave in order, so each change of the data register belongs to the oldest read outstanding, and m - n is that
read's latency. The run fails on a wrong word, on a change with no read outstanding, on a read that has no word after
16 edges, on an unknown ``rd_en`` register or bank enable, when the reads differ from P x W x ceil(H/4) summed over the
blocks (2,032), and when the longest latency exceeds ``LATENCY_FINAL_LIMIT`` (4 cycles). A missing netlist, register or
macro fails it too.

.. list-table::
   :header-rows: 1

   * - netlist
     - reads checked
     - latency (cycles)
     - reads beside a write of the other bank
     - run time
   * - final tile
     - 2,032
     - 2 for every read
     - 100
     - 6 s
   * - placed tile
     - 2,032
     - 2 for every read
     - 100
     - 5 s

``make latency-final-bad`` shows that the check fails on bad input. It passes only when all three runs below fail for
their own reason. The two faulty netlists are copies of the final one.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - input
     - result
   * - final netlist, limit 1 cycle
     - all 2,032 reads at 2 cycles, fails on the limit
   * - one register behind each bank's ``rd_out``
     - the data register takes the bank's output of one access earlier, so the first read hands the coder an unknown
       word. The ``rd_en`` register is unknown from edge 139 and a wrong word is registered at edge 141. The run stops
       16 edges after the first unknown.
   * - the same registers, with the load enable and bank select of the data register also one edge later, against a
       limit of the latency that the first run measured (2)
     - all 2,032 reads at 3 cycles with the right words, fails on the limit

The third copy also clears the data register in reset. Its coder still takes the word two edges after the read, one edge
before the register is loaded, and an unknown word there would spread through the coder and stop its reads. The three
runs take 23 s together, each on four threads.

Scan shift simulation
=====================

``make scan-tile`` and ``make scan-top`` shift patterns through every scan chain of a layout netlist in the four-state
simulator at zero delay, with the kit's cell models and our memory and clock gate models. Every clock gate size and
flavour runs on our one clock gate model, because the layout resizes the gates. The top runs with its tile instances
taken from the tile's netlist. Both targets default to the final netlists, and ``SCAN_STAGE=place`` (or
``SCAN_TILE_NETLIST`` and ``SCAN_TOP_NETLIST``) selects others. Everything is written under ``build/scan``.

``scripts/scan_shift.py`` first traces each chain back from ``scan_out[i]`` through buffers, inverters, scan flops and
tile instances to ``scan_in[i]``, and counts its flops (the length L) and its inversions. Every scan flop inverts, since
it has only QN. The trace fails when a chain starts at another input or passes any other cell, when a flop's scan enable
does not come from ``scan_en`` or its clock from a clock port without inversion, when a chain mixes clocks, and when a
scan flop or a tile chain is left on no chain or a flop of another kind is present. At the top it also fails unless
chains 2t and 2t + 1 pass through tile t, chain 2N holds the top's own ``core_clk`` flops and chain 2N + 1 its
``ring_clk`` flops.

From the trace the script fills in ``tb/scan/scan_shift_tb.sv``. The bench holds ``scan_en`` high and the reset pins
asserted, ties every other input low, and runs ``core_clk`` at the 10 ns shift period and ``ring_clk`` at 12.5 ns. The
ring clock is kept off a multiple of the core clock, so a chain that crossed the domains would slip bits. Each chain
takes a new pseudo-random bit before every rising edge of its own clock, for twice the longest chain of that clock plus
64 edges. After edge n, from n = L on, the output read at the falling edge must be the bit taken at edge n - L + 1,
inverted when the chain holds an odd number of inversions. An X counts as a failure. A chain passes when more than L
bits were compared and all of them matched.

The placed netlists pass on every chain, the tile in about 10 s and the top in under a minute. The final netlists,
with their clock trees and hold buffers, pass with the lengths below (``make scan-tile scan-top`` on tile-9 and top-17).
Every chain has an odd number of inversions, so its output gives the complement of the bit shifted in.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops
     - clock
   * - ``t1_tile``
     - 0, 1
     - 3,221 each
     - ``core_clk``
   * - ``fergana_t1``
     - 0 to 11, chain k of tile t on 2t + k
     - 3,221 each
     - ``core_clk``
   * - ``fergana_t1``
     - 12
     - 6,057
     - ``core_clk``
   * - ``fergana_t1``
     - 13
     - 1,079
     - ``ring_clk``

The hand-off writes a scan chain description of each level from its final netlist, with each chain's ports, clock,
length and flop order. Once a chain is full, the simulation reads the state of every listed flop at 32 falling edges
and compares it with the bits shifted in, so the order of the flops must equal the description's.

``make scan-tile-bad`` shows that the check fails on bad input. It passes only when three faulty inputs are rejected.
In the first, a flop halfway along chain 1 takes its predecessor's scan input, so the predecessor leaves the chain.
The trace reports that flop on no chain, and simulated against the chains traced in the good netlist, chain 1 fails
from edge 3,221 on, with 1,624 of 3,286 bits wrong. In the second, the test enable of the coder's clock gate is tied
low. The trace cannot see this, but the simulation reads X on every compared bit of chain 0 and on 2,899 of chain 1.
In the third, the description swaps two neighbouring flops of chain 0. Every chain still shifts, and the order check
of chain 0 fails with 30 wrong samples from position 1,610.

Running
=======

``scripts/run_bench.sh`` builds both benches as the sign-off command does and runs every run that the design
descriptions (``designs/fergana_t1.json``, ``designs/t1_tile.json``) list with ``+period_ns=1.111``, printing each verdict, the figures and the time of all runs together.
The runs of each bench must stay under 40 seconds together. The ECO levels take their runs from their own design
descriptions. ``make VARIANT=x8_1g_repair bench-repair`` runs the list
``tests/runs/top_repair.txt`` in the same way, and ``make VARIANT=x8_1g_repair unit-repair`` runs the patched unit benches.

Coverage
========

The sign-off command's coverage check runs every run of a bench with line and branch coverage of the RTL.
``make coverage-tile`` and ``make coverage-top`` run it for one level each, and CI runs both. Each level must reach
90% of its lines and of its branches, counting every module once however many instances it has. What no run reaches is
listed in ``coverage/uncovered.txt`` under ``build/signoff/t1_tile.coverage`` or ``build/signoff/fergana_t1.coverage``.
The figures below are from the latest whole sign-off runs on tile-9 and top-17, whose top bench includes the
mixed-size loads.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
   * - ``t1_tile``
     - 97.7% (1,731 of 1,772)
     - 96.8% (792 of 818)
   * - ``fergana_t1``
     - 98.2% (3,066 of 3,123)
     - 97.2% (1,405 of 1,446)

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
   * - the reset value of the read-ahead's settled flag (``t1_readback``, ``ahead_settled``)
     - the flag is read only in ``DATA_SCAN``, which the readback reaches two cycles after the reset at the soonest
       (``IDLE``, then ``LOOKUP``), and it is written in every cycle, so the reset value is gone before it is read

The eight-tile derivative draws its own mutants, since its top has other instances. Its whole run of
``fergana_t1_x8`` on top-x8-6 caught 28 of 30 and 16 of 20 in control logic, and every survivor is of a kind above: three
places or conditions of the hull stack, the linger count of a coder's clock gate, the descriptor term of the load
strobe, and the valid and stall terms of the MQ coder's end-of-pass reset. Its coverage is that of the six-tile top,
98.2% of lines and 97.2% of branches, and the tile's run on tile-x8-1 caught 30 of 30 and 19 of 20.

The 1.0 GHz grade draws its mutants again, with the same RTL. The whole run of ``fergana_t1_x8_1g`` on top-1g-8 caught
28 of 30 and 16 of 20 in control logic, and its survivors are of the kinds above: the hull stack's push and pop, the
linger count of a coder's clock gate, the descriptor term of the load strobe and the MQ coder's stall term. Its coverage
is 98.2% of lines and 97.2% of branches. The tile's run on tile-1g-2 caught 30 of 30 and 19 of 20, with 97.7% of lines
and 96.8% of branches.

The grade's low-power revision draws them once more. ``fergana_t1_x8_1g_lp`` on top-lp-2 caught 28 of 30 and 16 of 20,
with survivors of the same kinds, and ``t1_tile_1g_lp`` on tile-lp-3 caught 30 of 30 and 19 of 20; the coverage figures
are the grade's. The benches' memory models keep their word after a cycle without an enable, like the gated memories,
so they cannot tell a reader that takes the word late. The readers' assertions do: ``scripts/reader_assertions.py``
builds the tile bench with the RTL's concurrent assertions on (Verilator's ``--assert``, which the sign-off's build
leaves out), passes all six tile runs, and then six mutants, each of which moves one reader's capture or one memory's
read enable by an edge, must each fail on its own assertion. All six did.

The repair build draws them again. ``fergana_t1_x8_1g_repair`` on top-repair-3 caught 28 of 30 (27 by the design
description's runs alone) and 16 of 20 in control logic, with survivors of the kinds above: the hull stack's push and
pop, the descriptor term of the load strobe, the linger count of a coder's clock gate and the MQ coder's valid and
stall terms. Its coverage is 98.4% of lines and 97.4% of branches. Three kinds of mutant that the twelve runs of the
earlier builds do not catch have runs of their own there. Turning the requests sent ahead off (the header builder's
``body_seen`` cleared in every cycle, the chain master's ``read_second`` never granted, or ``body_left`` reloaded in
every cycle) only slows the bodies; the long-tailed run at 4,000 bytes on draw 1502 with seed 22 then gives 0.9685
against its goal of 0.973, so it is the design description's last run. With seed 12 the same mutants give 0.9778 and
pass, so the goal catches them only where a draw leaves less margin, and a change that costs less than that margin is
not caught. The header bit packer without its reset shows only when a core reset meets a header in progress, which the
six pulses of ``core_pulses`` with seed 23 do; the bench takes at most twelve runs, so that run is an extra run of the
same bench in the sign-off configuration, which counts for mutants and coverage but not at a release. ``t1_tile_1g_repair``
on tile-repair-3 caught 30 of 30 and 18 of 20, with 97.9% of lines and 97.3% of branches.

The header builder (``ft_header_builder``) asks a tile for three DATA beats fewer than the free words of its packet
queue, or for eight beats when the queue is empty, so that the answer fits even if ``pkt_ready`` stays low. A wrong size
shows only when the queue stands still from the request to the end of its answer, which random ``pkt_ready`` seldom
does. The ``edges`` run therefore drives ``pkt_ready`` in bursts (``+burst_gap=120``): high until one to eight words
have been taken, then low for 120 cycles, so DATA requests are sized at many fill levels of a queue that does not drain.
For example, with bit 2 of ``packet_free - 3`` stuck at 0, seven free words give a request of zero beats, which a tile
answers with up to sixteen beats. The queue overflows, body bytes are lost and the packet differs from the model's. With
eight to ten free words the same mutant asks for one to three beats instead of five to seven, which only costs time.

Not covered
===========

The benches do not cover the floorplan items of the review (R8, R9). A write to a core status register is not sent either, since the value of its
response is not specified. Scan shift is checked on the layout netlists alone, by the scan shift simulation.

Four-state reset run
====================

The layout netlists of the tile and the top are run in the four-state simulator from an unknown start, at zero delay,
with the kit's cell models and our models of the memories and of the clock gate. Every clock gate size and flavour
runs on that one model, because the layout resizes the gates. The run shows that reset alone brings every control
output to a known value. Inputs stay idle (valid low, data zero, ``pkt_ready`` and ``ring_out_ready`` high) and
``scan_en`` is low. The top runs its six tile instances on the tile's netlist.

Before the first clock edge the bench reads the three clock gate latches of every tile and every flop that their
clocks reach through the clock tree (4,908 per tile). It fails unless all of them are unknown, so a simulator that
starts its registers at 0 cannot pass. ``scripts/reset_x.py`` finds these flops in the netlist and writes the probe.

Every control output is sampled in the middle of each cycle of its own clock and must be 0 or 1 from the edge given
below until the end of the run. The top's handshake outputs and all the tile's checked outputs must also be low from
that edge until the second edge after the release.

.. list-table::
   :header-rows: 1
   :widths: 22 34 22 22

   * - level
     - outputs
     - known from
     - measured on the final netlists (tile-9, top-17)
   * - tile
     - ``ld_out_valid``, ``ld_out_desc``, ``rq_out_valid``
     - 4th edge of ``rst_n`` low
     - 1st edge
   * - tile
     - ``rs_out_valid``, ``st_credit``, ``st_done``, ``st_cut``, ``st_decision``, ``st_busy``
     - 4th edge
     - 2nd edge
   * - tile
     - ``rs_out_last``
     - 4th edge
     - 3rd edge
   * - top
     - ``coef_ready``, ``pkt_valid`` (handshake)
     - 3rd core edge
     - 3rd core edge
   * - top
     - ``pkt_first``, ``pkt_last``
     - 4th core edge
     - 4th core edge
   * - top
     - ``ring_in_ready``, ``ring_out_valid`` (handshake)
     - 3rd ring edge
     - 3rd ring edge

The top's handshake outputs are cleared by the second synchronizer stage and its other outputs by the third, so the
edges above are the earliest that the interface allows. ``pkt_bytes`` and the data outputs (``ld_out_tile``,
``ld_out_data``, ``rq_out_data``, ``rs_out_data``, ``pkt_data``, ``ring_out_data``) are not checked, because the
interface defines them only in a beat whose valid is high. ``scan_out`` is left out too, since it carries a chain only
while ``scan_en`` is high. The run prints their unknown bits at the end. On the final netlists ``ring_out_data`` stays
unknown (48 of 48 bits) while ``ring_out_valid`` is low, and ``scan_out`` has 6 of 14 bits unknown at the top and 1 of
2 at the tile.

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - level
     - reset and window
     - cycles checked
     - result
   * - tile
     - ``rst_n`` low for 16 cycles, then 200 cycles after the release
     - 213
     - pass
   * - top
     - both pins low for 16 ring cycles (141 core cycles) and released together, then 80 ring cycles; ``coef_ready``
       rises 39 core cycles after the release, once the configuration reload has been taken
     - 861 core, 94 ring
     - pass

``make reset-x-tile`` and ``make reset-x-top`` run the check on the routed netlists, or on others given by
``RESET_X_TILE_NETLIST`` and ``RESET_X_TOP_NETLIST``. A run fails on an unknown or high sample, on a start state that
is not unknown, on a missing netlist, and on a simulation that does not finish with a pass (within 15 minutes). Each
run takes 4 to 15 seconds on four threads.

``make reset-x-tile-fault`` and ``make reset-x-top-fault`` run the same check on a copy of the netlist in which the flop
behind ``rs_out_valid`` (tile) or ``pkt_valid`` (top) takes its D from an undriven net, and pass only when the check
fails on that output. On the final netlists of tile-9 and top-17 ``rs_out_valid`` was unknown in all 213 checked cycles
and ``pkt_valid`` in all 861. With ``RESET_X_TILE_FAULT='--gate u_code_gate'`` and
``RESET_X_TILE_FAULT_OUTPUT=st_busy`` the coder's clock gate enable is left undriven instead. ``st_decision`` and
``st_busy`` then stay known through the reset but become unknown from the second cycle after the release.

Layout targets
==============

``make targets`` holds the final layouts of both levels to the targets that the sign-off command does not measure. These
are the SLVT share, the tile's starting utilization, the channels between tiles, the die aspect, the split of the IR-drop
budget between the levels and the memory counts. ``scripts/check_targets.py`` reads the final DEFs of the tile and the
top up to the end of their components, the tile's abstract for its size, the cell and memory LEFs for the areas, the
tile's floorplan log, and the reports of the whole sign-off runs of both levels. Each item prints one line with its
figure (``pass``, ``FAIL``, or ``info`` for a figure without a limit), and the run ends in ``TARGETS PASS`` or
``TARGETS FAIL``. A missing or unreadable input fails every item that needs it, so the check fails until the top has a
final layout and a whole sign-off run. The output is kept in ``build/targets/targets.txt``. ``TARGETS_TILE_DEF``,
``TARGETS_TOP_DEF``, ``TARGETS_FLOORPLAN_LOG``, ``TARGETS_TILE_REPORT`` and ``TARGETS_TOP_REPORT`` select other inputs.

Cells here are standard cells. Fillers, decaps and tap cells are not counted, nor are memories and tile instances.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - item
     - rule
   * - ``slvt/chip``
     - SLVT cells are at most 28% of the chip's cells, which are the top's own cells and the tile's cells once for every
       tile instance; the share of each level is printed too
   * - ``utilization/floorplan``
     - the cell area after the scan swap and the memory area over the tile's core, as the floorplan log gives them, is
       54% within one point
   * - ``utilization/final``
     - printed only: the cells and tap cells of the final tile and its memories over the core, without fillers and decaps
   * - ``channel/A/B``
     - for every two tiles side by side in a row and every two facing each other across the central channel, the gap
       is more than 0 and at most 12 um
   * - ``aspect``
     - the die is a rectangle, and its width over its height is 2.0 within 0.1
   * - ``ir/LEVEL``
     - the worst rail drop in the level's sign-off report is within the level's share in its limits file (1.0% in the
       tile, 2.0% at the top)
   * - ``ir/LEVEL/layout``
     - the sign-off run read the DEF under check, whose SHA-256 must be among the report's inputs
   * - ``ir/sum/RAIL``
     - the tile's and the top's drops on each rail add up to at most 3%
   * - ``macros/t1_tile``
     - exactly three ``fakeram_256x64`` and two ``fakeram7_64x28``
   * - ``macros/fergana_t1``
     - exactly ``N_TILES`` tile instances and no memory outside them
   * - ``macros/withdrawn``
     - no ``fakeram_256x128`` in either layout

The figures below are from ``make targets`` on the final layouts tile-9 and top-17 and the whole sign-off runs of
both, which ended in ``TARGETS PASS`` on all 19 items. A run takes about 3 s.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - item
     - figure
     - result
   * - SLVT share
     - tile 0.35% (106 of 30,439), top 3.39% (1,458 of 43,026), chip 0.93% (2,094 of 225,660)
     - pass
   * - floorplan utilization
     - 53.85% (4,417.7 um2 of cells and 2,282.3 um2 of memories in 129.438 x 96.120 um)
     - pass
   * - final utilization
     - 56.76% (4,779.7 um2 of cells and taps)
     - printed
   * - channels
     - 10.002 um in each row, 11.928 um across the central channel
     - pass
   * - aspect
     - 2.000 (456.320 x 228.150 um)
     - pass
   * - tile IR drop
     - 0.802% on VDD and 0.773% on VSS
     - pass
   * - top IR drop and sum
     - 1.103% on VDD and 1.086% on VSS at the top, 1.905% and 1.859% together
     - pass
   * - memories
     - three ``fakeram_256x64`` and two ``fakeram7_64x28`` in each of six tiles, none at the top, 30 over the chip
     - pass

``make targets-bad`` shows that the check fails on bad input. It writes altered copies under ``build/targets/bad``.
Every second LVT cell of the tile is renamed to its SLVT twin, the floorplan log's cell area is raised by 10%,
``g_tile[1]`` is moved 5 um east, the die is made 10% wider, and one ``fakeram_256x128`` is placed at the top. The
reports give 1.2% (VDD) and 1.1% (VSS) in the tile and 1.9% and 1.8% at the top. The same check on the real layouts
with passing reports gives the items that fail already. The target passes only when the altered run fails on exactly
these and eight more: ``slvt/chip`` (41.2%), ``utilization/floorplan`` (57.4%), the channel between ``g_tile[0]`` and
``g_tile[1]`` (15.00 um), ``aspect`` (2.20), ``ir/t1_tile``, ``ir/sum/VDD`` (3.1%), ``macros/fergana_t1`` and
``macros/withdrawn``. On tile-9 and top-17 it passed in this way, with no item failing on the real layouts. The narrowed
channel on the other side of the moved tile (5.00 um) and the VSS sum (2.9%) pass, as they must.

Segmentation-symbol ECO (release 1.4)
=====================================

The ECO levels run the patched benches (``eco/benches.patch``, listed line by line in the ECO note) from the patched
copy of the sources. Every run of release 1.3 stays in their design descriptions with the same plusargs. The tile adds
four runs on the case ``tile_segmark``: ``sequence`` (blocks back to back with different flags, cleanup passes that
hold only the symbols, a block cut alone and one cut behind its partner, bit-exact to the model), ``idle`` (every
descriptor reaches a tile whose coder has stopped, and the coder must take no entry while it waits), ``reset`` and
``wait``. The bench also checks that the symbols stand before a case block's CUP end entries exactly when its
descriptor's bit 31 is set. The top's ``config_change`` run streams the load ``top_segmark`` after its own checks: the
symbols go off at precinct 4, on at 7 and off at 9 by writes to ``STYLE`` with precincts of both sets in the cluster,
and the packets, status and ``ERROR`` are checked against the model. The ring node's unit bench learns ``STYLE`` and
the update that a write starts, and the distributor's unit bench checks descriptor bit 31 against the precinct's own
set (``make VARIANT=x8_1g_segmark eco-source``, then ``build/x8_1g_segmark/source/tb/unit/top/run.sh``).

Equality with release 1.3 while ``STYLE`` is never written is checked on the final netlists of both levels by
``make VARIANT=x8_1g_segmark feature-off-tile feature-off-top``. ``scripts/lockstep.py`` puts release 1.3's final
netlist and the ECO's side by side under release 1.3's own bench, which drives and checks release 1.3's copy as in its
own runs; a comparator asserts on every falling clock edge that every output of the ECO's copy equals release 1.3's,
scan outputs aside. Descriptor bit 31 is cleared on descriptor beats for both copies (and given back to the bench on the
chain's output), ring writes to 0x04 go to the unmapped 0x34, and the data of responses to ``ID`` and 0x04 is not
compared. The cells run on zero-delay models written from their Liberty functions (``scripts/cell_models.py``), since
Verilator cannot run the kit's flip-flop models. ``make feature-off-bad`` patches the tile from sources that code the
symbols whatever the flag says, and the check must fail on it; it fails at the first CUP end entry (``st_decision``
parts at 1,077 ns).
