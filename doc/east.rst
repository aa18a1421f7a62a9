==========================================
Rate allocator and header builder
==========================================

The east strip of the top holds three units that turn coded blocks into packets. The rate allocator
(``ft_allocator``) follows the distributor's precinct queue and the tiles' done pulses, and searches each
precinct's slope threshold once all its blocks are coded. The header builder (``ft_header_builder``) then reads
the pass lengths and bodies of the precinct's blocks, codes the packet header and sends the packet on
``pkt_data``. Both reach the tiles through the chain master (``ft_chain_master``), which owns the east ends of
the two request chains and the two response chains. Precincts are allocated and emitted in queue order, and the
allocator may run one or more precincts ahead of the header builder.

All three run on ``core_clk``. Each takes its synchronous logic reset from its own copy of the core reset
synchronizer's third stage, placed beside it in the strip, and leaves reset in the same cycle as the rest of the core.
Only ``pkt_valid`` is also cleared by the handshake reset.

Connections
===========

The top connects the three units as below. The remaining ports are those of the top's internal interfaces
(precinct queue, ``st_done``, configuration sets, ``emitted_valid``, ``emitted_set``, ``error_mb``, the row
ends and ``pkt_*``). ``N_TILES`` is passed to the allocator and the header builder.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``search_req``, ``search_rq[35:0]``
     - allocator
     - chain master
     - THRESH or FINAL for both rows, held until granted
   * - ``search_grant``
     - chain master
     - allocator
     - the request goes out on both rows
   * - ``search_rs_valid[1:0]``, ``search_rs_sum[1:0][24:0]``
     - chain master
     - allocator
     - one answer per row: sum of truncation points (24:16) and of lengths (15:0)
   * - ``read_req``, ``read_row``, ``read_rq[35:0]``
     - header builder
     - chain master
     - INFO or DATA for one row, held until granted
   * - ``read_grant``
     - chain master
     - header builder
     - the request goes out on ``read_row``
   * - ``read_rs_valid``, ``read_rs_last``, ``read_rs_done``, ``read_rs_data[63:0]``
     - chain master
     - header builder
     - answer beats; ``read_rs_done`` marks the last beat of the response
   * - ``build_valid``, ``build_slot``, ``build_level``, ``build_set``, ``build_blocks``, ``build_tile``
     - allocator
     - header builder
     - oldest allocated precinct not yet taken
   * - ``build_taken``
     - header builder
     - allocator
     - the header builder has latched that precinct
   * - ``emitted_valid``
     - header builder
     - allocator, configuration, status, distributor
     - pulse after the handshake of a packet's last word; ``emitted_set`` gives its set

Done tracking
=============

Each accepted queue entry is registered and then written into an eight-entry precinct table at its slot, which
is the precinct number modulo 8 and must follow the allocator's own count. In the same cycle every existing
block k is appended to the done FIFO of its tile as the pair (slot, k). A tile can take two blocks of one
precinct (k and k + 3 with fewer than six tiles), so each FIFO accepts two entries a cycle. The ``st_done``
pulses are registered once at the allocator's input, and a pulse of tile t pops the head of t's FIFO and sets
that block's bit in the precinct's coded mask. The distributor queues a precinct before its tiles hold credits, but it
chooses a tile without credits only while that keeps within four the tile's blocks that are queued here and have not
reported done, so the FIFOs are four deep. ``st_cut`` is not needed here, because the header builder reads the cut
flag with INFO.

``prec_ready`` comes from a flop and falls only when eight precincts are held. The distributor commits a precinct
only into its empty queue register, so ``prec_ready`` only clears that register and never reaches the commit. A table
entry is released by the emitted pulse of its packet, so the table and the distributor's count of precincts in flight
agree.

Threshold search
================

The oldest unallocated precinct is searched when its coded mask equals its block mask. We take the budget of
the precinct's level from its configuration set and form the limit ``budget - 4 - 8 B`` once, so that each step
compares ``body + 2 N`` against it. The search follows the specification: THRESH 0 first, then 16 bisection
steps on x from bit 15 down, and finally FINAL with x + 1, or with the no-pass bit when x is 65535.

Every step goes out on both rows in the same cycle. A row without a block of the precinct still answers,
because the west end loops THRESH and FINAL back as a zero answer. The two answers may arrive in different
cycles and are held until both are in. One step takes the row's round trip R (from the request leaving the east
end to the answer arriving there) plus five cycles: request register, response register, the wait state, the sum
of the two rows and the comparison. The search therefore takes at most 18 (R + 5) cycles, and it overlaps the
previous precinct's packet. When both FINAL answers are in, the precinct is offered to the header builder.

