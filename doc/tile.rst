=============================
Coder tile micro-architecture
=============================

The coder tile ``t1_tile`` takes its code-blocks off the load chain, codes them one at a time and keeps their coded
bytes and pass records until the allocator and the header builder have read them back over the request and response
chains. Its ports and the formats on them are given in the interface document. This document describes how the tile is
built: the units, the pipelines between them, the block table that keeps them in step, the pass-ordered readback of the
output ring and the clock gating.

Units
=====

.. list-table::
   :header-rows: 1

   * - module
     - function
     - clock
   * - ``t1_load``
     - load chain register, take-off of this tile's beats, bank write address, highest non-zero plane
     - core clock (chain register), load group
   * - ``t1_coef_buffer``
     - two ``t1_sram_256x64`` banks used ping-pong, their input registers, the bank select and the read data register
     - core clock, modeler and coder group (data register)
   * - ``t1_coder``
     - context modeler, decision FIFO, MQ coder and output packer
     - modeler and coder group
   * - ``t1_block_table``
     - six block entries in load order, credits, record allocation, start of coding, status pulses
     - core clock
   * - ``t1_output_ring``
     - one ``t1_sram_256x64`` used as a ring of 256 words, fill count, wait or cut, read port
     - core clock
   * - ``t1_estimator``, ``t1_hull_stack``
     - distortion of each pass, hull of each block, pass records
     - estimator group
   * - ``t1_record_pool``
     - two ``t1_sram_64x28`` as one store of 128 records, port order of its three users
     - core clock
   * - ``t1_readback``, ``t1_record_reader``
     - request and response chain registers, THRESH, FINAL, INFO and DATA
     - core clock

Every port of the tile meets a flop first or leaves from a flop. An input passes at most a gate or a 2:1 select on its
way, for example the select in front of the response chain register, which takes either the beat from the west or the
tile's own beat. The reset input and the ``tile_id`` strap are registered once more inside the tile, so that neither
reaches past its first flop.

Clocks, reset and gating
========================

The tile has only ``core_clk``. Three integrated clock gates (``t1_clock_gate``, the kit's ``ICGx1_ASAP7_75t_R`` with
``scan_en`` on its test enable) derive the group clocks below. Each enable includes the tile's registered reset, so
every gated flop sees the whole synchronous reset.

.. list-table::
   :header-rows: 1

   * - group
     - enable besides reset
   * - load
     - a beat for this tile is in the chain register, a block is being filled, or its planes are being reported
   * - modeler and coder
     - a start is pending, a block is being coded or the coder is busy, and for three cycles after that
   * - estimator
     - a pass event or block end is arriving or in the event pipeline, or the hull engine can make progress

The coder's pulse outputs (``done``, the pass event and the status pulses) clear on the edge after they are raised,
which is why its gate stays open a few cycles after the block ends. An assertion in ``t1_tile`` checks that the coder is
quiet whenever its gate is shut. The hull engine shuts its own gate while it waits for the next raw record of the block
being coded, and reopens it through the event pipeline's valid bits when that record arrives.

In the tile bench on the ``tile_sequence`` case (``tb/unit/tile/run.sh``) the load gate was open in 3.5% of the cycles,
the estimator gate in 3.6% and the coder gate in 96%.

Loading
=======

The load chain register passes every beat east one cycle later, whatever its tile number. A descriptor whose tile number
is this tile's opens the next table entry and the next bank (the banks alternate, and the bank number is the block's
load parity). Data beats are then written into that bank at address ``{stripe, column}`` as they arrive, one a cycle or
with any gaps, with beats of other tiles in between. The magnitudes of the four coefficients of every beat (bits 14:0 of
each 16-bit field, so a negative zero counts as zero) are ORed together. In the cycle after the last beat, P is one more
than the highest set bit of that OR, and the entry is marked loaded with its record count 3P - 2 (0 for P = 0).

Blocks of one tile arrive one after the other, a descriptor only after the previous block's last beat. An assertion
checks this.

Coefficient buffer
==================

The coder reads the bank of the block it is coding, and the load side writes the other bank. They swap only when a new
block starts, so the two never meet on one bank (an assertion checks this). Each bank has its own input registers for
chip enable, write enable and address, and the banks share one write data register. A read takes two edges.

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - n
     - ``rd_en`` and ``rd_addr`` are taken into the bank's input registers, and the bank number into the select pipeline
   * - n + 1
     - the macro reads; its output is valid about 218 ps (typical) later
   * - n + 2
     - the bank select and the data register take the word; ``rd_data`` is stable from here for the coder's next cycle

