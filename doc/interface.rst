=====================
Fergana-T1 interfaces
=====================

This document specifies what is seen at the ports of the cluster top ``fergana_t1`` and of the coder tile ``t1_tile``,
the beat formats on every link, the register ring and its registers, and the outcome wherever two requests meet on one
resource. It is complete enough to write a testbench or a reference model from. Sizes are in bits, times in core cycles
unless a unit is given.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - logic
   * - ``core_clk``
     - 1.111 ns in ``func``, 10 ns in ``shift``
     - everything but the ring node
   * - ``ring_clk``
     - 10 ns in both modes
     - ring node and configuration registers

The clocks are asynchronous to each other. Each has an active-low reset pin (``core_rst_n``, ``ring_rst_n``) that may be
asserted and released at any time. The pin is sampled by a two-flop synchronizer in its own domain, whose output clears
the domain's handshake flops. A logic stage behind the synchronizer holds the domain's logic in reset. It takes the AND
of the synchronized pin and of its own copy of it from one cycle earlier, so the logic enters reset two to three cycles
after the pin falls and leaves it three to four cycles after the pin rises. The logic therefore stays in reset for at
least two cycles however short the pulse, and a pulse that only one clock edge samples is a full reset. All flops behind
the synchronizer are reset synchronously.

Handshake outputs (``coef_ready``, ``pkt_valid``, ``ring_in_ready``, ``ring_out_valid``) come straight from flops and
never change between clock edges. A handshake output is already low in the cycle in which the logic behind it enters
reset, and it rises no earlier than the cycle after the logic leaves reset. No port accepts a transfer while the logic
behind it is in reset. At power-up the flops hold arbitrary values until the reset has acted, so the outputs of a domain
are undefined until the third edge of its clock after its pin is first low, and a neighbour ignores them up to that
edge.

Core reset alone
  Every core-domain unit and every tile returns to its reset state. Blocks, records, words and packets in flight are lost.
  At release the core asks the ring node for a full configuration reload, and ``coef_ready`` stays low until that reload
  has been taken. The distributor then drops data beats until the next descriptor beat and counts them in ``DROPPED``.
  The first packet after the release is that of the first precinct whose descriptor was accepted after the release, and it
  starts with ``pkt_first``. A packet cut short by the reset never receives its ``pkt_last``; the packetizer downstream
  discards an unfinished packet when it sees ``pkt_first`` (see Packets).

  The core answers status reads while it is in reset, so the ring never waits on a core in reset. A read of a status
  register during a core reset returns the counter's reset value 0, and a read that the core answered before the reset
  returns the word it was answered with. An error event from before the reset can be lost. After the release the core
  raises no error event until both error acknowledges have been low for 63 core cycles in a row, and an event in that
  time is kept and sent afterwards. This covers a ring clock up to 20 times slower than the core clock.

Ring reset alone
  The configuration registers return to their reset values, status counters in the ring domain are cleared, and a
  message in the node is lost. At release the node sends its whole configuration to the core as one update, so the
  registers are always the copy in effect for new precincts. Core traffic goes on; precincts already tagged keep their set.

  The core's acknowledge of a request from before the reset can still arrive after the release. The node therefore
  starts neither this update nor a status read until both acknowledges that it watches (configuration update and
  status read) have been low for seven ring cycles in a row. A stale acknowledge thus never ends a new request, and
  ``EPOCH`` counts the reset update only once the core has taken it. The rule holds for a core clock no slower than the
  ring clock.

Ports of the top
================