Chain master
============

A row takes its next request only after the last beat of its previous response. The master keeps a busy flag
per row and knows the last beat from the request it sent: the single answer beat of THRESH and FINAL, the beat
with ``rs_last`` for INFO, and for DATA the beat with ``rs_last`` or the beat that completes the requested count.
A DATA response ends early only at the end of the block's body, so ``rs_last`` on DATA means the body is done.
One exception: while a DATA response is answered, a second DATA request to the same row is taken and queued with
its count, and when the first response ends the row stays busy with the second (see Body reads).

The allocator is granted when both rows are idle, the header builder when its row is idle, the allocator does
not ask and no other read is outstanding, or, for a second DATA request, when the outstanding one is a DATA request
to the same row and none is queued. Because the allocator asks only once per step, the header builder gets
a request in during every step, and neither side can hold the other off. Requests leave from registers and
responses are registered on arrival.

Header builder
==============

The header builder takes one allocated precinct at a time. It latches the slot, set, blocks and tiles and the
three M_b fields of the precinct's level from its set. INFO requests go out for the existing blocks in the order
k = 0 to 5, and the header coder works on each slot as soon as the INFO answers of its blocks are in. After the
header is flushed, DATA requests read the body of each included block in the same order. The next precinct is
taken as soon as the last body beat has entered the byte funnel.

Pass lengths
------------

The first INFO beat gives P and the truncation point n of the block. When P exceeds the slot's M_b the header
builder pulses ``error_mb`` once for that block and codes zero missing bit-planes for it. The following
ceil(n/4) beats carry the pass lengths, which enter a 22-entry length queue as four 11-bit fields each. The
queue holds the lengths of both blocks of one slot, because block 2s is coded only once P and n of block 2s + 1
are known. An INFO request goes out only when 11 entries are free. While the beats arrive we OR the valid lengths
together, so the Lblock increment (the position of the highest one, less 2, if above bit 2) is ready with the
last beat.

Header coding
-------------

The header coder sends one field of up to 16 bits a cycle to the bit packer, following ITU-T T.800, Annex B.10.
A band of a precinct holds one block, or two blocks side by side, so its tag trees are one leaf, or two leaves
under a root whose value is the smaller of theirs. The zero bit-plane value of every block of the slot, included
or not, is M_b - P. For a band with two blocks a and b, with zero bit-plane values z_a and z_b and root value
r = min(z_a, z_b), the fields are these.

.. list-table::
   :header-rows: 1

   * - step
     - bits
   * - inclusion of a
     - 1, then 1 if a is included or 0 if it is not (a single 0 when neither block is included)
   * - zero bit-planes of a (a included)
     - r zeros and a 1, then z_a - r zeros and a 1
   * - inclusion of b (some block included)
     - 1 if b is included, 0 otherwise
   * - zero bit-planes of b (b included)
     - r zeros and a 1 unless a was included, then z_b - r zeros and a 1

A band with one block codes its inclusion as a single bit and z zeros and a 1. Runs of zeros go out 16 at a time.
Each included block then gets its pass count (Table B.4), the Lblock increment as that many ones and a zero, and
one length per pass in Lblock bits.

For example, a slot whose block a is included with P = 9 and two passes of 5 and 12 bytes, and whose block b
(P = 12) is not, with M_b = 13, gives z_a = 4, z_b = 1 and r = 1. The header of that precinct is
``1 | 1 1 | 01 0001 | 10 | 10 | 0101 1100 | 0``, padded to the bytes 0xE8 0xD2 0xE0.

The first header bit is held back until a block is found included, together with the single zero of every
empty band before it. A precinct without an included block thus codes one zero bit, and the flush turns it into
the empty packet 0x00.

Bit packer
----------

Fields enter at the low end of a 32-bit queue, which takes a field while it holds 16 bits or fewer. A byte
leaves from the top of the filled part each cycle, through one right shifter whose amount is the fill. After a
0xFF byte the next byte takes seven bits below a stuffed zero. The flush field pads the last byte with zeros and,
when the header would end on 0xFF, adds a 0x00 byte. The packer reports the flush as done only once its output
register is empty, so that no header byte can be overtaken by a body beat.

Byte funnel and packet queue
----------------------------

