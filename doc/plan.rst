===============
Fergana-T1 plan
===============

Fergana-T1 is the tier-1 encoder cluster of a UHD contribution encoder. It takes quantized wavelet coefficients from the
wavelet engine on its west edge, codes every code-block with the EBCOT bit-plane coder and the MQ arithmetic coder,
truncates each precinct to its byte budget and sends one packet per precinct to the transport packetizer on its east edge.
It is built on ASAP7 at 0.9 GHz as ``N_TILES`` hardened coder tiles (``t1_tile``) and a top level (``fergana_t1``).
The ports, formats and registers are specified in the interface document; this document describes the units, the coding
rules, the memories, the floorplan and the clocking, and derives the main sizes.

Levels and clocks
=================

.. list-table::
   :header-rows: 1

   * - level
     - module
     - sign-off configuration
     - instances
   * - tile
     - ``t1_tile``
     - ``signoff/t1_tile.toml``
     - ``N_TILES`` (6 to 8 accepted; 6 chosen)
   * - top
     - ``fergana_t1``
     - ``signoff/fergana_t1.toml``
     - 1

``core_clk`` runs at 1.111 ns in the functional mode ``func`` and at 10 ns in the scan shift mode ``shift``.
``ring_clk`` runs at 10 ns in both modes and clocks only the ring node and the configuration registers. The two clocks are
asynchronous. Tiles have only ``core_clk``. Every flop is a scan flop, so every reset behind a synchronizer is synchronous,
and every clock-gate enable includes its group's reset so that gated groups are clocked through the whole reset.

Data flow
=========

::

   coef_* (west) -> distributor -> load chain, one per tile row -> tiles
   tiles -> response chain, one per tile row -> rate allocator and header builder -> pkt_* (east)
   rate allocator and header builder -> request chain, one per tile row -> tiles
   ring_* (south) -> ring node (ring_clk) -> configuration handshake -> core units and tiles

The tiles stand in two rows. Inside a row they are chained: the load chain and the response chain run west to east and the
request chain east to west, with one register stage in each tile. Credits and done events leave each tile on its own
status wires. All top-level traffic between tiles is therefore one short hop across a channel.

Coding
======

Every code-block is coded with RESET, RESTART, CAUSAL and ERTERM and without bypass. Each pass is then its own codeword
segment with fresh contexts, so one sweep of the stripes can form the significance propagation, refinement and cleanup
decisions of a bit-plane together, and the MQ coder can interleave the three segments decision by decision. CAUSAL removes
the dependence on the stripe below, so the modeler keeps only one stripe's visited flags and one row of the stripe above
in flops. Termination of every pass gives the rate allocator exact pass lengths.

The sweep visits stripe columns one at a time. Refinement and cleanup of a column follow the significance propagation of the
next column, because both need to know which right-hand neighbours became significant in that pass. The lag carries across
stripe and plane changes, which is safe because significance before a plane is derived from the stored magnitudes and does
not depend on the order of the passes. The row above keeps, for each column, the coefficient's sign, its significance and
whether it became significant in the significance propagation pass. Refinement and significance propagation of stripe s
then see the row above as it stood after significance propagation, and cleanup sees it as it stood after cleanup. The exact
order of decisions and end-of-pass entries is given in the interface document; the reference model follows it, so the
output ring's word order and the cut point are exact.

An end-of-pass is its own entry in the decision FIFO. A pass without decisions (for example the significance propagation
and cleanup passes of every plane below the first, when the first cleanup made all coefficients significant) still ends,
gets a zero-length record and is counted in the header.

Tile
====

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - load
     - takes its beats off the load chain, writes stripe columns into the free coefficient bank and finds the block's
       number of magnitude planes P
   * - coefficient buffer
     - two ``fakeram_256x64`` banks, one block each; the load side writes one while the modeler reads the other
   * - context modeler
     - sweeps the stripes of each plane once, at most one stripe column a cycle, and writes decisions and end-of-pass
       entries into a short FIFO
   * - MQ coder
     - one entry a cycle; A, C, CT, B and 19 contexts for each of the three live segments; byte output with carry and bit
       stuffing; predictable termination at each end-of-pass
   * - output packer
     - packs each segment's bytes seven to a word with the pass number and the block's load parity
   * - output ring
     - one ``fakeram_256x64`` used as a ring of 256 words shared by the blocks the tile holds
   * - pass estimator
     - forms each pass's distortion reduction and slope, keeps the block's records on the convex hull and writes them
   * - record pool
     - two ``fakeram7_64x28`` addressed as one store of 128 records; a block takes 3P - 2 contiguous records
   * - block table
     - six entries in load order, credits, record allocation and the start of coding
   * - readback
     - answers threshold, information and data requests from the request chain onto the response chain

A tile codes its blocks in load order. A block starts when it is loaded and its records fit in the pool, so three typical
blocks are held at once and a tile that holds a short block of an unfinished precinct keeps coding. Records and output words
are freed when the header builder has read the block's body. A block waits
for output space only while a block of an older precinct holds words in the ring; otherwise it is cut after its last
complete pass and the cut is counted, so a precinct never waits on itself.

The coefficient read path is address register, macro (clock to data 218 ps typical), bank select multiplexer and data
register, two cycles against the four allowed. The select and the wires from both banks to the modeler share one cycle and
cannot be pipelined away, so the banks stand next to the modeler, facing each other across the channel that holds the
multiplexer and the data register.

Throughput
----------

The target is 0.973 decisions per tile per cycle sustained, which would be 7.0 G decisions/s at eight tiles and 0.9 GHz
(1.0 G samples/s at seven decisions a sample). Throughput scales with the tile count, so the six tiles chosen below give
5.25 G decisions/s at that rate. Every stripe column gives at least one decision in every plane, so a modeler
that visits one column a cycle keeps the coder fed. What is left is overhead at block starts, plane changes and
end-of-pass entries: a 15-plane block has 43 end-of-pass entries, under 1.5% of a block with 3,000 decisions, and block
starts overlap the previous block's last plane.

