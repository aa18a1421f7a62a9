==========================================
Cluster top: integration, west and south
==========================================

The cluster top ``fergana_t1`` holds the ``N_TILES`` coder tiles (six to eight, six by default) in two rows, the
distributor on the west edge, the allocator, header builder and chain master on the east edge, and the ring node, the
configuration sets, the status counters and both reset synchronizers in the south margin. This document describes the
integration and the units of the west edge and the south margin. The ports, beat formats and registers are given in the
interface document.

.. list-table::
   :header-rows: 1

   * - module
     - function
     - clock
   * - ``fergana_t1``
     - tile rows and chains, west-end turn-round, status wire registers, reset synchronizers, straps, scan ports
     - both
   * - ``ft_reset_stage``
     - a copy of the core reset synchronizer's third stage, one beside each unit of the west and east strips
     - core
   * - ``ft_distributor``, ``ft_coef_skid``
     - coefficient pin registers and skid FIFO, block cutting, tile choice by outstanding work, credits, both load
       chains, precinct queue register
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

The turn-round is a few gates between two tile flops. A request leaving the westmost tile with operation THRESH or FINAL
enters the same tile's ``rs_in`` as a one-beat response (``rs_in_last`` high) with both sums zero. INFO and DATA
requests that reach the west end are dropped there, since the named tile has already answered them.

The five status wires of every tile pass one register stage at the top, reset by the core logic reset. The credit pulses
go to the distributor, the done pulses to the allocator and the status counters, the cut, decision and busy pulses to
the status counters. Tile t takes ``scan_in[2t+1:2t]`` and drives ``scan_out[2t+1:2t]``. The top's own chains (bits 2N
and 2N+1) are stitched in the layout, so in the RTL their outputs are tied low and their inputs are unused.

Resets
------

Each reset pin has its own ``t1_reset_sync``. Its second stage is the handshake reset and its third stage the logic
reset. The third stage takes the AND of the second stage's output and of a copy of it held for one cycle, so the logic
reset lasts at least two cycles however short the pin's pulse. The distributor, allocator, header builder and chain
master stand in the strips, far from the synchronizer in the south margin, so each takes its logic reset from its own
copy of the third stage (``ft_reset_stage``) placed beside it. A copy is fed by the second stage, as the synchronizer's
own third stage is, so these units enter and leave reset in the same cycle as the configuration and status units, and
the reset crosses the die between two flops rather than inside one cycle. Every tile registers the logic reset once more
at its port, so the tiles follow one cycle later, and the two-cycle minimum keeps them in reset together with the top's
units for at least one cycle. A handshake flop is cleared while either its handshake reset or its unit's logic reset is
low, so it falls one cycle before the logic enters reset and rises no earlier than the cycle after the logic leaves it.