The data register and the select stand in the channel between the two banks, next to the modeler.

Block table
===========

The table holds six entries used as a queue in load order. An entry passes through these states, each in order and each
driven by one unit.

.. list-table::
   :header-rows: 1

   * - state
     - set by
     - meaning
   * - valid
     - descriptor
     - the entry holds a block, with its sizes, band, weight, block number, precinct slot and bank
   * - loaded
     - load unit
     - all data beats are in the bank; P and the record count are known
   * - started
     - table
     - the coder has taken the block; its first record and its first ring word are recorded
   * - coded
     - coder ``done``
     - the cut flag and the number of complete passes are recorded
   * - closed
     - estimator event pipeline
     - every raw pass record of the block is in the pool
   * - ready
     - hull engine
     - every record is final; ``st_done`` is pulsed, with ``st_cut`` if the block was cut, and the bank is free again
   * - records freed
     - the cycle after the entry is released
     - the record count is returned to the pool
   * - released
     - DATA answered to the end of the body, or INFO with a truncation point of 0
     - the entry may leave; when it is the oldest it leaves and frees its ring words

A block starts when it is the oldest entry not yet started, it is loaded, the coder is idle or finishing its previous
block in this very cycle, and its records fit: the records in use plus 3P - 2 must be at most 128. Records are allocated
at the pool's next free record and freed in the same order, so the records of every block are contiguous modulo 128. A
block with P = 0 never reaches the coder. It is marked coded with no pass and no cut in the cycle it would start, and
goes through the estimator as an empty block so that its ``st_done`` keeps its place in load order.

The table's pointers count modulo 6. A read at a pointer of 6 or 7, which never occurs, returns entry 4 or 5, so that
no read passes the end of the table. The readback looks up an entry number in the same way.

The coder's ``start`` comes from a flop and is high at the earliest in the cycle after the previous ``done``, when the
coder's ``busy`` has fallen, so a block change costs the coder one cycle at the interface.

Credits
-------

The distributor starts with two credits for each tile, and the table counts the credits it has given out that no
descriptor has used yet. It gives one more (``st_credit``) in any cycle in which

  credits given + banks holding a block that has not yet reported done < 2, and
  credits given + valid entries < 6.

So a credit always stands for a free bank and a free entry, and a descriptor never finds the tile full. The coder is
finished with a bank at its ``done``, but the allocator holds the block until ``st_done``, and the hull engine can delay
that by hundreds of cycles. A bank therefore stays busy until its block is ready, so the credit that frees it comes at
least one cycle after that block's ``st_done``, and the allocator never holds more of a tile's blocks than the credit
rule of the interface specification (Tile assignment) allows. Assertions check both sums, that every descriptor comes
with a credit, and that a bank is busy whenever a block reports done.

Output ring
===========

The ring is one macro of 256 words with a write pointer and a fill count. ``word_ready`` is the complement of the fill
count's top bit, which is set exactly when the ring holds 256 words, so it comes straight from a flop. A word offered
while the ring is full makes the coder wait when any block of an older precinct still holds words in the ring, and cuts
the block otherwise (``word_cut``). The older-precinct flag is a flop that ORs, over the started entries with words in
the ring, whether the entry's precinct slot differs from the slot of the block being coded. Blocks of one precinct are
consecutive in a tile's load order and at most eight precincts are in the cluster, so a different slot always means an
older precinct. The flag lags the start of a new block by one cycle, which is harmless because the coder cannot offer a
word that early.

Each entry records the ring position of its first word and counts its words. When an entry leaves the table its words
are subtracted from the fill count, in load order.

The ring has one port. The coder's write goes first, and a readback read in the same cycle waits.

Estimator
=========

The coder reports one event per complete pass. The estimator turns it into a raw record in four pipeline stages and
writes it into the pass's own record slot, ``first record + pass index``:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 1
     - the event is taken with the block's weight and first record
   * - 2
     - count = 8 x n_sig + n_ref
   * - 3
     - two partial products, weight bits 3:0 and 7:4 times the count
   * - 4
     - product = high x 16 + low; the distortion number ((e + 1) << 10 | m) with e = the product's leading-one position
       + 2 x plane; the raw record {0, pass length, distortion} is written

The pool is thus also the estimator's event queue. The hull engine can fall behind the coder by as many passes as the
pool holds records, and nothing is lost when a short block reports many passes in a few cycles. A flag for each pass of
the block being coded tells which raw records are in, so events may come in any order. The coder's ``done`` follows the
events down the pipeline as the block's end, and when it leaves the last stage the table marks the block closed.