Top level
=========

.. list-table::
   :header-rows: 1

   * - unit
     - place
     - function
   * - distributor
     - west strip
     - registers the coefficient pins, holds a skid FIFO, cuts precincts into blocks, assigns tiles against credits and
       drives both load chains
   * - rate allocator
     - east strip
     - tracks done events and searches each precinct's slope threshold over both request chains
   * - header builder
     - east strip
     - reads pass lengths and bodies over the chains, codes the packet header and packs bytes onto ``pkt_data``
   * - ring node
     - south margin
     - register ring node, configuration registers and the configuration and status handshakes
   * - configuration
     - south margin
     - two shadow sets in ``core_clk``, tagged per precinct
   * - reset synchronizers
     - south margin
     - one three-stage synchronizer for each reset pin

``coef_ready`` comes from a flop that depends only on the skid FIFO's fill level, so neither the 722 ps input budget nor
the ready output reaches beyond the first register. With three to five tiles enabled, blocks k and k + 3 of a precinct
always share a tile, and with six or more every block has its own, so whether a block is cut depends only on the data.

Memories
========

.. list-table::
   :header-rows: 1

   * - use
     - shape
     - per tile
     - at six tiles
     - power for IR (estimate)
   * - coefficient banks
     - ``fakeram_256x64``
     - 2
     - 12
     - 3 mW each
   * - output ring
     - ``fakeram_256x64``
     - 1
     - 6
     - 3 mW each
   * - record pool
     - ``fakeram7_64x28``
     - 2
     - 12
     - 1 mW each

The former single 256x128 buffer macro is withdrawn. A build script writes the released macro set (LEF, Liberty and the
project's simulation models) under ``build/`` without it, and the flow reads only that set. Each coefficient bank now holds
one block: 8 stripes of 32 columns, one 64-bit word per stripe column. The kit ships no model for ``fakeram7_64x28`` and
its ``fakeram_256x64`` model merges writes into the old word, so the project keeps its own simulation models of both.
The fakeram Liberty views are typical only, so a 10% derate applies to them and every figure that rests on them is an
estimate.

Floorplan
=========

Tile size
---------

A tile holds 27,224 cells at synthesis, which take 4,418 um2 once the floorplan has swapped in the scan flops, and 2,282
um2 of macros (three 16.72 x 42 um and two 14.63 x 6 um). At 54% utilization that gives the outline of 129.44 x 96.12 um
(see Die). The macros stand along the north edge, away from the channel. The two coefficient banks are mirrored so that
their pin edges face each other across a channel that holds the bank select and the modeler's read register. The output
ring faces the two stacked record macros across a second channel. Every fakeram has all its pins on one side on M4,
which runs horizontally, so macros are only mirrored, never turned. Routed, a tile holds 32,472 instances without
fillers: 26,998 logic cells, 344 clock tree cells, 1,695 hold buffers, 1,402 repair cells and port buffers, 2,028 taps
and end caps and the five memories (tile-9). Only 48 of the hold buffers stand at memory inputs, on 25 of the 294, and
the rest are on scan shift paths and register inputs. Load and request ports sit on the west and east edges, status,
scan, clock and reset on the south edge.

Die
---

At six tiles the die holds two rows of three tiles. The tile takes an aspect of 1.35 (129.44 x 96.12 um, 54% at the
floorplan and 56.8% once routed, without fillers) rather than a square, so that three tiles, two channels and the two
strips make a die of 2:1.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - tiles
     - two rows of three; at seven tiles the upper row would take the odd one
   * - channels
     - 10 um between the tiles of a row, 11.93 um between the rows
   * - row width
     - 3 x 129.44 + 2 x 10 = 408.3 um
   * - tile block height
     - 2 x 96.12 + 11.93 = 204.2 um
   * - west strip
     - 14.4 um, distributor
   * - east strip
     - 33.6 um, allocator, chain master and header builder
   * - south margin
     - 20 um, ring node, configuration, status, reset synchronizers and scan ports
   * - north margin
     - 4 um
   * - die
     - 456.3 x 228.2 um, 2:1

The lower row is mirrored about the x axis so that both rows face the central channel, where the status wires and the clock
trunk run. The distributor, allocator, header builder and chain master each have their own copy of the reset
synchronizer's last stage beside them, so that the reset does not cross the die in one cycle. The run records give the
placements that set these sizes.

Routing and power
-----------------

Tiles route signals on M2 to M6, with M1 left to the rails, and bring their supply pins out on M6. The top routes signals on M2 to M7, with M7 over
the tiles, and its supply mesh on M8 and M9, fed from a bump array. The static IR-drop budget of 3% per rail is split into
1.0% inside a tile and 2.0% at the top, because the drops of the two levels add. The power and IR checks add the estimates of 3 mW for
each ``fakeram_256x64`` and 1 mW for each ``fakeram7_64x28`` to each memory's Liberty power on the workload (2.55 mW),
so the IR analysis draws 5.55 and 3.55 mW from them (``runs/memory_power.rst``). SLVT cells are held to 28% of all cells; LVT is free.

Inside a tile the M1 and M2 rails are joined by M5 straps every 2.7 um and M6 straps every 5.4 um. The M5 pitch is set by
the record memories: they are 14.6 um wide and draw their 1 mW through the M5 straps that cross their M4 supply bars, and
at 5.4 um only two straps of each rail crossed one. The channel-edge pins stand at least 0.3 um clear of the M5 straps, and
a routing obstruction keeps M6 free of signal wires in a 0.3 um band along that edge, so that the top can land its vias
on the pins. The tile's abstract closes every layer over the tile except that band.

The top's mesh has M8 and M9 straps of 1.6 um, the widest that the rules allow beside the 2 um limit, at a pitch of
6.4 um for each pair of rails, and M7 straps of 0.544 um every 10.8 um, which cross the tiles' M6 pins. The bumps are
16 um pads at a pitch of 43.2 um, VDD and VSS in a checkerboard. The sign-off's IR analysis is fed at three points on
each M9 strap of a pad's rail under the pad (``signoff/fergana_t1.bumps.toml``, written by ``make bumps`` from the
floorplan and checked against it by ``make check-top``). M9 has about 0.4 ohm a square, so a mesh of one strap pair
every 43.2 um dropped 10.7% (``runs/top_ir.rst``).