.. list-table::
   :header-rows: 1

   * - reset
     - source
     - goes to
   * - core handshake
     - second stage of the core synchronizer
     - ``coef_ready`` flop (``ft_coef_skid``), ``pkt_valid`` flop (header builder's packet FIFO), the four local
       third stages
   * - core logic
     - third stage of the core synchronizer
     - tiles, status wire registers, configuration, status counters
   * - distributor logic
     - ``u_distributor_reset``, in the west strip
     - distributor and its skid FIFO
   * - allocator logic
     - ``u_allocator_reset``, in the east strip
     - allocator
   * - header builder logic
     - ``u_header_builder_reset``, in the east strip
     - header builder
   * - chain master logic
     - ``u_chain_master_reset``, in the east strip
     - chain master
   * - ring handshake
     - second stage of the ring synchronizer
     - ``ring_in_ready`` and ``ring_out_valid`` flops
   * - ring logic
     - third stage of the ring synchronizer
     - ring node

Distributor
===========

Pins and skid FIFO
------------------

Every coefficient pin goes straight into a flop. The flop after ``coef_ready`` remembers whether the beat in the pin
registers was taken, and the beat is written into an eight-entry FIFO in the next cycle. ``coef_ready`` is a flop whose
input depends only on the FIFO fill count and on the configuration being loaded, and it is high in the next cycle when
the count is at most five. Three beats can still arrive after the count reaches the threshold (those taken at the last
three edges before the lowered ready is seen), so the FIFO never overflows. Neither the 722 ps input budget nor the
ready output reaches past the first register.

Descriptors
-----------

The head of the FIFO is read by one state machine.

.. list-table::
   :header-rows: 1

   * - state
     - work
   * - idle
     - a descriptor is taken and its sizes registered, and a data beat is dropped
   * - prepare
     - the set in effect, its tile enables and the level's weights are captured, and the credit groups are formed
   * - assign
     - the tile search, two cycles per group (one to register the search result, one to give the group its tile),
       starting only once the sizes of the last slot sent have reached the work counters
   * - commit
     - the precinct is tagged, given its slot and loaded into the empty precinct queue register, and no credit is taken
   * - slot
     - each block descriptor of the current slot goes out once its tile holds a credit, which it takes
   * - data
     - one data beat a cycle goes to the row of its block's tile

A precinct without blocks goes from prepare straight to commit and then back to idle. After the last beat of a slot the
state machine returns to slot for the next present slot, and to idle after the precinct's last beat.

A slot is present when its width is not zero, and at level 0 only slot 0 can be present. The distributor also flags a
present slot wider than 64 or with a height of 0 or above 32, and a level-0 descriptor with a width in slot 1 or 2. Such
a descriptor sets ``ERROR`` bit 1 like the faults of the interface document, and the sizes are clipped (width 64, height
1 to 32) so that the load chain stays consistent.

Tile choice
-----------

Tiles are handed out in block order. With six or more tiles enabled each block is a group of its own. With three to
five, block k + 3 goes with block k, so the group of block k needs two credits when both exist, and block k + 3 forms a
group of its own only when block k is absent. Each group takes, among the enabled tiles that no earlier group of the
precinct has taken, the candidate with the least outstanding work. On equal work it takes the first tile after the
previous group's tile, and the first group starts after the last tile of the previous precinct (tile ``N_TILES`` - 1
after a reset). The packets do not depend on the choice, so the reference model uses a rotation of its own and the
distributor bench checks the choice against the rule above.

A tile is a candidate when it holds the credits that the group needs. A tile without them is still a candidate while the
blocks sent to it and not credited back, its recent credit pulses and the group's blocks add up to four at most. A tile
credits a bank back only after the block in it has reported done, so this keeps within four the blocks of one tile that
the allocator's done FIFO holds. The recent pulses are counted up to four, and the count is cleared at the third tick,
after the tile's last pulse, of a 1,024-cycle timer that runs from the release of reset. Both candidate flags are
registered, so the search sees them one cycle old. That is safe, because no block leaves during the search and a credit
pulse lowers the blocks out as it raises the recent count.

The outstanding work of a tile counts in units of about four coder cycles. A block's size is the sum over its beats of
one plus the planes of the beat. The four magnitudes of every data beat are ORed from the load chain register in the
cycle after the beat leaves, which keeps the OR tree off the FIFO read path, and the beat's cost is registered. In the
next cycle the cost is added to the sum of the beat's block, one sum for the left and one for the right block of the
slot, and a flag notes whether any beat of the block had a magnitude other than zero. After the slot's final beat each
sum, or zero for a block without a magnitude, is registered and added to the tile's count in the cycle after that, so
the count has it four cycles after the slot's final beat, and the search does not start before then. For example, a
block of 32 beats, four of them of 9 planes and the rest of 2 planes, has a size of 4 x 10 + 28 x 3 = 124. Every fourth
cycle each count falls by one, except in a cycle in which it rises, and a count is zero whenever the tile holds both
credits. A small block can be credited back before its size arrives, so we track per tile the blocks sent and not yet
sized and, of those, the ones already credited back. Tiles code in load order, so a credit pulse belongs to an unsized
block exactly when every block not yet credited back is unsized, and the size of such a block is dropped.