``fergana_t1`` has the parameters ``N_TILES`` (6 to 8, default 6) and ``NODE_ID`` (the ring node number, default 1).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``core_clk``
     - in
     - 1
     - south
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - south
     - core reset, active low
   * - ``coef_valid``
     - in
     - 1
     - west
     - beat offered
   * - ``coef_ready``
     - out
     - 1
     - west
     - beat taken when valid and ready are both high
   * - ``coef_desc``
     - in
     - 1
     - west
     - the beat is a precinct descriptor
   * - ``coef_band``
     - in
     - 2
     - west
     - subband of a data beat: 0 LL, 1 HL, 2 LH, 3 HH
   * - ``coef_last``
     - in
     - 1
     - west
     - last data beat of the precinct
   * - ``coef_data``
     - in
     - 64
     - west
     - descriptor or four coefficients
   * - ``pkt_valid``
     - out
     - 1
     - east
     - word offered
   * - ``pkt_ready``
     - in
     - 1
     - east
     - word taken when valid and ready are both high
   * - ``pkt_data``
     - out
     - 64
     - east
     - packet bytes, first byte in bits 63:56
   * - ``pkt_first``
     - out
     - 1
     - east
     - first word of a packet
   * - ``pkt_last``
     - out
     - 1
     - east
     - last word of a packet
   * - ``pkt_bytes``
     - out
     - 3
     - east
     - valid bytes in a word with ``pkt_last`` (0 stands for 8); 0 on other words
   * - ``ring_clk``
     - in
     - 1
     - south
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - south
     - ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - south
     - message offered by the upstream node
   * - ``ring_in_ready``
     - out
     - 1
     - south
     - message taken when valid and ready are both high
   * - ``ring_in_data``
     - in
     - 48
     - south
     - message
   * - ``ring_out_valid``
     - out
     - 1
     - south
     - message offered to the downstream node
   * - ``ring_out_ready``
     - in
     - 1
     - south
     - message taken when valid and ready are both high
   * - ``ring_out_data``
     - out
     - 48
     - south
     - message
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable
   * - ``scan_in``
     - in
     - 2 x ``N_TILES`` + 2
     - south
     - chain inputs: tile t on bits 2t+1:2t, core top chain on bit 2N, ring chain on bit 2N+1
   * - ``scan_out``
     - out
     - 2 x ``N_TILES`` + 2
     - south
     - chain outputs, numbered as ``scan_in``

A sender on a valid/ready link holds valid and data until the beat is taken. In the RTL, ``scan_out`` is tied low and the
chains are stitched in the layout.

Coefficient input
=================

The wavelet engine sends each precinct as one descriptor beat followed by its data beats. The descriptor gives the sizes
of up to three subband regions, called slots. A level-0 precinct has one slot (LL). A precinct at level 1 or above has
three slots, HL, LH and HH in that order. A slot of width 0 is absent.

.. list-table:: Descriptor beat (``coef_desc`` high)
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - sequence number (recorded only)
   * - 18:16
     - resolution level, 0 to 7
   * - 25:19
     - slot 0 width, 0 to 64
   * - 31:26
     - slot 0 height, 1 to 32
   * - 38:32
     - slot 1 width
   * - 44:39
     - slot 1 height
   * - 51:45
     - slot 2 width
   * - 57:52
     - slot 2 height
   * - 63:58
     - zero

Data beats follow slot by slot. Inside a slot they go stripe by stripe (four rows, top first) and, inside a stripe, column by
column from the left, over the full slot width. A data beat is one stripe column: four 16-bit sign-magnitude coefficients
(bit 15 the sign, bits 14:0 the magnitude), row 0 of the stripe in bits 15:0 and row 3 in bits 63:48. Rows beyond the slot
height in the last stripe must be zero. A slot of width W and height H has ceil(H/4) x W beats. ``coef_band`` gives the
slot's band on each data beat and ``coef_last`` marks the precinct's final data beat. A negative zero (0x8000) is coded as
zero, so a block has at most 15 magnitude bit-planes.

The distributor counts beats from the descriptor. A descriptor that arrives while data beats are still expected, or a
``coef_last`` or ``coef_band`` that disagrees with the count, sets ``ERROR`` bit 1; the output for that precinct is then
undefined.

Code-blocks
-----------