Clock trees
-----------

Each level builds its own tree after placement, with its skew bound to 25 ps and the slew at the registers to 55 ps at the
slow corner, under the sign-off's 60 ps at the typical one. In the tile the memories hang on the register tree: after
routing their clock pins are reached 5 to 13 ps before the registers' mean of 228 ps. Port delays in the constraints count
from the registers' mean arrival, so the constraints are read again once the tree is built, and timing is repaired at
the slow and fast corners together.

The top's tree treats each tile's clock pin as a sink with an insertion delay of its own. The tree builder takes it
from the tile's timing views (``min_clock_tree_path`` and ``max_clock_tree_path``), which are written one corner a session
from the final tile with its parasitics and without a driving cell on the clock port. The tree is balanced on the slow
view, which gives 191 to 200 ps.
In top-17 the tile pins are reached at 191 to 200 ps and the top's registers at a mean of 392 ps. Flat timing of both
levels (``make flat-timing``, which also writes the arrivals on each side of the boundary) puts the tiles' port
registers at a mean of 392.4 ps against 391.7 ps at the top's registers that face them, at the slow corner. At the fast
corner the tiles' port registers come 11 ps early (236.5 against 247.5 ps), because the tiles' trees speed up more than
the top's. We keep that as the budget of the boundary at the fast corner. Every path across it keeps at least 34.7 ps of
hold there and 543.6 ps of setup at the slow corner (``runs/boundary_clock.rst``). The unit fences of the placement are removed
before the tree is built, because exclusive regions keep clock and repair buffers out of the strips where the units'
registers stand (``runs/top_clock_tree.rst``).

Implementation flow
-------------------

Both levels take the same stages, each from the database that the previous one saved: synthesis, floorplan with scan
swap and grid, placement with chain stitching, clock tree with repair, global routing with repair and detailed routing,
repair on extracted wires with fillers and SPEF, GDS, and the block views (abstract and one Liberty view for each corner,
each written in a session of its own from the constraints without drivers). A stage fails on any error, on a
constraint that matches nothing, on a constraint gap, on an unconnected supply and on any marker that the router leaves.
``tools/README.rst`` names the tool that runs each stage.

RTL freeze
----------

The RTL is frozen at commit ``e7d6f86``, where the tile frees a block's records after its body has been read. Later RTL
changes need a reason from a sign-off report, a review finding or a failing test, given in the commit that makes them.

Test and clock gating
=====================

Full scan. Each tile has two chains, one on its west half and one on its east half; the top has one chain in each clock
domain, and no chain mixes domains or ends on a synchronizer's first stage. ASAP7 scan flops have only QN, so the chains
invert. Each tile gates the clocks of its load group, its modeler and coder group and its estimator group with integrated
clock gates behind a wrapper, whose test enable is ``scan_en``.

The placement's design repair buffers ``scan_en`` by slew and capacitance only, so the number of enables that one net of
its tree drives was left to the placement. The eight-tile top of top-x8-5 was placed with two nets of 67 and 65 enables,
where the floorplan check allows 64 (``SCAN_ENABLE_FANOUT``); the continuous-integration run found it, since the
derivative's sign-off sequence has no floorplan check. After that repair, the placement now splits any net of the tree
that drives more than ``SCAN_ENABLE_FANOUT`` enables by x position into groups of at most that many, each behind a buffer
of the net driver's kind (``bound_scan_enable_fanout`` in ``flow/scan.tcl``, cells ``scan_en_boundK`` on nets
``scan_en_boundK_net``). A tree within the bound is left as it is: the placed databases of both release 1.0 levels and of
the eight-tile tile came out bit-identical with the step in, and with the bound set to 40 for a trial on the eight-tile
tile the step added 194 buffers and the floorplan check passed at 32. In the eight-tile top it added four buffers, which
made top-x8-6.

The bound is checked on the placed database only. The clock tree stage's repair reshapes the tree afterwards: counted
with the same check on the final DEFs, the widest net of the tree drives 126 enables in release 1.0's tile (tile-9), 82
in the eight-tile tile (tile-x8-1), 41 in top-17 and 64 in top-x8-6. The sign-off's electrical check passes on all of
them, and no limit of the specification bounds this fanout.

Sizing
======

``N_TILES`` is set so that the tiles and the top come nearest 208,000 placed instances, counting hold buffers. The
routed levels hold 32,472 instances a tile and 47,705 at the top without fillers (tile-9 and top-17), so six tiles give
242,537, and seven or eight would be further off. Six tiles hold 30 memories, 18 ``fakeram_256x64`` and 12
``fakeram7_64x28``.

The top holds 28,204 cells at synthesis. The header builder has 9,293, the distributor 5,295, the ring node 4,169, the
allocator 3,318, the configuration 2,981, the status unit 2,476 and the chain master 548. The reset stages, status
wire registers and the rest of the top level add 124. Repair and the port buffers add 14,052 cells at the top, most of
them on the wires between units and tiles and on the configuration's outputs. The run record "Tile count" gives the
counts by origin and by unit.

Eight-tile derivative
=====================

The eight-tile derivative builds the same ``t1_tile`` RTL eight times under the same top, with ``N_TILES`` = 8 from its
design description (``make VARIANT=x8``, settings in ``flow/x8.mk``, sign-off configuration ``fergana_t1_x8``). The
floorplan rules are release 1.0's. Of the settings only the tile's aspect, the placement of the configuration unit's
sets and the supply layer of the tile's abstract change.
Every figure below comes from the floorplan logs of tile-x8-1 and top-x8-6 unless another run is named.

