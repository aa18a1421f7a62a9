==========================================
Cluster top: integration, west and south
==========================================

The cluster top ``fergana_t1`` holds the ``N_TILES`` coder tiles in two rows, the distributor on the west edge, the
allocator, header builder and chain master on the east edge, and the ring node, the configuration sets, the status
counters and both reset synchronizers in the south margin. This document describes the integration and the units of the
west edge and the south margin. The ports, beat formats and registers are given in the interface document.

.. list-table::
   :header-rows: 1

   * - module
     - function
     - clock
   * - ``fergana_t1``
     - tile rows and chains, west-end turn-round, status wire registers, reset synchronizers, straps, scan ports
     - both
   * - ``ft_distributor``, ``ft_coef_skid``
     - coefficient pin registers and skid FIFO, block cutting, tile choice, credits, both load chains, precinct queue
     - core
   * - ``ft_config``
     - two configuration sets, precincts per set, update acknowledge, reload request
     - core
   * - ``ft_status``
     - status counters, answers to status reads, error events towards the ring node
     - core
   * - ``ft_ring_node``
     - ring messages, ring-domain registers, configuration update and status read handshakes
     - ring

Integration
===========

Row 0 holds tiles 0 to ``N_TILES/2 - 1`` (rounded down) and row 1 the rest, so with seven tiles the upper row has four.
Inside a row the tiles are numbered west to east. Each tile's ``tile_id`` is tied to its number.

.. list-table:: Chain ends of a row
   :header-rows: 1

   * - chain
     - west end (lowest tile of the row)
     - east end (highest tile of the row)
   * - load
     - ``ld_in`` from the distributor's register for this row
     - ``ld_out`` left open
   * - request
     - ``rq_out`` turns round into ``rs_in``
     - ``rq_in`` from the chain master
   * - response
     - ``rs_in`` from the turn-round
     - ``rs_out`` to the chain master

The turn-round is a few gates between two tile flops: a request leaving the westmost tile with operation THRESH or FINAL
enters the same tile's ``rs_in`` as a one-beat response (``rs_in_last`` high) with both sums zero. INFO and DATA requests
that reach the west end are dropped there, since the named tile has already answered them.

The five status wires of every tile pass one register stage at the top, reset by the core logic reset. The credit pulses go
to the distributor, the done pulses to the allocator and the status counters, the cut, decision and busy pulses to the
status counters. Tile t takes ``scan_in[2t+1:2t]`` and drives ``scan_out[2t+1:2t]``. The top's own chains (bits 2N and
2N+1) are stitched in the layout, so in the RTL their outputs are tied low and their inputs are unused.

Resets
------

Each reset pin has its own ``t1_reset_sync``. Its second stage is the handshake reset and its third stage the logic reset.
A handshake flop is cleared while either reset is low, so it falls one cycle before the logic enters reset and rises no
earlier than the cycle after the logic leaves it.