The distributor cuts each slot into at most two code-blocks: columns 0 to 31 form the left block and columns 32 and up the
right block. The blocks of a precinct are numbered k = 2 x slot + half (0 to 5); a slot of width 32 or less has only its
left block. Block widths are min(W, 32) and W - 32, and the block height is the slot height.

Tile assignment
---------------

At each descriptor the distributor assigns every block of the precinct to a tile, using the configuration set in effect
for that precinct. With six or more tiles enabled, each block goes to a different tile. With three to five tiles enabled,
blocks k and k + 3 always go to the same tile and every other pair goes to different tiles. Because the pairing depends
only on the block numbers, the packets do not depend on which tile was chosen.

The blocks are taken in block order, block k + 3 together with block k when they are paired. Each takes, among the
enabled tiles not yet chosen for the precinct, the one with the least outstanding work. On equal work it takes the first
in increasing tile number after the tile chosen just before, which for the first block of a precinct is the last tile
chosen for the previous precinct, and tile ``N_TILES`` - 1 after a core reset. The precinct is queued for the packet side
as soon as all its blocks have tiles, whether or not those tiles hold credits yet, once the previous precinct has left the
queue register and fewer than eight precincts are in the cluster.

Credits are taken block by block. A tile takes a block only when the distributor holds a credit for it, so the block
descriptors of a slot, and with them the slot's data beats, wait until each of the slot's tiles holds one. A tile that
lacks the credits for the blocks it is to take can be chosen only while the blocks sent to it and not yet credited back,
its recent credit pulses and the blocks it is to take add up to four at most. The recent pulses are counted up to four
and the count returns to zero at the third tick, after the tile's last pulse, of a 1,024-cycle timer started at the
release of the core reset. A tile returns the credit of a bank only after the block that held it has reported done, so
this keeps within four the blocks of one tile that the allocator holds and that have not reported done.

The outstanding work of a tile is a count in units of about four coder cycles:

.. list-table::
   :header-rows: 1

   * - event
     - count
   * - the last beat of the slot of a block sent to the tile has been on the load chain for three cycles
     - rises by the sum over the block's beats of 1 + p, where p is the number of magnitude planes of the beat (of the
       OR of its four magnitudes), and by nothing when the block's P is 0 or the block has already been credited back
   * - every fourth core cycle, counted from the release of the core reset
     - falls by one, down to zero, except in a cycle in which it rises
   * - the distributor holds both credits of the tile, counting a pulse that arrives in that cycle
     - is zero
   * - a rise beyond 8,191
     - stays at 8,191

A tile codes about one decision a cycle. A beat of p planes takes about one decision a coefficient in each of them, and
the one unit more stands for its signs, so the count follows the time until the tile's coder runs out of blocks. The
count leaves out the cleanup decisions of a beat in the block's planes above its own, so it runs somewhat low. For
example, with six tiles and precincts whose HL blocks take four times as long as their HH blocks, the HL blocks of a
precinct go to the tiles that will be free first and its HH blocks to tiles that are busy longer, so the blocks of a
precinct finish close together and its words leave the output rings early.

Packets
=======

The cluster emits one packet per precinct, in descriptor order. A packet is a packet header followed by a body, as
ITU-T T.800, Annex B.10, describes for a single quality layer, one component and no SOP or EPH markers.

- The first header bit is 1 unless no block of the precinct contributes a pass; an empty packet is the single byte 0x00.
- For each slot in order, the code-blocks in raster order (left, then right) are coded with the band's inclusion tag tree
  (value 0 for an included block, 1 otherwise) and zero bit-plane tag tree (value M_b - P, where P is the block's number of
  magnitude bit-planes and M_b comes from the configuration set of the precinct), the number of passes (Table B.4), the
  Lblock increment (starting from 3 for every block of every packet) and one length per pass in Lblock bits, because every
  pass is a codeword segment of its own.