The hull engine reads the raw records of the oldest unfinished block in pass order and applies the interface document's
arithmetic exactly. It keeps the hull points on a stack of 43 flop entries (distortion, cumulative length, pass index),
newest on top, and the top point's slope in a register. For each raw record it forms the new segment, and then, while
the stack is not empty and the segment's slope is at or above the top's, it pops the top, rewrites the top's record with
bit 27 clear, adds the top's distortion into the segment and takes the length back to the point below. The segment is
then pushed and its record written with bit 27 set. After a pop, the new top's slope is formed again from its distortion
and length while the merged segment's slope is formed. Every record is therefore final once the block's last raw record
has been taken, and the block is reported ready at once.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - read a raw record (request, macro, data register)
     - 3, more when the port is taken
   * - segment length and its logarithm, slope, compare
     - 3
   * - push and record write
     - 1, more when the port is taken
   * - each merge: record write and pop, alignment, addition and logarithm, slope, compare
     - 5

The distortion addition is split into an alignment cycle (compare the exponents and shift the smaller mantissa, dropping
bits) and an addition cycle (add, renormalize by one place on a carry). The slope is formed as distortion + 15360 -
L(r), clamped at 65535, with 65535 for a zero length and 0 for a zero distortion.

Record pool
-----------

Record r lives in macro r[0] at address r[6:1]. Each macro has one port, taken in this order: the event pipeline's raw
write (always taken, at most one a cycle), the hull engine's read or write, the readback's read. The readback only reads
records of ready blocks and the estimator only touches records of blocks that are not ready, so the order decides only
who waits.

Readback
========

Requests and responses each pass one register in the tile. Every request moves on west one cycle later. A THRESH or
FINAL request, or an INFO or DATA request with this tile's number, is also latched for the readback controller.

THRESH and FINAL
----------------

The controller scans, for each ready entry of the request's precinct slot, the records 0 to kept - 1 through a record
reader that issues one read a cycle and returns the records in order three cycles later. A record on the hull with a
slope at or above the threshold moves the truncation point to its pass + 1 and the block's length to its cumulative
length. The first hull record below the threshold ends the scan, since hull slopes fall along a block, and the reads
still in flight are dropped. FINAL writes each block's truncation point into its entry, or 0 for every block when bit 16
is set.

The response beat from the west is held in its own register from the cycle in which the request passes this tile, so the
beat may come back the very next cycle at the west end of a row. When the tile's sums are ready the beat is sent east
with the lengths added into bits 15:0, the truncation points into bits 24:16, and ``rs_last`` set. A tile with no block
of the slot adds zeros.

INFO
----

INFO sends the counts beat and then reads records 0 to n - 1, forming each pass length as the difference of consecutive
cumulative lengths, four to a beat. The records stay in the pool, because DATA finds the body from them. When n = 0
the counts beat is the only one and the entry is also released, because the block has no body to read.

DATA
----

The body of a block is the bytes of passes 0 to n - 1 in pass order, but the ring holds the block's words in the order
the coder completed them, with the significance, refinement and cleanup passes of a plane interleaved. The readback
therefore reads the block's words in ring order and sends a word when its pass tag is the pass being sent, with a byte
count of 7, or of the bytes left in the pass when fewer remain. Pass lengths come from the records, and the body's total
from the record of pass n - 1, so the beat that completes the body carries ``rs_last``.

Scanning the block once per pass would read every word up to 43 times. We keep the scan close to linear with two facts
of the coding order, both from the order of the modeler's entries in the interface document:

* a word of pass i is completed by an entry of pass i, and
* every entry of pass i + 4 or later comes after every entry of pass i.

While sending pass j the scanner notes the first position of each of the passes j + 1, j + 2 and j + 3 among the words
it has not looked at before, and it keeps the frontier, one past the furthest word it has looked at. Pass j + 1 then
starts at its noted first word, or at the frontier when none was seen. When the scanner moves on, it begins to note pass
j + 4, and by the second fact none of its words lies behind the frontier. For example, the three passes of a plane are
each scanned over the plane's window of words, so a plane costs about three reads a word, and no pass goes back to
earlier planes. In the tile bench run on ``tile_sequence`` with release 1.6's readback, the bodies of 631 ring words took 1,495
ring reads.