.. list-table:: Tile choice registers
   :header-rows: 1

   * - register
     - bits
     - content
   * - ``credit_q``
     - 2 per tile
     - credits held, two after reset
   * - ``work_q``
     - 13 per tile
     - outstanding work, held at 8,191 on a rise beyond it
   * - ``recent_q``, ``age_q``
     - 3 and 2 per tile
     - recent credit pulses, timer ticks since the last one
   * - ``sum_q``, ``coded_q``
     - 13 and 1 for each half of the slot
     - size so far of the slot's left and right block, and whether a beat of the block had a magnitude other than zero
   * - ``unsized_q``, ``stale_q``
     - 2 and 2 per tile
     - blocks sent and not yet sized, and those among them already credited back
   * - ``fits_one_q``, ``fits_two_q``
     - 1 and 1 per tile
     - candidate for a group of one or of two blocks
   * - ``tick_q``, ``prescale_q``
     - 10 and 2
     - the 1,024-cycle timer and the four-cycle decrement
   * - ``last_tile_q``
     - 3
     - last tile of the previous precinct, ``N_TILES`` - 1 after reset

The search key of a tile is its work count with its rank after the previous group's tile below it. The ranks differ, so
no two keys are equal, and we compare all pairs of keys at once. The least candidate is the one whose key is below that
of every other candidate, so the candidate flags reach the result register through one AND instead of the three
compare-and-select levels of a tree. When a group finds no candidate, the search starts again from the first group in
the next cycle. Credits return and recent pulses age while a descriptor waits, so a later pass succeeds.

For example, take six enabled tiles that all hold a credit, tile 2 chosen last, and a precinct of blocks 0, 2 and 4
(three slots of width 32 or less). Tiles 1, 2, 3 and 5 are idle (work 0), tile 0 has work 40 and tile 4 has 120. Block 0
takes tile 3, the first idle tile after tile 2. Block 2 takes tile 5, the first idle tile after tile 3. Block 4 takes
tile 1, because tile 0 has more work and tile 1 comes before tile 2 after tile 5. Tile 1 is then the starting point of
the next precinct.

Precinct queue register
-----------------------

The precinct is committed when the set in effect is still the one captured, fewer than eight precincts are in the
cluster and the precinct queue register is empty. A set change during the search or the commit wait sends the state
machine back to prepare, so the tag, the tile enables and the weights of a precinct always come from one set. At the
commit the precinct slot (a count modulo 8) is given, the tag goes to ``ft_config``, and the register takes the slot,
level, set, block mask and the tile of every block. The count of precincts in the cluster falls with the emitted pulse
of the header builder.

The allocator's ``prec_ready`` comes from the east strip, so it only clears ``prec_valid`` and never reaches the commit.
The allocator has room for all eight precincts that can be in the cluster and takes each one in the cycle after its
commit. That cycle is never a commit state, so waiting for the empty register costs no cycle. The commit takes no
credits. A precinct is therefore queued as soon as its blocks have tiles, and the credits are taken slot by slot.

Load chains
-----------

Each row has one output register, so each row carries one beat a cycle. The block descriptors of a slot are sent at the
start of that slot, each as soon as its tile holds a credit, and both in one cycle when their tiles are in different
rows. Sending them there, rather than all at the precinct's descriptor, keeps the order that a tile expects when it
takes a pair (block k's data ends before block k + 3's descriptor arrives). While a slot waits for a credit, the FIFO
fills and ``coef_ready`` falls. A data beat goes to the block of column 0 to 31 or 32 to 63 of its slot.

A descriptor of 64 x 32 in all three slots that follows the previous precinct's last beat, with six tiles enabled and
credits to spare, costs one cycle in idle, one in prepare, 13 in the search (one wait for the previous slot's sizes and
two for each of six groups), one for the commit and three to six for the slot starts (two when both blocks of a slot go
to one row), against 1,536 data beats. With pairs there are three groups and the search takes seven cycles.

Format faults and resets
------------------------

The beat count comes from the descriptor alone. A data beat whose ``coef_band`` or ``coef_last`` disagrees with the
count sets ``ERROR`` bit 1 and is sent on as it is. A descriptor that arrives while data beats are expected sets the bit
and stays at the head, and the distributor completes the open precinct with zero beats before it takes the descriptor,
so the tiles and the packet side see a whole precinct. A data beat found in the idle state is dropped. After a core
reset the distributor drops data beats until the next descriptor and counts them (``DROPPED``). Outside that window a
dropped data beat is a format fault. After a core reset ``coef_ready`` stays low until ``ft_config`` has taken its first
update.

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