- Bit stuffing follows every 0xFF byte, the header is padded with zeros to a byte boundary, and a header whose last byte
  would be 0xFF gets one more byte 0x00.
- The body holds, for each included block in the same order, the bytes of its passes 0 to n - 1 in pass order.

A block with more magnitude planes than its M_b (P > M_b) is a configuration error: it sets ``ERROR`` bit 2 and is coded
with zero missing bit-planes, so the packet is not decodable.

Words on ``pkt_data`` carry eight bytes, most significant first; the bytes after the valid ones in a last word are zero. ``pkt_first`` marks a packet's first word and
``pkt_last`` its last; a one-word packet has both.

Code-block coding
=================

Every code-block is coded with the code-block style RESET, RESTART, CAUSAL and ERTERM (ITU-T T.800, Annex D), without
bypass, so every pass is an independent MQ codeword segment with its contexts reset at its start, terminated by the
predictable termination of ITU-T T.800, Annex D.4.2, with a trailing 0xFF removed. Release 1.4 adds segmentation symbols
(SEGMARK) to the blocks whose descriptor has bit 31 set (see Segmentation symbols below); earlier releases code none.

A block with P magnitude bit-planes has 3P - 2 passes: the cleanup pass of plane P - 1, then the significance propagation
(SPP), magnitude refinement (MRP) and cleanup (CUP) passes of each lower plane. An all-zero block (P = 0) has no pass. A
pass with no decision has length zero; it is still counted, terminated and recorded. A cleanup pass of a block with
SEGMARK always holds the four symbols, so it is never of length zero.

Decision order
--------------

One sweep of the stripes produces all three passes of a plane. The sweep visits stripe columns in the order plane (from
P - 1 down), stripe, column. At each visit the modeler emits, in this order:

1. the SPP decisions of the visited column (rows 0 to 3),
2. an end-of-pass entry for SPP, if this is the last column of its plane and the plane has an SPP pass,
3. the MRP decisions of the previously visited column,
4. the CUP decisions of the previously visited column,
5. end-of-pass entries for MRP (if the plane has one) and CUP, if the previously visited column was the last of its plane.

After the last visit, a final step emits MRP and CUP of the last column and the last end-of-pass entries. Each pass's own
decisions are thus in the standard's order, and each segment sees significance exactly as in three separate passes.
The MQ coder takes the entries in this order, one a cycle, and words enter the output ring in the order of the entries that
complete them. A byte counts as produced when the coder starts the next byte of its segment, or at the segment's
termination; a trailing 0xFF that termination removes is never produced. The reference model follows the same order, so
the cut point below is exact.

Segmentation symbols
--------------------

In release 1.4 a block whose descriptor has bit 31 (``SEGMARK``) set codes the four decisions 1, 0, 1, 0 in the UNIFORM
context (ITU-T T.800, Annex D.5) at the end of every cleanup pass, the first plane's cleanup pass included. In the decision
order they stand after the plane's MRP end-of-pass entry (item 5 above) and just before its CUP end-of-pass entry, and the
MQ coder takes them one a cycle like any other decision. They count in ``DECISIONS[t]`` and ``BUSY[t]``, and their bytes
are part of the cleanup pass's length, so they move the lengths and slopes of the block but not its distortions. For
example, a cleanup pass that holds no decision of its own becomes the four symbols and is terminated with its bytes, where
a block without the flag records it with length zero. A decoder that reads back anything but 1, 0, 1, 0 at the end of a
cleanup pass knows that the pass, and every later pass of the block, is damaged.

Pass estimator and records
--------------------------