Tile outline
------------

Eight tiles stand in two rows of four. The die is still two tile heights and the margins high, and 2:1, so with a tile
of height h and aspect r the strips get 2 x (2h + 20 + 11.9 + 4) - (4rh + 3 x 10) = 4h(1 - r) + 41.8 um. Release 1.0's
aspect of 1.35 would leave no room at all (a row of four 129.4 um tiles is 547.8 um long, on a die 456.3 um wide), and
the two strips of at least 10 um each need r below about 1.05. We therefore take ``TILE_ASPECT`` = 1.0, which leaves
41.8 um for the strips at any tile size.

The cells and memories are release 1.0's: 4,417.7 um2 of cells after the scan swap and 2,282.3 um2 of memories. At 54%
they need (4,417.7 + 2,282.3) / 0.54 = 12,407 um2, and the square root, 111.39 um, becomes 111.402 x 111.510 um on the
site and row grids (12,422 um2, tile-x8-1). The memory band still fits along the north edge. It takes 3 x 16.72 + 14.63
um of memories, two channels of 14 um, 3 um between the output ring and bank B and 1.5 um at each edge, 98.8 um in all,
which leaves 12.6 um of the width beside it (30.6 um in release 1.0). The band is 45 um high with its edge gap and
halo, so the logic below it has 111.4 x 66.5 um (7,409 um2) instead of 129.4 x 51.1 um (6,617 um2).

The pins follow the same rules on the new outline. The 172 chain pins of each side edge, at 0.192 um, make a band of
33.0 um centred in the logic below the memories, from 16.75 to 49.58 um (9.02 to 41.86 um in release 1.0). The 15
channel-edge pins, at 0.96 um and clear of the M5 straps, stand from 47.09 to 65.66 um with the clock at the middle of
the edge (56.11 to 74.74 um in release 1.0).

Top outline
-----------

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0 (top-17)
     - derivative (top-x8-6)
   * - tiles
     - two rows of three, 129.44 x 96.12 um
     - two rows of four, 111.40 x 111.51 um
   * - height
     - 20 + 2 x 96.12 + 11.9 + 4 = 228.14, on the row grid 228.15 um
     - 20 + 2 x 111.51 + 11.9 + 4 = 258.92, on the row grid 258.93 um
   * - channels as placed
     - 10 um in the rows, 11.93 um central
     - 9.99 um in the rows, 11.88 um central
   * - row width
     - 3 x 129.44 + 2 x 10 = 408.3 um
     - 4 x 111.40 + 3 x 10 = 475.6 um
   * - both strips
     - 2 x 228.15 - 408.3 = 48.0 um
     - 2 x 258.93 - 475.6 = 42.3 um
   * - west strip (0.3 of both)
     - 14.42 um, 3,290 um2
     - 12.69 um, 3,286 um2
   * - east strip
     - 33.59 um, 7,663 um2
     - 29.59 um, 7,662 um2
   * - die
     - 456.32 x 228.15 um, 104,109 um2
     - 517.89 x 258.93 um, 134,097 um2
   * - bumps
     - 10 x 5
     - 11 x 5

The central channel is asked at 11.9 um and the macro placer puts each tile on the track grid, which gives 11.88 um. The
strips are 12% narrower and 13% taller than in release 1.0, so their areas stay within 0.2% of release 1.0's. They do
hold more: the floorplan fences 5,970 cells in the west strip (5,295 in release 1.0) and 13,925 in the east strip
(13,159), and then moves the 1,488 cells of the configuration unit's budget and coding-pass limit sets from the south
margin to the east strip (run record "Configuration unit placement in the eight-tile derivative"). The die takes
134,097 um2, 3,903 um2 (2.8%) under the sign-off's goal of at most 138,000 um2.

The mesh keeps its pitches, 6.4 um for the M8 and M9 pairs and 10.8 um for M7, and runs over the whole die. The bump
array follows the die: 517.89 / 43.2 and 258.93 / 43.2 give 11 columns and 5 rows of 16 um pads at 43.2 um, centred,
and each pad still covers two or three M9 straps of its rail (``signoff/fergana_t1_x8.bumps.toml``).

Central channel
---------------

The central channel carries the tiles' channel-edge nets, and the derivative's is 0.05 um narrower and 67 um longer than
release 1.0's. ``scripts/channel_tracks.py`` counts, from a placed top, the nets on the channel-edge pins and those of
them that must run along the channel, because they join a pin to a cell, port or tile outside that tile's own column.
It follows each net through the buffers that the layout inserted, and takes the kind from the tile pin's name, because
the top's net names are mostly those that synthesis numbered. Against them it counts the tracks that the channel's width
gives on the horizontal signal layers of the top (M2, M4 and M6 of M2 to M7), with the pitches of the technology LEF.
A wire keeps one spacing clear of the tile outlines, and a track is lost when a wire on it would come closer than the
layer's spacing to a supply shape of the top's grid. In the channel these are the M2 rails every 0.27 um and one pair
of M6 straps. The counts below are ``make channel-tracks`` and ``make VARIANT=x8 channel-tracks`` on the placed DEFs of
top-17 and top-x8-6.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (top-17)
     - derivative (top-x8-6)
   * - channel
     - 11.93 x 408.3 um
     - 11.88 x 475.6 um
   * - channel-edge pins, nets
     - 90, 75
     - 120, 99
   * - nets along the channel: clock, reset, scan, status, other
     - 1, 1, 1, 4, 0
     - 1, 1, 1, 14, 0
   * - tracks on M2, M4, M6 less supply
     - 264 + 247 + 172 = 683
     - 262 + 246 + 171 = 679
   * - wires against tracks
     - 7 / 683 = 0.010
     - 17 / 679 = 0.025