``ft_config`` synchronizes the request and takes the bus into the set not in effect once its precinct count is zero,
then makes that set the one in effect and raises the acknowledge. The count of a set rises with the distributor's tag
and falls with the header builder's emitted pulse. Both sets start from the register reset values. After a core reset
the reload request is high until the first update is taken, and the distributor's input stays closed until then. The
budgets and M_b of both sets go to the allocator and the header builder, which select by the precinct's tag. The tile
enables and weights of the set in effect go to the distributor.

Ring node
=========

Messages enter a two-entry queue and leave through one output register, so the node passes one message a ring cycle when
the downstream node keeps taking them. ``ring_in_ready`` is a flop that is high when the queue will have a free entry
and holds no status access. A read or write of addresses 0x20 to 0x33 for this node is a status access. It waits at the
head of the queue while the node asks the core for the counter, and the input stays closed until it is answered. A write
there changes nothing and is answered with the counter, like a read. Every other access is answered in the cycle it
leaves the head, with the register's value after the access.

An update starts when no handshake is in flight, after an accepted write to ``TILE_ENABLE``, ``BUDGET``, ``MB`` or
``WEIGHT``, after the node's own reset, or while the core's reload request is seen. The configuration registers are then
copied into a snapshot, which includes a write leaving the queue in the same cycle, and the request rises. Until the
node has settled after its reset (see Crossings) the copy is taken again in every cycle and the request waits. A write
made while an update is in flight marks the registers for the next one. The snapshot has no reset, so a ring reset
cannot change the bus under a request that the core may still see. ``EPOCH`` counts the acknowledges seen.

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
     - loaded with the acknowledge and held until the next request, with no reset
   * - ``error_req[1:0]``, ``error_ack[1:0]``
     - core to ring, ring to core
     - synchronizer

The data buses must settle within one core period, which the constraints bound.

A reset clears a requester's request, but the acknowledge of that request can still be on its way back. Each requester
therefore waits out such a stale acknowledge after its own reset and starts no request until the acknowledges it watches
have been low for a run of cycles. A counter, cleared by the reset and by any acknowledge seen before it is full, counts
the quiet cycles.

.. list-table::
   :header-rows: 1

   * - requester
     - handshakes
     - quiet cycles
     - reason
   * - ``ft_ring_node``
     - configuration update and status read, both acknowledges low
     - 7 ring cycles
     - the core follows a request within four of its cycles, and its answer is seen three ring cycles later at most,
       with a core clock no slower than the ring clock
   * - ``ft_status``
     - both error events, both acknowledges low
     - 63 core cycles
     - the node follows a request within three ring cycles, so this covers a ring clock up to 20 times slower

The core side of the status read has no such rule, because ``ft_status`` is the answering side there. Its acknowledge
and ``stat_data`` have no reset. The acknowledge follows the synchronized request, and the word is loaded when the
request is seen while the acknowledge is low. The word is thus held from the acknowledge until the next request, across
a core reset too, so a core reset never changes it under the ring's capture.

Status counters
===============

``ft_status`` registers every pulse once more before it is counted, so each 32-bit increment starts at a flop. The done
and cut pulses of all tiles are added up in one cycle and added to ``BLOCKS`` and ``CUTS`` in the next. A status request
is answered with the addressed counter, held in a register until the next request (see Crossings), and addresses without
a counter (``DECISIONS`` and ``BUSY`` of absent tiles) read 0. Because the answer has no reset, a read during a core
reset is answered with the counters' reset value 0, and the ring never waits on a core in reset. A format fault or an M_b
fault is kept pending and sent to the ring node when its four-phase channel is free and the channels have settled after
the core reset.

Unit benches
============

``tb/unit/top/run.sh`` lints the units and the whole top at six, seven and eight tiles, and runs three unit benches.

The ring node bench drives the node, ``ft_config`` and ``ft_status`` in their two clocks against a register model. It
checks every message that leaves the node, with random gaps and back-pressure, one message a cycle at full rate, the
closed input during status reads, every status counter after random pulses, the refused tile enable and the ``ERROR``
flags, the wait of an update for the precincts of the free set, ``EPOCH``, and the set in effect in the core after
programming, after a core reset (reloaded values) and after a ring reset (reset values).