For pass k, coded at plane p, let n_sig be the number of coefficients that become significant in it and n_ref the number of
its refinement decisions. With the block's band weight w (8 bits), the distortion reduction is
D_k = w x (8 n_sig + n_ref) x 4^p. The estimator holds distortions as 16-bit numbers: 0 stands for zero, and otherwise
d = ((e + 1) << 10) | m, where e is the position of the leading one and m the ten bits below it (zero-filled), so that d
stands for (1024 + m) x 2^(e - 10). Two such numbers are added by shifting the mantissa (1024 + m) of the smaller exponent
right by the difference (dropping bits), adding, and renormalizing by one place with truncation if the sum reaches 2048.

The slope of a segment with distortion d and length r bytes is 65535 when r = 0, 0 when d = 0 and r > 0, and otherwise
min(65535, (d - 1024) - L(r) + 16384), where L(r) = (e << 10) | m for the leading-one position e and the ten bits m
below it (zero-filled).

The estimator keeps the records of a block on the convex hull. When pass k ends it forms the segment (D_k, r_k) from the
previous hull point; while a hull point remains and the segment's slope is at or above that point's slope, the point is
merged into the segment (distortions added as above, lengths added) and its record is marked off the hull. The segment is
then pushed as the new hull point. A cut block has records, and a hull, for its kept passes only. Each pass has one
28-bit record:

.. list-table:: Record
   :header-rows: 1

   * - bits
     - field
   * - 27
     - on the hull
   * - 26:16
     - cumulative length of passes 0 to k, in bytes
   * - 15:0
     - slope of the hull segment that ends at pass k (meaningful while bit 27 is set)

Hull slopes strictly decrease along a block. For a threshold T, the block's truncation point n is one more than the last
pass whose record is on the hull with slope at or above T, or 0 if there is none, and the block contributes the cumulative
length of pass n - 1.

Output ring and cut
-------------------

The tile's output ring holds 256 words of 64 bits. Each segment's bytes are packed seven to a word; bits 55:0 hold the bytes,
first byte in bits 55:48, and bits 63:56 hold the pass number within the block (bits 61:56) and the block's load parity
(bit 62, which is n mod 2 for the n-th block loaded into the tile since reset). A pass ends with a partly filled word unless its length is a multiple of seven; a pass of length zero writes no
word. A pass is complete when the coder has taken its end-of-pass entry and all its words are in the ring.

When a word must be written and the ring is full, the tile waits if any word of a block of an older precinct is still in
the ring. Otherwise the block is cut: it keeps the leading passes, in pass order, that are complete at that moment (in a
single-column plane the significance propagation pass of plane p can end before the cleanup pass of plane p + 1, and
is then not kept), the rest of its decisions are
dropped, the cut is counted (``CUTS``) and reported with its done event. The words that the cut block wrote for its
unfinished passes stay in the ring until the block's body has been read, and they count against the ring's space. With six or more tiles enabled a block shares a
ring only with older precincts, so it is cut only beyond 256 words (about 14 bits a coefficient); with pairs, the two
blocks of a pair share 256 words.

Rate allocation
---------------

When every block of a precinct is coded, the allocator searches the threshold T. fit(T) holds when
body(T) + 4 + 8 x B + 2 x N(T) is at most the precinct budget, where body(T) is the sum of the blocks' contributions, N(T) the
sum of their truncation points and B the number of blocks in the precinct (the last three terms bound the header). The
search asks fit(0) first and takes T = 0 if it holds. Otherwise it starts from x = 0 and, for each bit b from 15 down to 0,
sets bit b of x when fit(x | 2^b) fails. The final threshold is x + 1, or no pass at all when x is 65535.

Register ring
=============

Ring messages are 48 bits wide.

.. list-table:: Ring message
   :header-rows: 1

   * - bits
     - field
   * - 47:46
     - type: 0 write, 1 read, 2 response, 3 other
   * - 45:40
     - node number
   * - 39:32
     - register address
   * - 31:0
     - data