Along the channel run the clock, the tile reset and the scan enable, each one net to all tiles, and the status nets
whose first gate at the top the placer put beyond the tile's column. The scan chains go to their ports below their own
column, and the tile number pins are tied by cells beside them. Even the derivative's 17 wires take under 3% of the
tracks, so the tracks do not limit the channel and it keeps release 1.0's 11.9 um.

Sizes
-----

``make VARIANT=x8 sizes`` counts the final layouts of tile-x8-1 and top-x8-6 by what put each cell there, with fillers
left out. The tile has the same synthesized netlist as tile-9, so the two tiles differ only by what the layout added.

.. list-table::
   :header-rows: 1

   * - cells
     - tile (tile-x8-1)
     - top (top-x8-6)
     - 8 tiles and the top
     - release 1.0, 6 tiles and the top (tile-9, top-17)
   * - logic from synthesis
     - 26,964
     - 30,096
     - 245,808
     - 189,685
   * - clock tree
     - 300
     - 444
     - 2,844
     - 2,429
   * - hold buffers
     - 1,446
     - 1,289
     - 12,857
     - 11,082
   * - repair and port buffers
     - 1,489
     - 11,031
     - 22,943
     - 22,464
   * - taps and end caps
     - 2,161
     - 5,349
     - 22,637
     - 16,847
   * - memories
     - 5
     - 0
     - 40
     - 30
   * - total
     - 32,365
     - 48,209
     - 307,129
     - 242,537

The derivative comes to 307,129 placed instances, 47.7% over the 208,000 of the requirements, where release 1.0 is 16.6%
over. That figure rested on the first estimates of 24,000 cells a tile and 16,000 at the top, and the six-tile release
stays the build nearest it. The derivative exists for the throughput of seven decisions a sample, and its size is
accepted as it is (design review, case D1). The top's own cells grew by 2,032 at synthesis (28,204 to 30,236), mostly in
the per-tile parts of the distributor (+675), the status counters (+511) and the allocator (+505), and its repair cells
fell from 13,851 to 10,804, because the strips are taller and the configuration's budget and coding-pass limit sets sit
beside their consumers.