The crossing bench (``tb/unit/top/ft_crossing_tb.sv``) drives the ring node and ``ft_status`` each alone, with the
bench as the other side, and resets one side while a handshake is open. Each trial moves the core clock by a tenth of
its period against the ring clock, and every answer is traced to the request it answers. It fails when a new request is
ended by the acknowledge of one from before the reset, when ``EPOCH`` counts an update that the core has not taken, when
the core never receives the reset values, and when an error event after a core reset is lost or counted twice.

.. list-table::
   :header-rows: 1

   * - run
     - core clock
     - trials
   * - ``crossing_status_read``
     - 10 ns
     - a status read, a ring reset of one or two cycles one to six cycles after it, then a second read, which must be
       answered with a word given for its own request
   * - ``crossing_update_slow_core``
     - 10 ns
     - an update that the core takes just before or after a ring reset of one or two cycles
   * - ``crossing_update``
     - 1 ns
     - the same with a fast core
   * - ``crossing_error_event``
     - 1 ns
     - an event of either channel, a core reset of one to three cycles before the ring answers it, then a second event,
       which the ring must count exactly once

The distributor bench models the tiles, the packet side and configuration sets that change during the run. A tile model
returns each credit after a random coding time, or in the ``coding`` test after a time that follows the tile's blocks in
load order at three to five cycles per beat and plane. The bench checks each tile's block descriptors and data beats
against the precinct that was sent, the row of every beat, that no descriptor arrives inside a block and no block
without a credit, the tile rules (enabled tiles, distinct tiles or pairs), the set tag and weights, at most eight
precincts in flight, the count of format faults and the count of dropped beats after mid-precinct resets.

It also keeps its own model of each tile's outstanding work and judges every choice in the cycle it is made. The group's
tile must be the one that reaches the queue register. A tile chosen without the credits must keep its blocks out, its
recent pulses and the group within four. The chosen tile's work must be within a small tolerance (two units, and one
for every size added to either tile since its last clear) of the least work among the tiles that surely qualify. A tile
whose model changed in the last 16 cycles, or whose block size and credit came within four cycles of each other, is left
out of that comparison. Among idle tiles the first after the previous choice must win, unless a tile before it has so
little work that it may tie. Every rise of a tile's work count must equal the size of one of its blocks whose slot has
just been sent, the sum over the block's beats of one plus the planes of the beat, or end at 8,191.

.. list-table::
   :header-rows: 1

   * - test
     - traffic
     - extra check
   * - ``normal``
     - 60 precincts of random sizes, 70% valid and ready, credits back within 400 cycles
     -
   * - ``throughput``
     - 24 precincts with every slot 64 x 32, full rate, credits back within 20 cycles
     - at least 0.97 beats a cycle
   * - ``faults``
     - 30% of the precincts with a format fault, five kinds in turn
     - one ``ERROR`` event per fault
   * - ``reset``
     - 40 precincts, three core resets inside a precinct's data
     - the dropped beats are counted
   * - ``backlog``
     - 40 precincts at full rate, each emitted up to 3,000 cycles after its blocks
     - eight precincts in flight are reached
   * - ``coding``
     - 30 precincts at full rate, slot magnitudes limited to random plane counts, coding times from the blocks' sizes
     - choices ahead of credits are made and judged
   * - ``estimate``
     - 40 precincts, each beat limited to a random plane count of its own
     - sizes of blocks whose beats differ in planes are checked

The table gives ``tb/unit/top/run.sh`` with three seeds on the RTL that made six tiles the default.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - lint, four units and the top at 6, 7 and 8 tiles
     - clean
   * - ring node, seeds 1 to 3
     - all pass, 1,089 to 1,096 messages and 100 status reads checked a seed, 0.995 messages a ring cycle at full rate
   * - distributor, 8, 7 and 6 tiles, six tests, seeds 1 to 3 (54 runs)
     - all pass, 11,012 choices judged (10,092 against the least work, 8,047 between idle tiles), 975 choices ahead of
       credits (836 of them in ``coding``)
   * - distributor ``throughput``, 9 runs
     - 0.988 to 0.990 beats a cycle
   * - distributor ``backlog``, 9 runs
     - eight precincts in flight in every run