A write or read whose node number is ``NODE_ID`` is consumed and replaced by a response with the same node number and
address, carrying the register's value after the access. Every other message is passed on unchanged and in order. A write
to a read-only or unmapped address changes nothing; an unmapped address reads 0. The node takes at most one message a
ring cycle; a status read holds ``ring_in_ready`` low until the core has answered.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - RO
     - 0x46543101 (release 1.4: 0x46543102)
     - block identity
   * - 0x01
     - ``TILE_ENABLE``
     - RW
     - all ``N_TILES`` bits set
     - bit t enables tile t; a write that enables fewer than three tiles (bits ``N_TILES`` and up are ignored) is
       refused, sets ``ERROR`` bit 0 and keeps the old value
   * - 0x02
     - ``ERROR``
     - RW, write 1 to clear
     - 0
     - bit 0 refused tile enable, bit 1 input format, bit 2 a block has more planes than its M_b
   * - 0x03
     - ``EPOCH``
     - RO
     - 0
     - number of configuration updates the core has taken, modulo 256. After both resets ``EPOCH`` reads 1 once the
       core has taken the reset configuration.
   * - 0x04
     - ``STYLE``
     - RW (release 1.4; unmapped before)
     - 0
     - bit 0 ``SEGMARK``: the blocks of the precincts that use this configuration set are coded with segmentation
       symbols
   * - 0x08 + l
     - ``BUDGET[l]``
     - RW
     - 0x0800
     - bits 15:0, precinct byte budget for level l (0 to 7)
   * - 0x10 + l
     - ``MB[l]``
     - RW
     - 0x2D6B (11 in each field)
     - M_b of slot 0 (bits 4:0), slot 1 (9:5), slot 2 (14:10) at level l
   * - 0x18 + l
     - ``WEIGHT[l]``
     - RW
     - 0x101010
     - band weight of slot 0 (bits 7:0), slot 1 (15:8), slot 2 (23:16) at level l
   * - 0x20 + t
     - ``DECISIONS[t]``
     - RO
     - 0
     - decisions taken by tile t's coder, modulo 2^32 (a cut block counts those its coder took before it was stopped,
       at least the decisions before the entry whose word found the ring full and at most all of the block's)
   * - 0x28 + t
     - ``BUSY[t]``
     - RO
     - 0
     - cycles in which tile t's coder took an entry, modulo 2^32 (a cut block counts as for ``DECISIONS``, in entries)
   * - 0x30
     - ``BLOCKS``
     - RO
     - 0
     - code-blocks coded, those without passes included
   * - 0x31
     - ``CUTS``
     - RO
     - 0
     - code-blocks cut
   * - 0x32
     - ``DROPPED``
     - RO
     - 0
     - data beats dropped after a core reset
   * - 0x33
     - ``PRECINCTS``
     - RO
     - 0
     - packets emitted

Bits that a register does not define read 0 and ignore writes. Registers 0x00 to 0x1F live in the ring domain. Status
registers 0x20 to 0x33 are counters in the core domain, reset by the core reset; a read of one is passed to the core and
answered through the handshake below.

Configuration sets
------------------

A configuration update carries ``TILE_ENABLE``, ``BUDGET``, ``MB`` and ``WEIGHT``, and in release 1.4 ``STYLE``. The node
starts one after every accepted write to these registers (a refused ``TILE_ENABLE`` write starts none), after its own reset, and when the core asks for a reload. Updates travel by a
request/acknowledge handshake with the data held stable, and writes made while one is in flight are carried by the next.
The core keeps two sets. An update is written into the set that is not in effect, once no precinct tagged with that set is
still in the cluster, and then takes effect; until then its acknowledge waits. The distributor tags each precinct with the
set in effect when it commits the precinct (queues it for the packet side, see Tile assignment), and the estimator
weights, the allocator budget, the header's M_b and the ``SEGMARK`` of that precinct's blocks all come from that set. At
most eight beats after the descriptor are taken at the port before that commit, but while eight precincts are in the
cluster the commit can come long after the descriptor's handshake. ``EPOCH`` counts the updates taken, so a host can
wait for an update before it sends the next descriptor.