The funnel takes one header byte or one body beat (0 to 7 bytes) a cycle through an input register and keeps up
to eight bytes. It sends a word when a ninth byte arrives or the packet ends, so the last word of a packet is
known to be last when it is sent. An ending input that overflows the eight bytes sends a full word at once and
the rest in the next cycle, and the input waits for that cycle. Bytes past the end of a packet are zero, and
``pkt_bytes`` is 0 on every word but the last, where 0 stands for 8.

Words enter the 15-word packet queue through a register. The head of the queue is prefetched into a register,
and the ``pkt_`` output register loads from it when it is empty or its word is taken. ``pkt_ready`` arrives
500 ps into the cycle, and it only selects between hold and load in these two registers and the read pointer.
The queue's level comes from its pointers, and the space flag the funnel sees is registered and may lag one
word behind the level.

Body reads
----------

The response chains cannot be held back, so a DATA request asks only for beats the packet queue is sure to
hold. With f free words at the grant, the words still to come are at most one from the beat in the funnel's
input register, one from the bytes the funnel keeps, one for the lag of the space flag, and one per requested
beat (7 bytes or fewer each). A request therefore asks for min(8, f - 3) beats and goes out only when f is 4 or
more. An assertion checks that no body beat ever finds the funnel unable to take it.

One DATA request moves at most 56 bytes and takes the row's round trip R plus the beats and about three cycles. So
that the tile need not wait out R between requests, a second DATA request for the same block is sent ahead once the
first beat of the first has arrived, which shows that the tile has taken the first request. It asks for
min(8, f - 3 - b) beats, where b is the first request's beats still to come, and goes out only when that is 2 or more;
the chain master passes it to the same row while the first is answered, and the tile holds it until it has sent the
first's beats. At most two DATA requests are out at once. A request sent ahead may find the body already sent, when
the first request's beats end it: the tile then answers with one empty last beat, which the header builder drops,
and only then moves on to the next block, so that the next tile's beats never meet the last of these. On the
long-tailed workload at its 4,000-byte budget these requests, with the tile's read-ahead (see the tile's DATA), cut the
time that a precinct's bodies take to read back, and with it the time that the tiles wait for ring space, as the run
record of release 1.7 gives.

Events
------

Each word carries its precinct's configuration set. ``emitted_valid`` is a registered pulse one cycle after the
handshake of a word with ``pkt_last``, with that word's set on ``emitted_set``. It releases the allocator's table
entry and the configuration set, counts ``PRECINCTS`` and tells the distributor that a precinct has left.
``error_mb`` is a registered pulse for each block with more planes than its M_b.

Sizes and timing
================

When this was written, synthesis of each unit on its own at the slow corner (LVT and RVT cells, 1.111 ns, ideal
clocks, ports given 200 ps and the ``pkt_`` ports 500 ps) gave these figures. They are estimates before placement. The
placed top is given in the run records.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - worst slack
     - longest path
   * - ``ft_allocator``
     - 3,765
     - 723
     - +94 ps
     - limit to the next threshold
   * - ``ft_chain_master``
     - 618
     - 221
     - +235 ps
     - row register to the builder's response
   * - ``ft_header_builder``
     - 9,672
     - 2,396
     - +27 ps
     - funnel fill through the byte placement to the queue's input register

Most of the header builder's flops are in the packet queue and its three registers (about 980) and in the
length queue (968). The synthesis tool trades spare time for area, so the small slacks are its choice, and its
estimate for a build for speed leaves 324 ps in the header builder.

Verification
============

The unit testbench in ``tb/unit/east/`` instantiates the three units connected as above. It feeds the precinct
queue against tile credits (two uncoded blocks and six held blocks per tile), pulses ``st_done`` in each tile's
dispatch order, answers both request chains as two tile rows would, with random delays and gaps, and compares
every packet word, every emitted event and the count of ``error_mb`` pulses with the expected values.
``pkt_ready`` is held high, random, or random with stalls of up to 4,300 cycles. The random cases come from
``tb/unit/east/east_cases.py``, which draws precincts with random slots, tiles, records, lengths and bodies and
takes the threshold, truncation points and header bytes from the reference model. The same script also turns
the model's cluster cases (workload, configuration change, three tiles, edges, review and cut) into tile
answers, so that real coded blocks and estimator hulls pass through the units. ``tb/unit/east/run.sh`` lints the
units, builds the testbench for 8, 7 and 6 tiles and runs all cases. A core reset in mid-traffic is left to the
cluster testbench.