The ring reads are pipelined one a cycle, and reads still in flight when a pass ends are dropped; the next pass's reads
start in the next cycle. While a pass is sent the record reader, which the scan does not otherwise use, reads ahead the records of the next
two passes into a queue of two, with each record's pass length formed as it arrives. The read-ahead starts only in a
cycle without a ring word, so that no pass or request can end in it, from the record and count formed in the
cycle before. A pass then follows the one before it at once,
without a record read between them; only when its length is not yet in the queue, or is zero, is its record read as for
the first pass. A word ends its pass when at most seven bytes of the pass are left, and it ends the body when, besides,
the pass holds all that is left of the body, so both flags come from registers ahead of the word.

A DATA request asks for 1 to 8 beats. When that many are sent the scanner stops and keeps its place, and the next DATA
request for the same block goes on from there. An INFO or DATA request that finds the controller idle is looked up in the
cycle in which it passes, one cycle earlier than one that waits behind another. After the body's last beat the entry is
released, and a released entry is no longer found. A DATA request for a block whose truncation point is 0, whose body is
empty or has been sent, or which the tile no longer holds is answered with one beat of count 0 and ``rs_last``. The
header builder sends a second DATA request to the same tile while the first is answered (see the east edge's Body
reads), which the request register holds until the controller is idle again.

Meeting points inside the tile
==============================

.. list-table::
   :header-rows: 1

   * - resource
     - requests that meet
     - outcome
   * - coefficient bank
     - load write and coder read
     - never on one bank; they swap banks only when a block starts
   * - output ring port
     - coder word write and readback read
     - the write goes first and the read is issued again the next cycle
   * - record macro port
     - raw write, hull engine access and readback read
     - taken in that order; the raw write never waits
   * - record pool space
     - a start against frees
     - the count follows both one cycle late; a start is always followed by a cycle without start, and a late free only
       delays a start
   * - block table entry
     - updates from load, coder, estimator and readback
     - each sets its own state bit of one entry; an entry leaves only when it is the oldest and released

Size and timing
===============

When this was written, before the tile was placed, synthesis at the slow corner with the tile's constraints gave these
figures for the whole tile, coder included. With the default goal the synthesis builds ripple adders, and paths in the
coder's MQ coder and in the estimator's partial products miss the clock. With the speed goal every path closes. Slacks
are by ideal clocks, and the period is the synthesis estimate with wires, clock tree and port buffers.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - registers
     - area (um2, with macros)
     - worst slack
     - estimated period
   * - default goal
     - 26,957
     - 6,448
     - 6,150
     - -50 ps (coder), -35 ps (estimator)
     - 1,114 ps
   * - speed goal
     - 28,564
     - 6,448
     - 6,297
     - 7 ps
     - 952 ps

.. list-table:: Units synthesized alone (default goal)
   :header-rows: 1

   * - unit
     - cells
     - registers
   * - ``t1_estimator`` (43-entry stack: 1,419 registers)
     - 5,200
     - 1,919
   * - ``t1_readback``
     - 2,675
     - 585
   * - ``t1_block_table``
     - 2,357
     - 604
   * - ``t1_coef_buffer``
     - 618
     - 152
   * - ``t1_load``
     - 408
     - 104
   * - ``t1_output_ring``
     - 323
     - 91
   * - ``t1_record_pool``
     - 312
     - 72

The worst path of these units with the speed goal had 119 ps of slack, from the readback's held-beat flag to its
controller state. The routed tile is given in the run records. In the final run tile-9 it has +78.6 ps of worst slack
and 32,472 instances without fillers, and its worst path is in the MQ coder's byte stage.

Verification
============

The unit benches stand in ``tb/unit/tile``, and ``run.sh`` builds both with Verilator and runs them. The tile bench runs
on every tile case of ``tests/cases``. It loads the case's blocks through the load chain against credits, with optional
gaps (``+gaps=``), beats of other tiles (``+foreign=``), a loopback delay at the west end (``+loopback=``) and a delay
before each slot is read back (``+read_delay=``), which fills the table and makes the coder wait on a full ring. It
reads every precinct slot back once its blocks are done. It checks the load and request chain registers, every pass
event and its length, every ring word, every record, ``st_done`` and ``st_cut``, every THRESH answer, the INFO beats,
the body bytes of every DATA response, the passing of another tile's response beats, and that all credits and ring words
come back at the end. The estimator bench drives the estimator and the record pool alone with random events from
``estimator_vectors.py``, which takes the expected records from the reference model. Its events include ties, zero
lengths, zero weights, clamped slopes and events out of order, while readback reads compete for the pool.