The COD marker segment gives the code-block style for a whole image tile (ITU-T T.800, Annex A.6.1, code-block style bit
5, 0x20), so every precinct of an image tile must be coded with the same ``SEGMARK``. The host therefore changes ``STYLE``
only between image tiles, as it already must for ``MB``: it waits until ``PRECINCTS`` shows that the packet of the image
tile's last precinct has been emitted, writes ``STYLE``, waits until ``EPOCH`` has counted the update, and then sends the
next image tile's first descriptor. Note that image tiles of the codestream are not the coder tiles ``t1_tile``.

Ports of the tile
=================

``t1_tile`` has no parameters. All its ports are registered inside the tile. Edges are given for the tile as drawn, with
the edge that faces the central channel at the south.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``core_clk``
     - in
     - 1
     - south
     - core clock
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronized core reset, active low, synchronous
   * - ``tile_id``
     - in
     - 3
     - south
     - tile number, tied at the top
   * - ``ld_in_valid``, ``ld_in_desc``, ``ld_in_tile[2:0]``, ``ld_in_data[63:0]``
     - in
     - 69
     - west
     - load chain from the west
   * - ``ld_out_valid``, ``ld_out_desc``, ``ld_out_tile[2:0]``, ``ld_out_data[63:0]``
     - out
     - 69
     - east
     - load chain to the east
   * - ``rq_in_valid``, ``rq_in_data[35:0]``
     - in
     - 37
     - east
     - request chain from the east
   * - ``rq_out_valid``, ``rq_out_data[35:0]``
     - out
     - 37
     - west
     - request chain to the west
   * - ``rs_in_valid``, ``rs_in_last``, ``rs_in_data[63:0]``
     - in
     - 66
     - west
     - response chain from the west
   * - ``rs_out_valid``, ``rs_out_last``, ``rs_out_data[63:0]``
     - out
     - 66
     - east
     - response chain to the east
   * - ``st_credit``
     - out
     - 1
     - south
     - pulse: the tile can take one more block
   * - ``st_done``
     - out
     - 1
     - south
     - pulse: the oldest block not yet coded is done (at least one cycle ahead of the credit that its bank returns)
   * - ``st_cut``
     - out
     - 1
     - south
     - high with ``st_done`` when that block was cut
   * - ``st_decision``
     - out
     - 1
     - south
     - the coder took a decision this cycle
   * - ``st_busy``
     - out
     - 1
     - south
     - the coder took an entry this cycle
   * - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, in, out
     - 5
     - south
     - scan

Load chain
----------

Every beat on the load chain moves one tile east each cycle. A tile takes the beats whose ``ld_tile`` equals its
``tile_id`` and passes all beats on. The chain has no back-pressure, because the distributor sends a block only against a
credit. Each block is one descriptor beat (``ld_desc`` high) followed by its data beats in the order of the coefficient
input; beats of different tiles may interleave.

.. list-table:: Block descriptor (``ld_desc`` high)
   :header-rows: 1

   * - bits
     - field
   * - 5:0
     - width, 1 to 32
   * - 11:6
     - height, 1 to 32
   * - 13:12
     - band: 0 LL, 1 HL, 2 LH, 3 HH
   * - 16:14
     - level
   * - 24:17
     - band weight
   * - 27:25
     - block number k
   * - 30:28
     - precinct slot (precinct number modulo 8)
   * - 31
     - ``SEGMARK`` of the precinct's configuration set (release 1.4; zero before)
   * - 63:32
     - zero

The data beat of stripe s and column x is stored at address {s, x} (8 bits) of the bank that the block was given. A tile
holds up to six blocks: two in its coefficient banks and the rest coded and waiting to be emitted. At reset the distributor
holds two credits for each tile, and a tile returns one with ``st_credit`` when a bank and a table entry are both free
again. At most eight precincts are in the cluster at once.

