====================
Tile coding pipeline
====================

``t1_coder`` codes one code-block at a time from the coefficient bank that the tile gives it. It is a chain of four
units: the context modeler reads stripe columns and forms the decisions of all three passes of a plane in one sweep,
a decision FIFO of 16 entries decouples it from the MQ coder, the MQ coder codes one entry a cycle into three live
codeword segments (SPP, MRP and CUP), and the output packer puts the segments' bytes into ring words and reports
each finished pass. The decision and entry order is the one of "Decision order" in the interface specification,
and the model follows it entry for entry.

Only the ring can stop the pipeline. Everything else is built so that the coder takes an entry in every cycle in
which the FIFO holds one, and an assertion in the RTL (``coder_never_idles``) checks that.

Context modeler
===============

The modeler streams the stripe columns of the block in the order plane, stripe, column and keeps five of them in a
window. A window step forms the significance pass (SPP) of column k and, in the same step, the refinement (MRP) and
cleanup (CUP) passes of column k-2. Column k-1, the right neighbour of k-2, has had its SPP in the step before, so
the lag of one column that the decision order asks for costs no extra cycle.

.. list-table:: Window slots at the step that handles column k
   :header-rows: 1

   * - slot
     - column
     - role
   * - 0
     - k+1
     - right neighbour of the SPP column (significance before the plane)
   * - 1
     - k
     - SPP column
   * - 2
     - k-1
     - left neighbour of the SPP column, right neighbour of the MRP and CUP column
   * - 3
     - k-2
     - MRP and CUP column
   * - 4
     - k-3
     - left neighbour of the MRP and CUP column

A column is taken from the bank once per plane. As it arrives, its four magnitudes are reduced to four bits a row
at that column's plane p: significant before the plane (``magnitude >> (p+1) != 0``), the bit of the plane,
refined before (``magnitude >> (p+2) != 0``, which selects MRP context 16) and the sign. Rows below the block's
height are forced insignificant and produce no decision. The only state that cannot be derived from the magnitudes
is the SPP visited flag, which the window carries from slot 2 on.

Each pass sees its neighbours in the state that the standard's order of three separate passes gives it:

.. list-table:: Significance seen by each pass
   :header-rows: 1

   * - neighbour
     - SPP
     - MRP
     - CUP
   * - column to the left
     - after SPP
     - after SPP
     - after CUP
   * - column to the right
     - before the plane
     - after SPP
     - after SPP
   * - rows above in the column
     - after SPP
     - after SPP
     - after CUP
   * - rows below in the column
     - before the plane
     - after SPP
     - after SPP
   * - row 3 of the stripe above
     - after SPP
     - after SPP
     - after CUP
   * - the stripe below
     - insignificant
     - insignificant
     - insignificant

"After SPP" is ``significant before the plane or (visited and bit)``, "after CUP" is ``significant before the plane
or bit``. The rows above and the left column change within the SPP of a column, so SPP eligibility ripples down the
four rows. In the CUP nothing ripples, because a cleanup row ends up significant exactly when its bit is set.

The row of the stripe above is kept as sign, significance after SPP and significance after CUP for each of the 32
columns (96 flops). A column writes its row 3 there when it leaves slot 4. The column above slot 0 is W columns back
in the stream, so for blocks 2, 3 and 4 columns wide it is still in slot 2, 3 or 4 and is taken from there; for
width 1 it is slot 1 itself, whose SPP is formed in that step. In the first stripe of a plane the row above is zero.

The cleanup uses the run mode of ITU-T T.800, D.3.4, only in a full stripe of four rows, as the model does.

Chunk and drain
---------------

A step writes the decisions of both columns into a chunk of 26 slots, in emission order:

.. list-table:: Chunk slots
   :header-rows: 1

   * - slots
     - content
   * - 0 to 3
     - MRP of column k-2, rows 0 to 3
   * - 4, 5, 6
     - run decision (context 17), two uniform decisions (context 18)
   * - 7 to 14
     - CUP of column k-2: zero coding and sign of each row
   * - 15, 16
     - end of the MRP and CUP passes, after the last column of a plane
   * - 17 to 24
     - SPP of column k: zero coding and sign of each row
   * - 25
     - end of the SPP pass, after the last column of a plane