.. list-table::
   :header-rows: 1

   * - reset
     - goes to
   * - core handshake
     - ``coef_ready`` flop (``ft_coef_skid``), ``pkt_valid`` flop (header builder's packet FIFO)
   * - core logic
     - tiles, status wire registers, distributor, configuration, status, allocator, header builder, chain master
   * - ring handshake
     - ``ring_in_ready`` and ``ring_out_valid`` flops
   * - ring logic
     - ring node

Distributor
===========

Pins and skid FIFO
------------------

Every coefficient pin goes straight into a flop. The flop after ``coef_ready`` remembers whether the beat in the pin
registers was taken, and the beat is written into an eight-entry FIFO in the next cycle. ``coef_ready`` is a flop whose
input depends only on the FIFO fill count (and on the configuration being loaded): it is high in the next cycle when the
count is at most five. Three beats can still arrive after the count reaches the threshold (those taken at the last three
edges before the lowered ready is seen), so the FIFO never overflows. Neither the 722 ps input budget nor the ready output
reaches past the first register.

Descriptors
-----------

The head of the FIFO is read by one state machine:

.. list-table::
   :header-rows: 1

   * - state
     - work
   * - idle
     - a descriptor is taken and its sizes registered; a data beat is dropped
   * - prepare
     - the set in effect, its tile enables and the level's weights are captured, and the credit groups are formed
   * - assign
     - one group a cycle gets its tile
   * - commit
     - the precinct is tagged and queued, the credits are taken
   * - slot
     - the block descriptors of the current slot go out
   * - data
     - one data beat a cycle goes to the row of its block's tile

A slot is present when its width is not zero, and at level 0 only slot 0 can be present. The distributor also flags a
present slot wider than 64 or with a height of 0 or above 32, and a level-0 descriptor with a width in slot 1 or 2. Such a
descriptor sets ``ERROR`` bit 1 like the faults of the interface document, and the sizes are clipped (width 64, height 1
to 32) so that the load chain stays consistent.

Tile choice
-----------

Tiles are handed out in block order, each block to a tile with a credit. With six or more tiles enabled each block is a
group of its own. With three to five, block k + 3 goes with block k: the group of block k needs two credits when both
exist, and block k + 3 forms a group of its own only when block k is absent. The groups take tiles in increasing number,
starting after the last tile chosen, each the first enabled tile in that window with enough credits, and the last group's
tile becomes the new starting point. When every enabled tile holds its credits this is exactly the assignment of the
reference model.

The search runs over the tile list written out twice, from the tile after the last chosen to the last chosen itself. When
a group finds no tile, the search starts again from the first group in the next cycle. Credits only grow while a
descriptor waits, so the search succeeds as soon as enough credits are back. For example, with tiles 0 to 4 enabled, tile
1 last chosen and a precinct of blocks 0, 1, 3 and 4, the groups are {0, 3} and {1, 4}, both needing two credits. If tile
2 holds one credit and tiles 3 and 4 hold two, blocks 0 and 3 go to tile 3, blocks 1 and 4 to tile 4, and tile 4 becomes
the starting point.

The precinct is committed when the set in effect is still the one captured, fewer than eight precincts are in the cluster
and the precinct queue register is free. A set change during the search sends the state machine back to prepare, so the
tag, the tile enables and the weights of a precinct always come from one set. At the commit the credits of the chosen
tiles are taken, the precinct slot (a count modulo 8) is given, and the tag goes to ``ft_config``. The count of precincts
in the cluster falls with the emitted pulse of the header builder.

Load chains
-----------

Each row has one output register, so each row carries one beat a cycle. The block descriptors of a slot are sent at the
start of that slot, both in one cycle when their tiles are in different rows. Sending them there, rather than all at the
precinct's descriptor, keeps the order that a tile expects when it takes a pair: block k's data ends before block k + 3's
descriptor arrives. A data beat goes to the block of column 0 to 31 or 32 to 63 of its slot. A descriptor of 64 x 32 in
all three slots therefore costs one cycle for prepare, six for the search, one for the commit and three for the slot
starts, against 1,536 data beats; the unit bench measures 0.99 beats a cycle on such precincts.

Format faults and resets
------------------------

The beat count comes from the descriptor alone. A data beat whose ``coef_band`` or ``coef_last`` disagrees with the count
sets ``ERROR`` bit 1 and is sent on as it is. A descriptor that arrives while data beats are expected sets the bit and
stays at the head, and the distributor completes the open precinct with zero beats before it takes the descriptor, so the
tiles and the packet side see a whole precinct. A data beat found in the idle state is dropped. After a core reset the
distributor drops data beats until the next descriptor and counts them (``DROPPED``); outside that window a dropped data
beat is a format fault. After a core reset ``coef_ready`` stays low until ``ft_config`` has taken its first update.

Configuration
=============

The ring node offers an update as one bus of ``N_TILES + 440`` bits:

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 16l + 15 : 16l
     - ``BUDGET[l]``
   * - 128 + 15l + 14 : 128 + 15l
     - ``MB[l]``
   * - 248 + 24l + 23 : 248 + 24l
     - ``WEIGHT[l]``
   * - 440 + N - 1 : 440
     - ``TILE_ENABLE``

``ft_config`` synchronizes the request and takes the bus into the set not in effect once its precinct count is zero, then
makes that set the one in effect and raises the acknowledge. The count of a set rises with the distributor's tag and falls
with the header builder's emitted pulse. Both sets start from the register reset values. After a core reset the reload
request is high until the first update is taken, and the distributor's input stays closed until then. The budgets and
M_b of both sets go to the allocator and the header builder, which select by the precinct's tag. The tile enables and
weights of the set in effect go to the distributor.

Ring node
=========

Messages enter a two-entry queue and leave through one output register, so the node passes one message a ring cycle
when the downstream node keeps taking them. ``ring_in_ready`` is a flop: it is high when the queue will have a free entry
and holds no status access. A read or write of addresses 0x20 to 0x33 for this node is a status access. It waits at the
head of the queue while the node asks the core for the counter, and the input stays closed until it is answered. A write
there changes nothing and is answered with the counter, like a read. Every other access is answered in the cycle it
leaves the head, with the register's value after the access.

An update starts when no handshake is in flight, after an accepted write to ``TILE_ENABLE``, ``BUDGET``, ``MB`` or
``WEIGHT``, after the node's own reset, or while the core's reload request is seen. The configuration registers are then
copied into a snapshot, which includes a write leaving the queue in the same cycle. A write made while an update is in
flight marks the registers for the next one. The snapshot has no reset, so a ring reset cannot change the bus under a
request that the core may still see. ``EPOCH`` counts the acknowledges seen.

``ERROR`` bits 1 and 2 come from the core as events. An event that arrives in the same cycle as a write of 1 to its bit
wins over the clear.

Crossings
---------

Every control signal crosses in a ``t1_sync`` and every handshake is four-phase, so a reset of either side can lose a
transfer but never duplicate one.

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - scheme
   * - ``update_req``, ``update_ack``
     - ring to core, core to ring
     - synchronizer
   * - ``update_data``
     - ring to core
     - held from before the request until the acknowledge is seen
   * - ``reload_req``
     - core to ring
     - synchronizer
   * - ``stat_req``, ``stat_ack``
     - ring to core, core to ring
     - synchronizer
   * - ``stat_addr``
     - ring to core
     - held from before the request until the acknowledge is seen
   * - ``stat_data``
     - core to ring
     - held from before the acknowledge until the next request
   * - ``error_req[1:0]``, ``error_ack[1:0]``
     - core to ring, ring to core
     - synchronizer

The data buses must settle within one core period, which the constraints bound.

Status counters
===============

``ft_status`` registers every pulse once more before it is counted, so each 32-bit increment starts at a flop. The done and
cut pulses of all tiles are added up in one cycle and added to ``BLOCKS`` and ``CUTS`` in the next. A status request is
answered with the addressed counter, held in a register until the request falls, and addresses without a counter
(``DECISIONS`` and ``BUSY`` of absent tiles) read 0. A format fault or an M_b fault is kept pending and sent to the ring
node when its four-phase channel is free.

Unit benches
============

``tb/unit/top/run.sh`` lints the units and the whole top at six, seven and eight tiles, and runs two unit benches.

The ring node bench drives the node, ``ft_config`` and ``ft_status`` in their two clocks against a register model. It
checks every message that leaves the node, with random gaps and back-pressure, one message a cycle at full rate, the
closed input during status reads, every status counter after random pulses, the refused tile enable and the ``ERROR``
flags, the wait of an update for the precincts of the free set, ``EPOCH``, and the set in effect in the core after
programming, after a core reset (reloaded values) and after a ring reset (reset values).

The distributor bench models the tiles (credits returned after a random coding time), the packet side and the
configuration sets. It checks each tile's block descriptors and data beats against the precinct that was sent, the row of
every beat, the tile rules (enabled tiles, distinct tiles or pairs, increasing order after the last tile chosen, no block
without a credit), the set tag and weights, at most eight precincts in flight, the count of format faults (five kinds
injected in turn), the count of dropped beats after mid-precinct resets, and the input rate.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ring node, 3 seeds
     - about 950 messages checked, 80 status reads, 0.995 messages a ring cycle at full rate
   * - distributor, 6 to 8 tiles, normal, faults, reset, backlog, throughput, 3 seeds each
     - all pass; 0.99 beats a cycle on full precincts; eight precincts in flight reached in the backlog run