A tile codes its blocks in load order. A block starts when it is fully loaded and its 3P - 2 records fit in the record
pool, which allocates and frees records in order, contiguous modulo 128. Records are freed when the header builder has read
the block's body (request DATA), or at its INFO when its truncation point is 0, never earlier, because the body is
found from the pass lengths. Output words are freed at the same point.

Request and response chains
---------------------------

Requests enter each tile row at its east end and move one tile west each cycle; responses move one tile east each cycle and
leave at the east end. The top connects the west end of each row so that a THRESH or FINAL request leaving the westmost
tile enters that tile's ``rs_in`` as a response with zero sums.

.. list-table:: Request (``rq_data``)
   :header-rows: 1

   * - bits
     - field
   * - 35:33
     - operation: 1 THRESH, 2 FINAL, 3 INFO, 4 DATA
   * - 32:30
     - tile (INFO, DATA)
   * - 29:27
     - precinct slot
   * - 26:24
     - block number (INFO, DATA)
   * - 16
     - no pass at all (FINAL)
   * - 15:0
     - threshold (THRESH, FINAL), or number of beats 1 to 8 (DATA, bits 3:0)

THRESH asks every tile for the contributions of its blocks of the precinct at threshold T. FINAL does the same and also
fixes each block's truncation point. Both are answered by one beat that every tile of the row updates as it passes:
bits 15:0 hold the sum of lengths and bits 24:16 the sum of truncation points. A tile holds the beat until its own sum is
ready. INFO and DATA are answered by the named tile only. INFO returns a beat with P (bits 4:0), the truncation point n
(10:5), the cut flag (11) and the number of complete passes (17:12), then ceil(n/4) beats with four pass lengths each in
16-bit fields, first pass in bits 15:0. DATA returns up to the given number of beats of the block's body, each with a byte
count (bits 58:56, 0 to 7) and up to seven bytes (first byte in bits 55:48). ``rs_last`` marks the final beat of a response;
the one-beat answer to THRESH or FINAL carries it too. For DATA it marks the end of the body. A block without body bytes,
or one that the tile no longer holds, answers DATA with one beat of count 0. A block whose truncation point is 0 is
released at its INFO, and the header builder sends no DATA for it. A DATA answer
ends after the number of beats asked for, or earlier at ``rs_last``. Each row has at most one request outstanding: the
top sends a row its next request only after the last beat of the previous answer. Requests of different precincts may
follow each other on a row in any order (the allocator may search the next precinct while the header builder reads the
current one).

Status wires
------------

The ``st_`` outputs are single-cycle pulses from flops and may be pipelined at the top by any number of stages.

Meeting points
==============

.. list-table::
   :header-rows: 1

   * - resource
     - requests that meet
     - outcome
   * - coefficient banks
     - load side and coding side
     - never the same bank: the load side writes the free bank, the coding side reads the other, and they swap only at
       block boundaries
   * - output ring
     - coder word write and readback read in one cycle
     - the write goes first; the read waits one cycle
   * - record pool
     - estimator write and THRESH, FINAL or INFO read in one cycle
     - the write goes first; the read waits until no write is pending
   * - record pool
     - record allocation against freeing
     - in order on both sides; a block waits to start until its records are free
   * - request chain
     - THRESH or FINAL on both rows
     - the rows answer independently; the allocator adds both answers
   * - ring node
     - ring write against a configuration update in flight
     - the write is applied to the registers at once and carried by the next update
   * - core configuration sets
     - a new update against precincts still tagged with the free set
     - the update waits until the last such precinct is emitted
   * - status wires
     - credits, done and cut pulses of several tiles in one cycle
     - each tile has its own wires; the top counts all of them in that cycle
   * - distributor
     - a slot's block descriptor against a missing credit
     - the slot waits, and ``coef_ready`` falls once the skid FIFO has filled; beats are never dropped outside a core
       reset