The drain takes the first two occupied slots a cycle into the FIFO, and the next step loads the chunk in the cycle
that empties it. A column gives at least one decision in every plane (a significant coefficient is refined, any
other is visited by SPP or CUP, and a run decision covers four), so over any run of steps the chunks hold at least
one entry per step less one. With two entries drained a cycle the modeler therefore stays ahead of the coder once it
has one entry of slack, and the FIFO does not run dry inside a block.

Reads are issued up to six columns ahead of the window (three in the bank's two-cycle read, the rest in a queue), so
one step a cycle is sustained across stripes and planes.

Decision FIFO
=============

.. list-table:: Entry (9 bits)
   :header-rows: 1

   * - bits
     - field
   * - 8
     - end of pass
   * - 7:6
     - pass kind: 0 SPP, 1 MRP, 2 CUP (the segment)
   * - 5:1
     - context, 0 to 18
   * - 0
     - decision

The FIFO takes two entries and gives one a cycle. The drain writes only while two places are free.

Segmentation symbols (release 1.4)
----------------------------------

In release 1.4 a block whose descriptor has bit 31 set gets the four segmentation symbols at the end of each cleanup pass.
They go in on the FIFO's read side. When the head is the CUP end-of-pass entry (``{1, 2, 0}``) of such a block, the pop is
held for four cycles while the MQ coder is given ``{0, 2, 18, d}`` with d = 1, 0, 1, 0 (the UNIFORM context of the CUP
segment), counted by a 3-bit register ``symbols``; the end entry then passes as usual and the count clears. The FIFO fills
meanwhile and the drain stops on its own ``room``, so nothing else in the pipeline changes. The symbols can't go in at the
drain, because ``room`` admits both entries of a cycle or neither, and the CUP end entry (slot 16) often arrives paired
with the last cleanup decision or the next plane's entries. ``st_decision`` and ``st_busy`` count the symbols, since they
follow the coder's pop and the entry it takes.

The flag comes from the block table, which keeps it with the entry (``segmark``, written at the descriptor on the
ungated core clock, since ``code_clk`` is off while the coder is idle) and copies it to ``start_segmark`` when the block
starts. The copy holds until the next block starts, which is after this block is done, so the flag is always that of the
block whose entries are at the head. With the flag clear the head passes unchanged and the count stays 0.

MQ coder
========

The coder keeps one codeword segment for each pass kind. Each pipeline stage owns the part of the coder state that
its own loop needs, per segment, so every loop closes within one stage:

.. list-table:: Coder stages
   :header-rows: 1

   * - stage
     - work
     - segment state
   * - entry
     - takes the FIFO head, counts sign and refinement decisions of the pass, finds the state table slot
     - pass counts
   * - lookup
     - reads the context state, looks up Qe, the normalized Qe and its shift, NMPS, NLPS and SWITCH
     - state table (33 contexts)
   * - interval
     - A - Qe, conditional exchange, renormalization shift, next context state
     - A
   * - low code
     - adds Qe to bits 15:0 of C and shifts them out
     - C bits 15:0
   * - bytes
     - shifts the carry and the bits into C bits 27:16, takes out up to three bytes with carry and bit stuffing
     - C bits 27:16, CT, B
   * - packer
     - see below
     - partly filled word, pass length

The state table holds only the contexts that a segment can use: 14 for SPP (zero coding and sign), 3 for MRP and
16 for CUP (zero coding, sign, run and uniform). A reset puts context 0 at index 4, the run context at 3 and the
uniform context at 46, all others at 0, with MPS 0.

Since ``A - Qe`` is at least 0x29FF, the renormalization of the difference is a shift by one or two, and the other
outcome of the exchange is the normalized Qe, which the table gives directly. The interval loop is thus a 16-bit
subtraction, a comparison of A with 2 Qe in parallel, and a four-way select.

Bypasses
--------

Repeated context
  The lookup for the next entry runs while the interval stage updates the current one. When both are the same
  context of the same segment, the lookup takes the state that the interval stage is producing: unchanged, NMPS or
  NLPS (with the MPS flipped by SWITCH). The table rows of NMPS and NLPS are looked up in parallel from the current
  entry's row, and the interval stage's outcome picks one at the end of the cycle.

Repeated segment
  Each stage keeps the state of the segment of the entry it is working on in its own registers (``a_now``,
  ``low_now`` and the ``*_now`` registers of the byte stage), loaded as the entry arrives. When the entry before was
  of the same segment they are loaded from that entry's result, otherwise from the segment's stored copy. The
  segment select is thus at the end of the previous cycle, not on the loop.

End of pass
  An end entry resets its segment's context states in the lookup stage, A in the interval stage, the low code bits
  in the low code stage, and C, CT and B in the byte stage, each in the cycle that it passes. The next pass of that
  segment can follow in the next cycle, which the decision order allows, because an SPP end can be followed at once
  by the SPP of the next plane. No stall is needed to reuse the segment registers of plane p for plane p-1.

Bytes and termination
---------------------

The byte stage keeps C bits 27:16 with CT and the open byte B. A decision shifts the carry and the n bits that
left the low code register into C, and when the shift passes CT it takes out a byte as ITU-T T.800, C.2.8 does:
after 0xFF the next byte takes seven bits and its top bit catches a later carry, and a carry that makes B 0xFF is
taken out of C first. A shift of up to 15 can take out three bytes (only when the first two are 0xFF and a carry);
only the first byte-out of a decision can see a carry. A byte leaves the stage when the next byte of its segment
opens, so it is final.

An end entry runs the predictable termination (ITU-T T.800, D.4.2, as the model codes it) on the whole C: one or two
byte-outs and then the open byte unless it is 0xFF, so a trailing 0xFF is never produced. A pass without decisions
has length zero.

Output packer
=============

The packer gathers each segment's bytes into seven-byte words, with the pass number and the block's load parity in
bits 63:56. A word enters a queue of eight when its seventh byte arrives, and a pass's last, partly filled word at
its end entry, so words reach the ring in the order of the entries that complete them. An end entry puts a pass
event behind its words; a pass without bytes puts only the event.

A pass event leaves as ``pass_valid`` in the cycle after the last word before it is taken by the ring, or in the
cycle after it reaches the head of the queue. The events keep pass order. The one place where the entry order differs
is a plane that has a single stripe column (width 1 and height up to 4): its SPP ends before the MRP and CUP of the
plane above. The packer then holds the SPP event back and queues it behind the CUP event.

The queue takes up to three items in one cycle (a full word, a last word and a held event), so the coder stops while
fewer than three places are free. That happens only while the ring holds ``word_ready`` low.

Block control
=============

``start`` latches the block and starts the reads in the next cycle. The first entry reaches the coder 11 cycles after
``start``. ``done`` follows the last pass event by one cycle; a block without planes is done two cycles after
``start``. ``busy`` is high from the cycle after ``start`` to the cycle of ``done``, so the next ``start`` can come in
the cycle after ``done``.

When the ring answers a word with ``word_cut``, ``word_valid`` falls in the next cycle, every stage is cleared in that
cycle, and ``done`` comes one cycle later with ``done_cut`` and the number of pass events given. Clearing leaves all
segments initialized for the next block. A cut block counts as kept exactly the passes whose events were given,
which are the passes complete in pass order at the cut.

Throughput
==========

Between blocks the coder idles for about 21 cycles: 11 of start-up and the way of the last end entry through the
coder, the packer and the ring to ``done``. End entries take a coder cycle but are no decisions, 3P - 2 of them per
block. The unit testbench (``tb/unit/coder/run.sh``, blocks started back to back) gives these rates.

.. list-table::
   :header-rows: 1

   * - vector set
     - blocks
     - decisions a cycle
   * - ``workload`` (32x32 with the statistics of HL, LH and HH subbands, about 7 decisions a coefficient)
     - 60
     - 0.995
   * - ``random`` (a mix of small and edge blocks, some cut)
     - 200
     - 0.95
   * - ``directed`` (corner cases)
     - 20
     - 0.98

Each rate holds within 0.002 when the ring takes words only 55% of the time.