The top by unit, from the same count (cells at synthesis, and placed cells with the repair, hold and clock cells that
carry the unit's name):

.. list-table::
   :header-rows: 1

   * - unit
     - synthesis, top-17
     - synthesis, top-x8-6
     - placed, top-17
     - placed, top-x8-6
   * - header builder
     - 9,293
     - 9,554
     - 10,452
     - 10,546
   * - distributor
     - 5,295
     - 5,970
     - 6,723
     - 7,289
   * - ring node
     - 4,169
     - 4,203
     - 5,075
     - 5,990
   * - allocator
     - 3,318
     - 3,823
     - 3,625
     - 4,088
   * - configuration
     - 2,981
     - 2,995
     - 5,904
     - 4,249
   * - status
     - 2,476
     - 2,987
     - 2,665
     - 3,156
   * - chain master
     - 548
     - 548
     - 917
     - 934
   * - top level
     - 124
     - 156
     - 7,665
     - 6,608
   * - total
     - 28,204
     - 30,236
     - 43,026
     - 42,860

Speed grade at 1.0 GHz
======================

The 1.0 GHz grade is the eight-tile build with ``core_clk`` at 1.000 ns in ``func`` (``make VARIANT=x8_1g``, settings
in ``flow/x8_1g.mk``, sign-off configurations ``t1_tile_1g`` and ``fergana_t1_x8_1g``). The RTL, the tile outline,
the die, the pins, the memory band, the grid and every other limit are release 1.1's, and the port budgets stay in
absolute time (722 ps west, 500 ps east, 5 ns on the ring), because the wires outside the block do not get faster.
Only the constraint files differ from the 0.9 GHz ones, in their period. The bench's figures are in cycles, so the
workload gives 0.9937 decisions per tile per cycle and the mixed-size load 7.2121 decisions a cycle at eight tiles,
which is 7.2 G decisions/s at 1.0 GHz. Every figure below is from tile-1g-2 and top-1g-8 unless another run is named.

Each lever of the grade is a setting that only ``flow/x8_1g.mk`` gives, so releases 1.0 and 1.1 take the same code
paths as before and rebuild bit for bit.

Budget
------

Release 1.1's tile had 102 ps of setup slack at 1.111 ns, so about -9 ps was expected at 1.000 ns. Synthesis at the new
period gave a netlist of the same area within 0.6%, and the tile placed at +66.8 ps and signed off at +69.4 ps without
any lever. The tile's synthesized cells need only 53.7% of release 1.1's outline, which the grade keeps
(``TILE_OUTLINE``); its first run, tile-1g-1, took an outline of 111.19 x 111.24 um from its own area and would have
moved every pin.

At the top the margins that matter sit on the edges. The west input has 1000 - 722 - 33 = 245 ps for the pin-to-register
path, less the register's setup and the clock skew between the input's reference register and the skid register. In
top-x8-6 at 1.111 ns that path is an input buffer and nine hold buffers, 214 ps at SS. In the grade the skid registers
are clocked 30 ps before the input's reference register at SS and 42 ps after it at FF (top-1g-8), so hold at FF needs
delay on the path that setup at SS then pays for, and each stage's hold repair padded it further. The west edge is
bound by hold at FF, not by distance. Release 1.1's placement settings on the grade's tile (top-1g-9, a placement for
this comparison) placed the west inputs at +94.2 ps before the tree, and failed elsewhere: die-crossing scan hops in the
mission mode (-299.1 ps into the distributor) and the allocator (-94.7 ps), whose repair buffers the unit fences had
pulled back into the strips.

Placement levers
----------------

The top's placement takes five levers, in this order:

* Edge fences (``EDGE_FENCES``). The cells between each port group and its first registers, registers included, stand
  in a fence 6 um deep in the strip opposite the group's pins and 10 um beyond the pin band. The west fence holds the
  coefficient inputs with ``coef_ready`` (71 cells), the east fence the packet stage with the logic that ``pkt_ready``
  reaches (379 cells). A fence across a whole strip cut the header builder in two and overflowed the east strip at its
  south end (top-1g-4), so the fences stay shallow.
* Chains by groups of flops (``SCAN_GROUP_GAP`` = 50 um). Release 1.1's chains climb one half of the die's flops and
  come back down the other, sweeping each band of rows, so a chain crosses between the strips in most bands, and each
  crossing is a mission-mode path into an SI pin (-299 ps before repair). The setting was meant to sweep each strip as
  a group of its own. At stitching, however, the flops along the south margin leave no gap of 50 um between the strips,
  so each chain is one group swept in bands across the whole die, and the core chain still crosses 52 times (47 with
  release 1.1's order). The placement's setup repair buffers these hops, and the lever is listed as open in
  ``runs/signoff_1g.rst``.
* Buffer trees join a unit fence only as a whole (``REFENCE_BUFFER_TREES``). One buffer at a time, a chain of repair
  buffers between two strips was drawn into the strip at its end, which left the long wire unbuffered (top-1g-3,
  -3,139 ps).
* The unit fences leave the edge fences alone, so that the units' swapped flops return to their strips and not to the
  edge fence of their unit (top-1g-2 and top-1g-5 overflowed the edge fence).
* Setup repair at placement (``PLACE_SETUP_MARGIN`` = 0), after the fences are restored, so that the placed timing shows
  what sizing and buffering leave.

Top-1g-8 placed at +25.1 ps with no overflow, and the coefficient inputs at +177.9 ps against +94.2 ps with release
1.1's settings. The worst path by class at placement and on the final levels is in ``runs/signoff_1g.rst``
(``make VARIANT=x8_1g path-classes``).

Hold in the shift mode
----------------------

The stages repair hold with ``scan_en`` free, in the shift mode, whose setup is met many times over at 10 ns, so that
repair cannot see the mission mode's setup. It also pads ends that meet hold narrowly. On top-1g-6 it put eight buffers
on coefficient inputs that needed four, and the west inputs missed setup by 11 ps. The grade's top mends only the ends
that miss in the shift mode (``HOLD_MISSED_ONLY``), and the mission-mode rounds, which see setup, keep their padding.
The top's hold buffers fell from 1,289 in top-x8-6 to 757.

Threshold, size and IR drop
---------------------------

SLVT went only where the repair needed it: 154 of 29,834 cells in the tile (0.52%), 2,311 of 44,079 at the top (5.24%),
3,543 of 282,751 over the chip (1.25%, limit 28%). At the top it sits on the status and configuration crossings, which
the ring's bound holds to one core period, and on the distributor, and not on the tiles' boundary.

The tile's drop was 0.82% of its 1.0% in release 1.1. With the memories' power at 3.34 and 1.12 mW it came to 0.912%
(6.38 mV) in the tile's whole run, as the budget expected, so the tile keeps release 1.1's mesh (M5 straps at 2.7 um).
The sign-off's drop check reads routed nets only, so the drop was measured on the first routed tile and not at
placement.

Scan enable tree
----------------

The grade holds the bound of 64 enables a net through the clock tree and routing stages (``SCAN_ENABLE_FANOUT`` in
their settings). Each stage splits again any net that its repairs left over the bound, after those repairs: the top's
tree stage found two nets of 96 and 95 enables and split them behind four buffers. ``make scan-enable-final`` checks the
final layouts of both levels (64 in the tile, 64 at the top), and ``make scan-enable-final-bad`` shows it failing on a
copy of the tile in which every enable hangs on one net. The released layouts keep the trees they have.

Sizes
-----

The grade adds no spare cells. Every cell of its final layouts is synthesized logic, clock tree, repair, hold, tap or
tie, as ``make VARIANT=x8_1g sizes`` counts them by what put each cell there (fillers left out), and the scan runs cover
every flop of both final netlists.

.. list-table::
   :header-rows: 1

   * - cells
     - tile (tile-1g-2)
     - top (top-1g-8)
     - 8 tiles and the top
     - release 1.1, 8 tiles and the top (tile-x8-1, top-x8-6)
   * - logic from synthesis
     - 26,326
     - 30,102
     - 240,710
     - 245,808
   * - clock tree
     - 312
     - 364
     - 2,860
     - 2,844
   * - hold buffers
     - 1,683
     - 757
     - 14,221
     - 12,857
   * - repair and port buffers
     - 1,513
     - 12,856
     - 24,960
     - 22,943
   * - taps and end caps
     - 2,161
     - 5,349
     - 22,637
     - 22,637
   * - memories
     - 5
     - 0
     - 40
     - 40
   * - total
     - 32,000
     - 49,428
     - 305,428
     - 307,129

The grade comes to 305,428 placed instances, 46.8% over the requirements' 208,000, like release 1.1 (design review,
case D1). The tile's logic from synthesis is 638 cells smaller than release 1.1's and the top's 6 cells larger. At the
top the repair and port buffers rose by 1,825 and the hold buffers fell by 532.

.. list-table:: The top by unit (cells at synthesis, and placed cells with the repair, hold and clock cells that carry
   the unit's name)
   :header-rows: 1

   * - unit
     - synthesis, top-x8-6
     - synthesis, top-1g-8
     - placed, top-x8-6
     - placed, top-1g-8
   * - header builder
     - 9,554
     - 9,586
     - 10,546
     - 10,603
   * - distributor
     - 5,970
     - 6,038
     - 7,289
     - 7,358
   * - ring node
     - 4,203
     - 4,201
     - 5,990
     - 5,818
   * - allocator
     - 3,823
     - 3,802
     - 4,088
     - 4,042
   * - configuration
     - 2,995
     - 3,218
     - 4,249
     - 5,100
   * - status
     - 2,987
     - 3,215
     - 3,156
     - 3,411
   * - chain master
     - 548
     - 555
     - 934
     - 911
   * - top level
     - 156
     - 155
     - 6,608
     - 6,836
   * - total
     - 30,236
     - 30,770
     - 42,860
     - 44,079

Low-power revision of the 1.0 GHz grade
=======================================

The low-power revision is the 1.0 GHz grade with its memories clocked through gates (``make VARIANT=x8_1g_lp``,
settings in ``flow/x8_1g_lp.mk``, sign-off configurations ``t1_tile_1g_lp`` and ``fergana_t1_x8_1g_lp``). Period,
corners, port budgets, outlines, die, pins and every limit of the grade stand, and two goals are new: at most 25.0 mW a
tile and 210 mW at the top on the workload runs that the limits name. The RTL change is selected by the define
``T1_MEMORY_CLOCK_GATES``, which only the revision's design descriptions give, and every layout lever is a setting of
``flow/x8_1g_lp.mk``, so releases 1.0 to 1.2 build as before. Figures below are from tile-lp-3 and top-lp-2 unless
another run is named.

Where the power went
--------------------

The power check's instance table, grouped by cell, shows where the grade's 298.1 mW went (``make VARIANT=x8_1g
power-checks power-table``, ``runs/power_1g.rst``). In the tile, the memories draw 26.36 mW, of which 12.26 mW are the
specification's estimates and 13.46 mW the clock energy of their views: the views charge 1.345 pJ on every edge of
``clk``, so each memory draws 2.69 mW whether it is read or not. The tile's logic takes 9.41 mW, most of it in the
flops' clock pins (sequential 5.79 mW, clock tree 2.29 mW). Leakage is 0.04 mW in the cells at TT, so a slower threshold
saves little there. The top's own logic takes 11.98 mW, 8.05 mW of it in flops.

Memory clock gates
------------------

Each memory wrapper clocks its macro through ``t1_memory_clock_gate``, an ``ICGx8DC`` whose enable is the registered
term that drives ``ce_in``. The smallest gate would drive the 25 fF pin with about 220 ps of slew at TT; the ``x8DC``
size gives 31 ps at TT into 25 fF and 44 ps of delay at SS, and the tree builder sizes it to its SLVT flavour. The memories are on no scan chain, so the gate's test enable
is tied low and the memories see edges in ``shift`` only where their ``ce_in`` registers enable them. The clock tree
builder balances the gate's branch against the registers, so the memory pins stand 5.5 to 10.8 ps before the
registers' mean arrival at SS in tile-lp-3, as they stood 3.9 to 8.5 ps before it in tile-1g-2.

A gated memory keeps its word after a cycle without an enable, while the kit's model gives x, so every reader takes
``rd_out`` only in the cycle after its read. Assertions in the coefficient buffer, the record reader, the readback and
the estimator state it, and the output ring and record pool assert that a granted read enables the macro on the next
edge (``scripts/reader_assertions.py``, with a mutant for each assertion). The read latency of the final tile netlist
stays two cycles (``make VARIANT=x8_1g_lp latency-final``).

On the workload the gates pass 12.85% of the edges to each coefficient bank, 2.18% to the output ring and 0.80% to each
record memory (``scripts/gate_activity.py``). The first routed tile with the gates, tile-lp-1, drew 23.38 mW against
35.77 mW; the memories' views fell from 14.10 to 1.45 mW, and the clock group rose by 0.31 mW with the five gates.

Threshold
---------

The grade kept RVT out of every stage. In the revision the tile's placement and repairs may use RVT, the clock tree
stays on LVT (``CTS_DONT_USE``), and after the tree's repairs ``relax_thresholds`` (``flow/threshold.tcl``) gives RVT to
every cell with 80 ps of setup slack and takes it back, round by round, from every cell on a path that falls under
60 ps. The top keeps the grade's cell lists and takes RVT only from ``relax_thresholds`` (80 ps, back under 40 ps),
because with RVT free its hold repair put RVT buffers on the west inputs, which take 2.5 times as long at SS as at FF
against 1.65 for the grade's LVT buffers, and top-lp-1 missed the inputs by 6.2 ps. A tree of RVT buffers (tile-lp-2)
saved another 0.35 mW a tile but took 48 ps more insertion and more hold buffers in front of the memories, so it was
not taken.

.. list-table:: Threshold flavours of the final layouts (``scripts/slvt_units.py``)
   :header-rows: 1

   * - level
     - cells
     - RVT
     - LVT
     - SLVT
     - SLVT in the grade
   * - tile (tile-lp-3)
     - 31,616
     - 84.1%
     - 14.1%
     - 1.81%
     - 0.52%
   * - top (top-lp-2)
     - 45,501
     - 55.8%
     - 38.9%
     - 5.36%
     - 5.24%
   * - 8 tiles and the top
     - 298,429
     - 79.8%
     - 17.9%
     - 2.35%
     - 1.25%

The slower cells cost the tile slack where it had it: the MQ coder's byte stage went from +69.9 to +44.2 ps, the
estimator from +78.3 to +40.4 ps and the modeler from +68.1 to +38.0 ps at SS on the final tile. The tile signed off at
+47.5 ps. The top's worst classes are the west inputs, at +41.1 ps in the final stage against +11.7 ps in top-1g-8.

Buffers that serve no path
--------------------------

The tile's hold repair in ``shift`` mends only the ends that miss (``HOLD_MISSED_ONLY``), as the grade's top does, and
the tile's hold buffers fell from 1,683 to 718. Those buffers drew 0.12 mW in tile-1g-2, so the lever counts for area
more than power.

The west inputs' hold buffers come from the port delays' reference, which the constraints take as the register whose
arrival lies nearest the mean at every corner, elsewhere on the die (a register of the chain master in top-lp-2's final
session). The skid registers' branch of the tree shares only its first two buffers with it, and for an input port the
timer credits no common path, so the 5% derates on both branches set hold at FF and setup at SS against each other. On the final layouts the skid registers
stand 10.7 ps after the mean at SS and 0.8 ps after it at FF in top-lp-2, against 13.8 and 8.3 ps in top-1g-8, and the
inputs' path is five LVT hold buffers (145 ps at SS) against seven (151 ps). One branch shared with the reference
register was not built, because the constraints choose that register among all registers and it lies far from the west
strip. A leaf span of 20 um at the tree (``CTS_MAX_DIAMETER``) was tried on top-lp-1's placement and put the skid
registers 13.8 ps before the mean at FF, with 33 more tree buffers, so it was not taken.

The scan hops between the top's strips serve the scan inputs' setup in ``func`` (design review, case L2). The chains
are stitched as in the grade, so the hops and their buffers stay, and no saving is counted for them.

Clock tree and hold at the memories
-----------------------------------

The tile's tree has 302 buffers in up to seven levels against 312 in up to six in tile-1g-2, and its insertion at the
tree stage is 209 to 219 ps against 234 to 244 ps. Its power is 2.32 mW against 2.29 mW, the gates included.

Every hold buffer between a memory input and its register counts once in ``make VARIANT=x8_1g_lp memory-hold``: 192 in
tile-lp-3 on 180 of the 294 inputs, against 451 on 169 in tile-1g-2. The grade's shift-mode repair had padded the
registers' outputs that also feed a scan input, which served the memories' hold as well; in the revision the mission
mode's repair puts one buffer at the memory pin instead. The reads out of the memories keep their margin at SS: the
bank-select read +594.2 ps (grade +621.1), the output ring read +627.3 ps (+649.7) and the record read +518.4 ps
(+546.6); the memory inputs' hold at FF is +15.4 ps (+18.1).

Sizes
-----

``make VARIANT=x8_1g_lp sizes`` counts the cells of the final layouts by what put them there, fillers left out. The
revision adds no spare cells either.

.. list-table::
   :header-rows: 1

   * - cells
     - tile (tile-lp-3)
     - top (top-lp-2)
     - 8 tiles and the top
     - the grade, 8 tiles and the top (tile-1g-2, top-1g-8)
   * - logic from synthesis
     - 27,125
     - 30,178
     - 247,178
     - 240,710
   * - clock tree
     - 302
     - 372
     - 2,788
     - 2,860
   * - hold buffers
     - 718
     - 757
     - 6,501
     - 14,221
   * - timing repair
     - 3,114
     - 13,931
     - 38,843
     - 21,845
   * - port buffers
     - 357
     - 263
     - 3,119
     - 3,115
   * - taps and end caps
     - 2,161
     - 5,349
     - 22,637
     - 22,637
   * - memories
     - 5
     - 0
     - 40
     - 40
   * - total
     - 33,782
     - 50,850
     - 321,106
     - 305,428

The revision comes to 321,106 placed instances, 54.4% over the requirements' 208,000 (design review, case D1), and
15,678 more than the grade. The tile's hold buffers fell by 965, but its synthesized logic grew by 799 cells and its
timing repair by 1,958, and the top's timing repair grew by 1,334. The repair cells were not read by cause.

.. list-table:: The top by unit (cells at synthesis, and placed cells with the repair, hold and clock cells that carry
   the unit's name)
   :header-rows: 1

   * - unit
     - synthesis, top-1g-8
     - synthesis, top-lp-2
     - placed, top-1g-8
     - placed, top-lp-2
   * - header builder
     - 9,586
     - 9,733
     - 10,603
     - 10,785
   * - distributor
     - 6,038
     - 6,031
     - 7,358
     - 7,447
   * - ring node
     - 4,201
     - 4,208
     - 5,818
     - 5,940
   * - allocator
     - 3,802
     - 3,797
     - 4,042
     - 4,117
   * - configuration
     - 3,218
     - 3,220
     - 5,100
     - 5,113
   * - status
     - 3,215
     - 3,177
     - 3,411
     - 3,365
   * - chain master
     - 555
     - 553
     - 911
     - 944
   * - top level
     - 155
     - 155
     - 6,836
     - 7,790
   * - total
     - 30,770
     - 30,874
     - 44,079
     - 45,501

Segmentation symbols: functional ECO of the low-power revision
===============================================================

Release 1.4 adds the code-block style's segmentation symbols, selected by a new ring register ``STYLE`` (0x04, bit 0
``SEGMARK``) that travels with the configuration set, to release 1.3 as an ECO on its routed layouts (``make
VARIANT=x8_1g_segmark``, settings in ``flow/x8_1g_segmark.mk``, sign-off configurations ``t1_tile_1g_segmark`` and
``fergana_t1_x8_1g_segmark`` with release 1.3's limits). The interface document gives the function and the coder
document the insertion at the FIFO's read side. The frozen design's RTL and benches stay locked; the changes are
patches in ``eco/``, and the ECO's stages start from release 1.3's final databases as make rebuilds them. The ECO
note (``doc/eco.rst``) gives the patch by register and cone, the stages, the figures against the ECO's goals, the
equivalence results and every bench change.

The ECO's own targets are goals of both sign-off configurations: cells added and cells removed each at most 2% of the
level's placed cells, no start cell moved that the ``[frozen]`` table does not list, and at most 5% of the start's nets
routed again. The ``[frozen]`` tables are generated from the netlist patch's change lists (``make frozen-except``).

Budget. The new logic is 10 flops in the tile (the block table's six flags and the block's copy, the 3-bit symbol
count) and 4 at the top (``STYLE``, its snapshot bit and the two set copies). The cones that the patch copies are
larger: the MQ coder's entry registers and the FIFO's read pointer and fill take most of the tile's 551 cells. A
``STYLE`` write starts its update through the ring node's dirty flag a ring cycle later, because starting it at once
changes the start term of all 448 snapshot registers, whose cones would have been 1,837 cells, 4.0% of the top.
Throughput on the workload moves from 0.9952 to 0.9953 decisions per tile per cycle in the tile and from 0.9937 to
0.9932 at the top with the bit on, 0.35% and 0.42% fewer samples a cycle (``make VARIANT=x8_1g_segmark
segmark-throughput``), well above the 0.973 bar.
