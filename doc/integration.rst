================
Chip integration
================

``fergana_t1`` is delivered as a hard block in three builds of the same RTL. Release 1.0 has six coder tiles inside
and was signed off as run top-17 with tile-9 in every tile position. ``make handoff`` writes its bundle to
``build/handoff/``. Release 1.1 adds the eight-tile derivative, signed off as run top-x8-6 with tile-x8-1 in every tile
position, whose bundle ``make VARIANT=x8 handoff`` writes to ``build/x8/handoff/``. Release 1.2 adds the 1.0 GHz
speed grade, the eight-tile build laid out again at a core period of 1.000 ns, as top-1g-8 with tile-1g-2 in
every tile position, and ``make VARIANT=x8_1g handoff`` writes its bundle to ``build/x8_1g/handoff/``. Each bundle
holds the block's views: GDS, LEF, Liberty at the SS, TT and FF corners, netlist, SPEF, DEF, one SDC for each mode and
the scan chains. This document gives what the chip needs to place, power, clock, reset, constrain and test the block.
The sections below describe release 1.0. The section on the eight-tile derivative gives the figures in which the
derivative differs, and the section on the 1.0 GHz grade those in which the grade differs from the derivative.
Formats and registers are in the interface document.

Outline and orientation
=======================

The block is a rectangle of 456.32 x 228.15 um (104,109 um2, top-17) with its origin at the lower left corner. As
delivered (orientation N) the coefficient input is on the west edge, facing the wavelet engine, the packet output on the
east edge, facing the packetizer, and clocks, resets, the register ring and scan on the south edge. The north edge has
no pins. The pins lie on M4 (horizontal) on the west and east edges and on M5 (vertical) on the south edge, and the mesh
straps follow the preferred directions of M8 and M9. Mirroring about either axis keeps all of these on their layers'
directions, but turning by 90 degrees does not, so the block must not be rotated.

Pins
====

Every signal pin is a fixed 0.024 x 0.084 um shape at a pitch of 0.96 um, from the DEF of top-17.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - span (um)
     - groups
   * - west
     - M4
     - 70
     - y = 88.96 to 155.20
     - ``coef_band[1:0]``, ``coef_data[63:0]``, ``coef_desc``, ``coef_last``, ``coef_ready``, ``coef_valid``
   * - east
     - M4
     - 71
     - y = 88.48 to 155.68
     - ``pkt_bytes[2:0]``, ``pkt_data[63:0]``, ``pkt_first``, ``pkt_last``, ``pkt_ready``, ``pkt_valid``
   * - south
     - M5
     - 109
     - x = 223.84 to 327.52
     - ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in_*`` (50), ``ring_out_*`` (50),
       ``scan_en``, the top's own chains ``scan_in[13:12]`` and ``scan_out[13:12]``
   * - south
     - M5
     - 24
     - x = 75.76 to 82.48, 215.20 to 221.92 and 354.64 to 361.36
     - the four tile chains of each tile column, below that column
   * - north
     -
     - 0
     -
     -
   * - over the block
     - M9
     - 71 a rail
     - full height
     - ``VDD`` and ``VSS`` straps

Layers over the block
=====================

The tiles route signals on M2 to M6 and the top on M2 to M7 (``signoff/fergana_t1.limits.toml`` sets M7 as the top
signal layer and M9 as the top supply layer). M8 and M9 carry the block's supply mesh. The abstract therefore closes M1
to M9 over the whole outline, and the chip routes no signal across the block. Chip wires go around it, and the chip's
supply comes down onto the M9 straps from the pad layer. The supply pins of the abstract have shapes on M9 only. The
supply metal that reaches the outline on M1, M2, M6 and M8 (row rail ends and strap ends) is obstruction in the
abstract, so the chip's router sees it but never takes it for a supply connection.

Hand-off bundle
===============

``make handoff`` copies the views of both levels from the final build into ``build/handoff/``, together with the
memory views that the tile was built with, and lists every file with its sha256 in ``MANIFEST.txt``. The eight-tile
derivative (``make VARIANT=x8 handoff``) writes the same bundle under ``build/x8/handoff/``.

.. list-table::
   :header-rows: 1

   * - folder
     - contents
   * - ``fergana_t1/``
     - GDS, LEF, Liberty at SS, TT and FF, netlist with and without physical-only cells, SPEF, DEF, an SDC for each
       mode, scan chains
   * - ``t1_tile/``
     - the same views of the tile
   * - ``macros/``
     - LEF and Liberty of ``fakeram_256x64`` and ``fakeram7_64x28``, as released to the tile's flow
   * - ``timing/``
     - the read-back of the views against the flow's slacks

Each abstract has its supply pins only on the layer where its parent joins them. For the block that is M9, as above.
For the tile it is M6, where the top's M7 straps take the supply, and the tile's M1 and M2 rail ends are obstruction.
In release 1.0 only the bundle's copies are trimmed this way. The tile's abstract that release 1.0's top flow reads
keeps its rail ends as pins, because the top's routing changes without them and the release layouts must stay as
signed off. The derivative's flow writes the tile's abstract with its supply pins on M6 only, and top-x8-6 was routed
against that abstract. Its bundle therefore takes the tile's abstract from the build as it is and does not trim it
again. The block's abstract is trimmed to M9 for the bundle in both builds.
The read-back times the tile with the memories' Liberty from ``macros/`` and the top with the tile's Liberty from
``t1_tile/``, so that the bundle times without the build (the standard cells come from the kit). It must equal the
flow's worst slacks to 1 ps in both modes at SS and FF.

``make handoff`` also checks the supply pins of both abstracts with ``scripts/check_supply_pins.py``. The check
fails on a supply pin shape on any layer other than the join layer, on a supply pin with no shape on the join layer,
and on supply metal of the layout's own abstract that is neither pin nor obstruction in the trimmed one. ``make
abstract-bad`` (also run by ``make handoff-bad``) shows it failing on three bad copies of the tile's abstract: with one
M1 rail end put back into ``VDD``, with the ``VSS`` shapes removed, and with the M1 obstruction removed.

Power
=====

The mesh has straps of 1.6 um on M8 (horizontal) and M9 (vertical), VDD and VSS alternating so that each rail has one
strap every 6.4 um. On M9 the VSS straps are centred at x = 2.0 + 6.4k um and the VDD straps at x = 5.2 + 6.4k um,
for k = 0 to 70, over the full height. These straps are the supply pins of the block. Below them, M7 straps every 10.8
um take the supply down to the tiles' M6 pins.

The sign-off's IR analysis assumed a bump array over the block and fed the mesh only there
(``signoff/fergana_t1.bumps.toml``, written by ``scripts/bump_sources.py`` from the floorplan). The bumps are 16 um
pads at a pitch of 43.2 um in ten columns from x = 33.76 um and five rows from y = 27.675 um. The bump at
(33.76, 27.675) is VDD, and the rails alternate in both directions, 25 bumps each. Each bump feeds every strap of its
rail under its pad at three points, 186 points a rail. The chip must provide bumps at these places, or a grid at
least as stiff, because the drop at the top depends on where the mesh is fed. The run record *IR drop of the top*
shows how much: with one strap pair every 43.2 um the same analysis read 10.7%. The block draws 203.9 mW at the typical
corner on the workload (top-17, an estimate), about 290 mA a rail or 12 mA a bump.

The specification allows a static drop of 3% per rail, shared as 1.0% inside a tile and 2.0% at the top (the
``ir_drop_pct`` limits of both levels), counted from the bump points as ideal sources.

.. list-table::
   :header-rows: 1

   * - rail
     - tile (tile-9)
     - top (top-17)
     - together
     - left of the 3%
   * - VDD
     - 0.802% (5.61 mV)
     - 1.103% (7.72 mV)
     - 1.905%
     - 1.095% (7.7 mV at 0.7 V)
   * - VSS
     - 0.773% (5.41 mV)
     - 1.086% (7.60 mV)
     - 1.859%
     - 1.141% (8.0 mV)

Sign-off includes no drop above the bump points. Whatever the chip adds there (package, bumps, its own grid) must fit
in the last column if it counts against the same 3%.

Clocks
======

``core_clk`` (1.111 ns in the functional mode, 10 ns in scan shift) and ``ring_clk`` (10 ns in both modes) enter on
the south edge at x = 223.84 and 225.76 um. The insertion delays below are the clock tree paths of the top's Liberty
views (top-17) for a rising edge with 20 ps of transition at the pin. For ``core_clk`` they cover the registers inside
the tiles as well as the top's own.

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` min / max (ps)
     - ``ring_clk`` min / max (ps)
   * - SS
     - 340.6 / 381.9
     - 94.5 / 104.7
   * - TT
     - 256.8 / 291.1
     - 71.7 / 79.6
   * - FF
     - 207.8 / 243.1
     - 58.2 / 65.4

The pins load the chip's tree with 2.3 to 2.8 fF (``core_clk``) and 4.6 to 5.0 fF (``ring_clk``). The slow view
gives a minimum period of 1,034 ps for ``core_clk``.

The two clocks are asynchronous, and the block needs no phase or frequency relation between them. Every crossing is a
four-phase handshake through synchronizers with its data held, and the block's constraints bound those data paths to
one core period in place of timing between the clocks. The chip should declare the two clocks asynchronous. The
benches ran ``ring_clk`` at 9.961 to 10.083 ns against 1.111 ns, and the scan shift simulation at 12.5 ns against
10 ns.

Resets
======

``core_rst_n`` and ``ring_rst_n`` are active low and may be asserted and released at any time. Each feeds only the
first stage of a three-stage synchronizer in its own domain, and the constraints bound the pin to that stage within
one period of its clock, with no hold check. In the timing session of top-17 described under Port budgets,
``core_rst_n`` reaches its first stage with 1,015 ps of its 1,111 ps to spare at SS. From the third edge after a pin
falls until the second edge after it rises, the handshake outputs of its domain are low and no port of that domain
takes a transfer. At power-up the outputs of a domain are undefined until the third
edge of its clock after its pin is first low, and the chip must ignore them until then.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``core_rst_n``
     - Every core unit and every tile returns to its reset state, and blocks, records and packets in flight are lost. A
       packet cut short never gets its ``pkt_last``, and the next packet starts with ``pkt_first``. At release the core
       asks the ring node for a full configuration reload, and ``coef_ready`` stays low until it is taken (39 core
       cycles after release in ``make reset-x-top`` on the final netlists of tile-9 and top-17). The distributor then
       drops data beats up to the next descriptor and counts them in ``DROPPED``.
   * - ``ring_rst_n``
     - The configuration registers return to their reset values, the status counters of the ring domain are cleared,
       and a message inside the node is lost. ``ring_in_ready`` stays low until the node has left reset, and at release
       the node sends its whole configuration to the core. Core traffic goes on, and precincts already tagged keep their
       configuration.

The top testbench held ``core_rst_n`` low for eleven core cycles in mid-traffic (run ``core_reset``), and the
four-state reset run held both pins low for 16 ring cycles (141 core cycles) from power-up. Shorter pulses were not
tested.

Port budgets
============

A budget is the share of the period left to the chip outside the block, counted from the mean clock arrival at the
block's port registers. Every port was constrained with a ``BUFx2_ASAP7_75t_L`` driver and a 10 fF load, and hold with
a zero delay outside. Budgets are from ``constraints/fergana_t1.sdc`` and the ``timing.port`` entries of
``signoff/fergana_t1.toml``. The slacks come from a timing session on the final netlist of top-17 with the sign-off's
extracted wires and the tile's views. It reads within 5 ps of the sign-off run, which gives +86.0 ps at
``coef_data[42]``, +120.9 ps at ``coef_ready`` and +46.5 ps of hold at ``pkt_data[12]``.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - functional
     - shift
     - setup slack, functional, SS
     - hold slack, functional, FF
   * - ``coef_*`` inputs
     - ``core_clk``
     - 722 ps
     - 5 ns
     - +81.6 ps
     - +32.2 ps
   * - ``coef_ready``
     - ``core_clk``
     - 722 ps
     - 5 ns
     - +125.3 ps
     - +103.3 ps
   * - ``pkt_ready``
     - ``core_clk``
     - 500 ps
     - 5 ns
     - +110.8 ps
     - +31.6 ps
   * - ``pkt_*`` outputs
     - ``core_clk``
     - 500 ps
     - 5 ns
     - +335.4 ps
     - +43.8 ps
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_ready``
     - ``ring_clk``
     - 5 ns
     - 5 ns
     - +3,839.6 ps
     - +12.9 ps
   * - ``ring_in_ready``, ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - 5 ns
     - 5 ns
     - +4,662.9 ps
     - +73.2 ps
   * - ``scan_en``, ``scan_in``
     - ``core_clk``, and ``ring_clk`` for ``scan_en`` and ``scan_in[13]``
     - half the period
     - 5 ns
     - +102.7 ps
     - +37.5 ps
   * - ``scan_out``
     - as ``scan_in``
     - half the period
     - 5 ns
     - +238.9 ps
     - +63.0 ps

In the functional mode ``scan_en`` is held at 0 by the constraints, so the chip must keep it low. The coefficient
input keeps the specification's 722 ps because the wavelet engine sits across the die. Both its pins and its ready
meet a flop first, and ``coef_ready`` depends only on the fill level of the skid FIFO.

Scan
====

The block has 14 chains and full scan. No chain mixes the clock domains. Every clock gate inside the tiles has
``scan_en`` on its test enable, so the gated groups shift. ASAP7 scan flops have only QN, and on the final netlists
every chain inverts from ``scan_in`` to ``scan_out``. The lengths are from ``make scan-tile scan-top`` on the final
netlists of tile-9 and top-17, which shifted every chain without error.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops a chain
   * - 0 to 11, chain k of tile t on bit 2t + k
     - ``core_clk``
     - 3,221
   * - 12, the top's core logic
     - ``core_clk``
     - 6,057
   * - 13, the ring node and configuration registers
     - ``ring_clk``
     - 1,079

The shift mode times every chain at 10 ns on both clocks (100 MHz), so the longest chain loads in 60.6 us. The
simulation held both reset pins low while shifting. Capture is timed only as the functional mode.

Register ring
=============

The block is one node of the chip's daisy-chained register ring, clocked by ``ring_clk``. Messages are 48 bits with a
valid/ready handshake in each direction (``ring_in_*`` from the upstream node, ``ring_out_*`` to the downstream one),
and the register map is in the interface document. The netlist is built with ``NODE_ID`` = 1, the default of the RTL.
Another node number needs a new synthesis. The node takes at most one message a ring cycle and keeps that rate while
the downstream node takes its messages, except that a read of a status register holds ``ring_in_ready`` low until the
core has answered. Messages for other nodes pass unchanged and
in order.

Eight-tile derivative
=====================

The derivative builds the same top RTL with eight tiles in two rows of four (``FT_N_TILES`` = 8 in its design
description, ``make VARIANT=x8``, settings in ``flow/x8.mk``). Its ports are release 1.0's except that ``scan_in`` and
``scan_out`` have 18 bits. Its pin shapes and pitch, pin layers and edges, orientation rules, layers over the block,
constraints, port budgets, clock relation, resets and register ring are those of release 1.0, so the sections above
apply to it except for the figures given here. They come from the final layouts
of tile-x8-1 and top-x8-6 under ``build/x8/`` unless another run or target is named.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0 (top-17)
     - derivative (top-x8-6)
   * - outline
     - 456.32 x 228.15 um, 104,109 um2
     - 517.89 x 258.93 um, 134,097 um2
   * - tiles
     - six in two rows of three, 129.44 x 96.12 um (tile-9)
     - eight in two rows of four, 111.40 x 111.51 um (tile-x8-1)
   * - tile columns (x)
     - 14.45 to 143.89, 153.89 to 283.33 and 293.33 to 422.77 um
     - 12.72 to 124.12, 134.11 to 245.51, 255.50 to 366.91 and 376.90 to 488.30 um
   * - the top's own cells, synthesis and placed (sign-off runs fergana_t1 and fergana_t1_x8)
     - 28,204 and 43,026
     - 30,236 and 42,860

The pins below are read from the DEF of top-x8-6. Column c holds tiles c and c + 4, and its four tile chains are
``scan_in`` and ``scan_out`` bits 2c, 2c + 1, 2c + 8 and 2c + 9.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - span (um)
     - groups
   * - west
     - M4
     - 70
     - y = 104.36 to 170.60
     - as in release 1.0
   * - east
     - M4
     - 71
     - y = 103.88 to 171.08
     - as in release 1.0
   * - south
     - M5
     - 109
     - x = 207.08 to 310.76
     - ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in_*`` (50), ``ring_out_*`` (50),
       ``scan_en``, the top's own chains ``scan_in[17:16]`` and ``scan_out[17:16]``
   * - south
     - M5
     - 32
     - x = 65.05 to 71.77, 186.44 to 193.16, 312.68 to 319.40 and 429.23 to 435.95
     - the four tile chains of each tile column, below that column
   * - north
     -
     - 0
     -
     -
   * - over the block
     - M9
     - 80 VDD, 81 VSS
     - full height
     - ``VDD`` and ``VSS`` straps

Power and IR drop
-----------------

The mesh keeps release 1.0's straps and pitches. On M9 the VSS straps are centred at x = 2.0 + 6.4k um for k = 0 to 80
and the VDD straps at x = 5.2 + 6.4k um for k = 0 to 79, over the full height, so VSS has one strap more than VDD. The
bump array of the IR analysis (``signoff/fergana_t1_x8.bumps.toml``) keeps the 16 um pads and the 43.2 um pitch, in 11
columns from x = 42.945 um and five rows from y = 43.065 um. The bump at (42.945, 43.065) is VDD and the rails alternate
in both directions, so VDD has 28 bumps and VSS 27. Each bump feeds the two or three straps of its rail under its pad
at three points, 207 points a rail. The chip must provide bumps at these places, or a grid at least as stiff, as for
release 1.0.

The block draws 269.2 mW at the typical corner on the workload (top-x8-6, an estimate), against 203.9 mW in release
1.0. The eight tiles count 32.3 mW each from the run of tile-x8-1, 258.3 mW in all. That is about 385 mA a rail, or
14 mA a bump. The split of the 3% is release 1.0's, 1.0% inside a tile and 2.0% at the top, counted from the bump
points. The tile's drop is from the sign-off run t1_tile-x8 and the top's from fergana_t1_x8.

.. list-table::
   :header-rows: 1

   * - rail
     - tile (tile-x8-1)
     - top (top-x8-6)
     - together
     - left of the 3%
     - together in release 1.0
   * - VDD
     - 0.822% (5.75 mV)
     - 1.421% (9.95 mV)
     - 2.243%
     - 0.757% (5.3 mV at 0.7 V)
     - 1.905%
   * - VSS
     - 0.821% (5.75 mV)
     - 1.483% (10.38 mV)
     - 2.304%
     - 0.696% (4.9 mV)
     - 1.859%

The top's worst point on VDD lies in the east strip at (490.2, 156.3) um, east of the last bump column (x = 474.9 um),
and on VSS in the south margin at (209.6, 18.4) um, at a buffer of the ``core_clk`` tree near the clock pins and below
the first bump row (y = 43.1 um). The chip has 4.9 mV left above the bump points on VSS, the tighter rail, where release
1.0 left 7.7 mV on VDD.

Clock insertion
---------------

``core_clk`` and ``ring_clk`` enter at x = 207.08 and 209.00 um. The insertion delays are read from the top's Liberty
views of top-x8-6 in the same way as release 1.0's, for a rising edge with 20 ps of transition at the pin.

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` min / max (ps), release 1.0
     - ``core_clk`` min / max (ps), derivative
     - ``ring_clk`` min / max (ps), release 1.0
     - ``ring_clk`` min / max (ps), derivative
   * - SS
     - 340.6 / 381.9
     - 353.1 / 391.4
     - 94.5 / 104.7
     - 138.4 / 149.7
   * - TT
     - 256.8 / 291.1
     - 265.9 / 300.7
     - 71.7 / 79.6
     - 104.3 / 113.0
   * - FF
     - 207.8 / 243.1
     - 215.3 / 250.0
     - 58.2 / 65.4
     - 83.9 / 92.2

``core_clk`` loads the chip's tree with 2.50 to 2.96 fF, a little more than release 1.0's 2.3 to 2.8 fF, and its pin
drives a ``BUFx12f_ASAP7_75t_L``. ``ring_clk`` loads it with only 1.23 to 1.46 fF, against 4.6 to 5.0 fF, because its
pin drives a ``BUFx10_ASAP7_75t_L`` where release 1.0's drives a ``BUFx12f_ASAP7_75t_L``, and its insertion delay is
about 44 ps longer at SS. The slow view gives a minimum period of 981.2 ps for ``core_clk``.

Reset, timing and scan
----------------------

At release of ``core_rst_n``, ``coef_ready`` rises 39 core cycles later, as in release 1.0 (``make VARIANT=x8
reset-x-top`` on the final netlists of tile-x8-1 and top-x8-6, with both pins held low for 16 ring cycles, 141 core
cycles, from power-up).

The constraints and port budgets are release 1.0's. Slacks port group by port group were not measured for the
derivative. The sign-off run fergana_t1_x8 on top-x8-6 gives +80.9 ps of setup at ``coef_data[44]`` and +178.7 ps at
``coef_ready`` (functional, SS), and +48.2 ps of hold at ``pkt_data[8]`` (FF), against +86.0, +120.9 and +46.5 ps in
release 1.0. The read-back of the derivative's bundle (``build/x8/handoff/timing/readback.txt``) gives the worst
slacks of the whole top in each mode and corner, the same from the flow's netlist and from the bundle's views:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup slack
     - hold slack
   * - functional
     - SS
     - +77.2 ps
     - +26.1 ps
   * - functional
     - FF
     - +205.3 ps
     - +10.2 ps
   * - shift
     - SS
     - +2,750.0 ps
     - +26.1 ps
   * - shift
     - FF
     - +3,773.5 ps
     - +10.2 ps

That session uses the flow's extracted wires, and its worst functional setup, +77.2 ps from ``coef_data`` into the
distributor's skid buffer, is 3.7 ps below the sign-off's figure for that path. ``make VARIANT=x8 flat-timing`` on
tile-x8-1 and top-x8-6 reads +80.0 ps setup (functional, SS) and +7.9 ps hold (FF) over the whole hierarchy.

The derivative has 18 chains. The lengths are from ``make VARIANT=x8 scan-tile scan-top`` on the final netlists of
tile-x8-1 and top-x8-6, which shifted every chain without error. The longest chain loads in 63.2 us at 10 ns.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops a chain
   * - 0 to 15, chain k of tile t on bit 2t + k
     - ``core_clk``
     - 3,221
   * - 16, the top's core logic
     - ``core_clk``
     - 6,317
   * - 17, the ring node and configuration registers
     - ``ring_clk``
     - 1,083

The estimates and unchecked items below hold for the derivative too. Its sign-off ran the DRC deck on 271 of the top's
1,352 windows.

1.0 GHz speed grade
===================

The 1.0 GHz speed grade, released as 1.2, is the eight-tile derivative laid out again with ``core_clk`` at
1.000 ns in the functional mode. It is built by ``make VARIANT=x8_1g`` into ``build/x8_1g/`` with the settings of
``flow/x8_1g.mk`` and signed off under the configurations ``t1_tile_1g`` and ``fergana_t1_x8_1g``. Its constraints,
``constraints/t1_tile_1g.sdc`` and ``constraints/fergana_t1_x8_1g.sdc``, differ from the 0.9 GHz ones only in the
functional period. The layouts of record are tile-1g-2 (``build/x8_1g/t1_tile/final/``) and top-1g-8
(``build/x8_1g/fergana_t1/final/``). The RTL, outline, pins, corners, derates, clock uncertainties, shift and ring
clocks, port budgets and the SLVT, IR-drop and area limits are release 1.1's, so the derivative's section applies to
the grade except for the figures given here. The layout settings that close the top at the shorter period are
described in the plan (plan, Speed grade at 1.0 GHz). Figures are from tile-1g-2 and top-1g-8 unless another run is
named.

Period and port budgets
-----------------------

The port budgets stay in absolute time, because the wires outside the block get no faster with the block's clock. The
block therefore keeps less of the period behind its west and east pins. At 1.000 ns the west input has 245 ps left for
its path from the pin to the first register, after the budget and the setup uncertainty, against 356 ps at 1.111 ns.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0 (top-17)
     - release 1.1 (top-x8-6)
     - 1.0 GHz grade (top-1g-8)
   * - ``core_clk`` period, functional
     - 1.111 ns
     - 1.111 ns
     - 1.000 ns
   * - ``core_clk`` period, shift
     - 10 ns
     - 10 ns
     - 10 ns
   * - ``ring_clk`` period, both modes
     - 10 ns
     - 10 ns
     - 10 ns
   * - ``coef_*`` inputs and ``coef_ready``, functional
     - 722 ps (65.0% of the period)
     - 722 ps (65.0%)
     - 722 ps (72.2%)
   * - ``pkt_ready`` and ``pkt_*`` outputs, functional
     - 500 ps (45.0%)
     - 500 ps (45.0%)
     - 500 ps (50.0%)
   * - ring ports, both modes
     - 5 ns
     - 5 ns
     - 5 ns
   * - scan ports, functional
     - half the period (555.5 ps on ``core_clk``)
     - half the period (555.5 ps on ``core_clk``)
     - half the period (500 ps on ``core_clk``)
   * - ``coef_*``, ``pkt_*`` and scan ports, shift
     - 5 ns
     - 5 ns
     - 5 ns
   * - clock uncertainty, setup and hold
     - 33 and 8 ps
     - 33 and 8 ps
     - 33 and 8 ps
   * - minimum period of ``core_clk`` in the slow Liberty view
     - 1,034 ps
     - 981.2 ps
     - 940.1 ps

Slack by port group
-------------------

The slacks below are the worst path of each port group in a timing session on the final netlist of top-1g-8 with its
extracted wires and the tile's Liberty views (``make VARIANT=x8_1g path-classes``). Setup is read at SS and hold at
FF. Release 1.1's setup column comes from the same session on top-x8-6, whose hold by port group at FF was not
measured. Release 1.0's columns are those of the Port budgets table above. The scan rows are timed in the shift mode,
in which all scan ports have 5 ns, and release 1.0 has no figures for them in that mode.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - setup, SS, release 1.0 (top-17)
     - setup, SS, release 1.1 (top-x8-6)
     - setup, SS, grade (top-1g-8)
     - hold, FF, release 1.0 (top-17)
     - hold, FF, grade (top-1g-8)
   * - ``coef_*`` inputs
     - west
     - +81.6 ps
     - +75.5 ps
     - +18.4 ps
     - +32.2 ps
     - +20.0 ps
   * - ``coef_ready``
     - west
     - +125.3 ps
     - +144.4 ps
     - +62.3 ps
     - +103.3 ps
     - +35.7 ps
   * - ``pkt_ready``
     - east
     - +110.8 ps
     - +169.1 ps
     - +92.0 ps
     - +31.6 ps
     - +14.6 ps
   * - ``pkt_*`` outputs
     - east
     - +335.4 ps
     - +324.1 ps
     - +262.0 ps
     - +43.8 ps
     - +30.9 ps
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_ready``
     - south
     - +3,839.6 ps
     - +3,908.8 ps
     - +3,497.8 ps
     - +12.9 ps
     - +10.6 ps
   * - ``ring_in_ready``, ``ring_out_valid``, ``ring_out_data``
     - south
     - +4,662.9 ps
     - +4,714.8 ps
     - +4,715.8 ps
     - +73.2 ps
     - +44.6 ps
   * - ``scan_en``, ``scan_in``, shift
     - south
     - not measured
     - +2,749.5 ps
     - +2,207.8 ps
     - not measured
     - +10.6 ps
   * - ``scan_out``, shift
     - south
     - not measured
     - +4,594.8 ps
     - +4,562.2 ps
     - not measured
     - +42.6 ps

The coefficient inputs are the grade's tightest paths. Their worst, ``coef_data[21]`` into the distributor's skid
register, is also the worst setup path of the whole top, and the sessions read it between +6.2 and +18.4 ps. It is
+18.4 ps in its class, +10.5 ps where the same session meets it again as the worst path of the distributor and of the
top, +11.7 ps in the flow's final report and in the read-back of the bundle, and +6.2 ps in the flat session below.
The data path (182.5 ps) and the capture clock (345.0 ps) are the same in all of them. Only the clock arrival that a
session takes at the reference register of the input delay differs, from 375.4 to 387.6 ps. The top's sign-off run
fergana_t1_x8_1g on top-1g-8 reads +13.3 ps of setup and +6.3 ps of hold over both modes and corners. The tile's worst
path on tile-1g-2 is +62.3 ps of setup in the same kind of session and +69.4 ps in the sign-off run t1_tile_1g, which
extracts the wires again, and its hold is +9.1 ps at FF in both.

Clock insertion
---------------

``core_clk`` and ``ring_clk`` enter at x = 207.08 and 209.00 um, as in release 1.1. The insertion delays are read from
the top's Liberty views of top-1g-8 in the same way as for the other builds, from the ``min_clock_tree_path`` and
``max_clock_tree_path`` tables for a rising edge with 20 ps of transition at the pin. Read that way, the views of
top-x8-6 give the derivative's figures above to the last digit.

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` min / max (ps), release 1.0
     - ``core_clk`` min / max (ps), release 1.1
     - ``core_clk`` min / max (ps), grade
     - ``ring_clk`` min / max (ps), release 1.0
     - ``ring_clk`` min / max (ps), release 1.1
     - ``ring_clk`` min / max (ps), grade
   * - SS
     - 340.6 / 381.9
     - 353.1 / 391.4
     - 327.5 / 371.8
     - 94.5 / 104.7
     - 138.4 / 149.7
     - 159.6 / 169.2
   * - TT
     - 256.8 / 291.1
     - 265.9 / 300.7
     - 248.7 / 285.5
     - 71.7 / 79.6
     - 104.3 / 113.0
     - 119.6 / 127.2
   * - FF
     - 207.8 / 243.1
     - 215.3 / 250.0
     - 201.3 / 236.2
     - 58.2 / 65.4
     - 83.9 / 92.2
     - 96.5 / 103.0

``core_clk`` arrives 20 to 26 ps earlier than in release 1.1 at SS. It loads the chip's tree with 2.88 to 3.34 fF,
against 2.50 to 2.96 fF, and its pin drives a ``BUFx12f_ASAP7_75t_L`` as before. ``ring_clk`` arrives about 20 ps
later than in release 1.1 at SS and loads the tree with 2.22 to 2.34 fF, against 1.23 to 1.46 fF. Its pin drives a
``BUFx5_ASAP7_75t_L`` where release 1.1's drives a ``BUFx10_ASAP7_75t_L``.

Flat timing and boundary arrivals
---------------------------------

``make VARIANT=x8_1g flat-timing`` times the final netlists of tile-1g-2 and top-1g-8 as one design, with the
extracted wires of both levels. Release 1.1's columns are the same target on tile-x8-1 and top-x8-6. Release 1.0's
flat session on tile-9 and top-17 read +76.9 ps of setup (functional, SS) and +9.3 ps of hold (FF).

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, release 1.1
     - setup, grade
     - hold, release 1.1
     - hold, grade
   * - functional
     - SS
     - +80.0 ps
     - +6.2 ps
     - +21.4 ps
     - +22.0 ps
   * - functional
     - FF
     - +202.7 ps
     - +121.8 ps
     - +7.9 ps
     - +8.4 ps
   * - shift
     - SS
     - +2,750.2 ps
     - +2,207.1 ps
     - +21.4 ps
     - +22.0 ps
   * - shift
     - FF
     - +3,773.7 ps
     - +3,486.6 ps
     - +7.9 ps
     - +8.4 ps

The worst functional setup path is the coefficient input discussed above. The read-back of the grade's bundle
(``build/x8_1g/handoff/timing/readback.txt``) agrees with the flow in both modes and at both corners and gives
+11.7 ps of setup (functional, SS) and +8.4 ps of hold (FF) for the top, against +77.2 and +10.2 ps in release 1.1.

The flat sessions also report the arrival of ``core_clk`` at the clock pins of the top's 374 boundary registers and of
the 1,808 port registers of the eight tiles. The table gives the minimum, mean and maximum of the late arrivals and the
mean of the early (derated) arrivals. Release 1.0's arrivals were not recorded.

.. list-table::
   :header-rows: 1

   * - corner
     - registers
     - late min / mean / max (ps), release 1.1
     - early mean (ps), release 1.1
     - late min / mean / max (ps), grade
     - early mean (ps), grade
   * - SS
     - top boundary registers
     - 393.0 / 412.5 / 417.2
     - 359.3
     - 363.9 / 383.8 / 399.2
     - 332.3
   * - SS
     - tile port registers
     - 398.5 / 406.1 / 417.2
     - 349.0
     - 372.5 / 381.7 / 389.7
     - 328.0
   * - FF
     - top boundary registers
     - 234.2 / 248.3 / 258.5
     - 217.7
     - 225.1 / 237.8 / 251.0
     - 207.4
   * - FF
     - tile port registers
     - 238.4 / 245.7 / 252.3
     - 213.1
     - 227.6 / 234.6 / 241.1
     - 203.2

The mean arrivals at the two groups lie 2.1 ps apart at SS, against 6.4 ps in release 1.1. On the paths between the
top and the tiles the worst setup at SS is +373.2 ps, into ``rs_in`` of ``g_tile[0]``, against +568.0 ps at the same
port in release 1.1. The worst hold at FF is +20.9 ps, from ``rs_out`` of ``g_tile[3]``, against +37.7 ps at the same
port.

SLVT share
----------

SLVT cells may make up at most 28% of the chip's cells, counted as the top's own cells and the tile's cells once for
every tile. The counts are from the final DEFs. Release 1.0's shares are not given here.

.. list-table::
   :header-rows: 1

   * - level
     - release 1.1
     - 1.0 GHz grade
   * - tile (tile-x8-1, tile-1g-2)
     - 103 of 30,199 cells (0.34%)
     - 154 of 29,834 cells (0.52%)
   * - top (top-x8-6, top-1g-8)
     - 1,888 of 42,860 cells (4.41%)
     - 2,311 of 44,079 cells (5.24%)
   * - chip, eight tiles and the top
     - 2,712 of 284,452 cells (0.95%)
     - 3,543 of 282,751 cells (1.25%)

At the top the SLVT cells sit in these units (``scripts/slvt_units.py``). The share is that of the unit's cells, and
the clock tree has none in either build.

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.1 (top-x8-6)
     - 1.0 GHz grade (top-1g-8)
   * - ``u_distributor``
     - 321 (4.40%)
     - 528 (7.18%)
   * - ``u_config``
     - 197 (4.64%)
     - 483 (9.47%)
   * - repair buffers added by the layout
     - 197 (4.51%)
     - 386 (7.46%)
   * - ``u_status``
     - 646 (20.47%)
     - 365 (10.70%)
   * - ``u_ring_node``
     - 247 (4.12%)
     - 250 (4.30%)
   * - ``u_header_builder``
     - 121 (1.15%)
     - 159 (1.50%)
   * - ``u_allocator``
     - 73 (1.79%)
     - 59 (1.46%)
   * - ``u_chain_master``
     - 52 (5.57%)
     - 52 (5.71%)
   * - port buffers, hold buffers, reset synchronizers and other logic
     - 34
     - 29

Pins and abstracts
------------------

The grade keeps release 1.1's tile outline of 111.402 x 111.510 um and its die of 517.89 x 258.93 um, and with them
the pins. ``scripts/compare_pins.py`` checks that every signal pin of an abstract lies on the edge, on the layer and at
the place in order of the reference abstract, and reports the largest shift along the edge.

.. list-table::
   :header-rows: 1

   * - level
     - abstract
     - reference
     - signal pins
     - result
   * - tile
     - ``build/x8_1g/t1_tile/views/t1_tile.lef``
     - ``build/x8/t1_tile/views/t1_tile.lef``
     - 359
     - all in place, largest shift 0.000 um
   * - top
     - ``build/x8_1g/fergana_t1/views/fergana_t1.lef``
     - ``build/x8/fergana_t1/views/fergana_t1.lef``
     - 282
     - all in place, largest shift 0.000 um

Both abstracts are in fact byte for byte release 1.1's, and so are the LEF views of the two bundles. The pin table of
the derivative's section, its M9 supply straps and its bump array for the IR analysis
(``signoff/fergana_t1_x8_1g.bumps.toml`` is the same file as ``signoff/fergana_t1_x8.bumps.toml``) therefore hold for
the grade.

Power and IR drop
-----------------

The tile draws 35.77 mW at the typical corner on the workload (tile-1g-2, sign-off run t1_tile_1g, an estimate),
against 32.3 mW in tile-x8-1. Most of the rise comes from the memories, whose power estimates grow with the clock
(``doc/rebank.rst``). The same run reads a static drop of 0.912% (6.38 mV) on VDD and 0.911% (6.38 mV) on VSS, both at
the record memory ``u_pool.g_macro[0]``, within the tile's 1.0% and against 0.822% and 0.821% in tile-x8-1.

The block draws 298.1 mW at the typical corner on the workload (top-1g-8, sign-off run fergana_t1_x8_1g, an estimate),
against 269.2 mW in top-x8-6. The eight tiles count 35.77 mW each, 286.1 mW in all, so the top's own logic draws about
12.0 mW. That is about 426 mA a rail, or 15 to 16 mA a bump on the release 1.1 bump array.

.. list-table::
   :header-rows: 1

   * - rail
     - tile (tile-1g-2)
     - top (top-1g-8)
     - together
     - left of the 3%
     - together in release 1.1
   * - VDD
     - 0.912% (6.38 mV)
     - 1.809% (12.67 mV)
     - 2.721%
     - 0.279% (2.0 mV at 0.7 V)
     - 2.243%
   * - VSS
     - 0.911% (6.38 mV)
     - 1.730% (12.11 mV)
     - 2.641%
     - 0.359% (2.5 mV)
     - 2.304%

The top's worst point on VDD lies in the east strip at (490.3, 169.8) um, at a register of the chain master east of the
last bump column, and on VSS in the west strip at (7.2, 57.8) um, at a ``core_clk`` tree buffer west of the first bump
column. Both are outside the bump array's columns, as in release 1.1, and the grade leaves the chip 0.28% of the 3% on
VDD. ``make VARIANT=x8_1g targets`` checks the split.

Reset and scan
--------------

``coef_ready`` rises 39 core cycles after the release of ``core_rst_n``, as in releases 1.0 and 1.1 (``make
VARIANT=x8_1g reset-x-top`` on the final netlists of tile-1g-2 and top-1g-8). The chains are release 1.1's. ``make
VARIANT=x8_1g scan-tile scan-top`` shifted all 18 chains of the final netlists without error, with 3,221 flops in
each tile chain, 6,317 in chain 16 and 1,083 in chain 17.

The estimates and unchecked items below hold for the grade too.

Low-power revision of the 1.0 GHz grade
=======================================

The low-power revision of the grade, released as 1.3, clocks each memory of the tile through a gate and lets the cells
with setup slack take the regular threshold. It is built by ``make VARIANT=x8_1g_lp`` into ``build/x8_1g_lp/`` with
the settings of ``flow/x8_1g_lp.mk`` and signed off under the configurations ``t1_tile_1g_lp`` and
``fergana_t1_x8_1g_lp``. The layouts of record are tile-lp-3 and top-lp-2. The constraints are the grade's files, so the
periods, port budgets, uncertainties and modes of the grade's section hold unchanged, and so do the outline, the die,
the pins, the bump array and the memories' shapes and counts. The RTL differs from the grade's only under the define
``T1_MEMORY_CLOCK_GATES``, which the revision's design descriptions give. Figures are from tile-lp-3 and top-lp-2
unless another run is named.

Memory clock gates
------------------

Each of the five memories of a tile hangs on its own ``ICGx8DC`` gate, whose enable is the registered ``ce_in`` term
of the memory and whose test enable is tied low, since the memories are on no scan chain. The gates sit inside the
tile, so the chip sees no new pin or clock. The tile's tree balances the gates' branches against its registers, and
the memory clock pins stand 5.5 to 10.8 ps before the registers' mean arrival at SS. A gated memory sees an edge only in
a cycle that enables it and keeps its output word otherwise; every reader of the tile takes a memory's word in the
cycle after its read, so the behaviour at the tile's pins is the grade's, cycle for cycle.

Slack by port group
-------------------

The slacks are the worst path of each port group in a timing session on the final netlist of each build with its
extracted wires and the tile's Liberty views (``make VARIANT=... path-classes``), setup at SS and hold at FF. Release
1.0's and 1.1's columns are in the grade's section.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - setup, SS, grade (top-1g-8)
     - setup, SS, revision (top-lp-2)
     - hold, FF, grade (top-1g-8)
     - hold, FF, revision (top-lp-2)
   * - ``coef_*`` inputs
     - west
     - +18.4 ps
     - +44.0 ps
     - +20.0 ps
     - +14.2 ps
   * - ``coef_ready``
     - west
     - +62.3 ps
     - +54.3 ps
     - +35.7 ps
     - +25.4 ps
   * - ``pkt_ready``
     - east
     - +92.0 ps
     - +75.7 ps
     - +14.6 ps
     - +18.4 ps
   * - ``pkt_*`` outputs
     - east
     - +262.0 ps
     - +222.7 ps
     - +30.9 ps
     - +36.5 ps
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_ready``
     - south
     - +3,497.8 ps
     - +3,628.7 ps
     - +10.6 ps
     - +13.4 ps
   * - ``ring_in_ready``, ``ring_out_valid``, ``ring_out_data``
     - south
     - +4,715.8 ps
     - +4,667.6 ps
     - +44.6 ps
     - +60.3 ps
   * - ``scan_en``, ``scan_in``, shift
     - south
     - +2,207.8 ps
     - +2,489.1 ps
     - +10.6 ps
     - +17.2 ps
   * - ``scan_out``, shift
     - south
     - +4,562.2 ps
     - +4,574.3 ps
     - +42.6 ps
     - +73.7 ps

The coefficient inputs gained 25.6 ps of setup. Their path now takes five LVT hold buffers (145 ps at SS) against
seven in the grade (151 ps), and the skid registers stand nearer the registers' mean arrival (plan, Low-power revision
of the 1.0 GHz grade). ``pkt_ready`` keeps +75.7 ps against +92.0 ps.

Clock insertion
---------------

Read from the top's Liberty views as in the grade's section (rising edge, 20 ps of transition at the pin):

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` min / max (ps), grade
     - ``core_clk`` min / max (ps), revision
     - ``ring_clk`` min / max (ps), grade
     - ``ring_clk`` min / max (ps), revision
   * - SS
     - 327.5 / 371.8
     - 381.1 / 427.0
     - 159.6 / 169.2
     - 141.7 / 154.3
   * - TT
     - 248.7 / 285.5
     - 284.2 / 316.4
     - 119.6 / 127.2
     - 107.9 / 117.8
   * - FF
     - 201.3 / 236.2
     - 228.8 / 257.7
     - 96.5 / 103.0
     - 88.3 / 96.8

``core_clk`` arrives about 55 ps later at SS and 25 ps later at FF than in the grade. The chip's tree must allow for
that, as it allows for the 20 to 26 ps by which the grade differed from release 1.1.

Threshold shares
----------------

The limit of 28% SLVT counts the top's own cells and the tile's cells once for every tile. RVT has no limit.

.. list-table::
   :header-rows: 1

   * - level
     - SLVT, grade
     - SLVT, revision
     - RVT, revision
     - LVT, revision
   * - tile (tile-1g-2, tile-lp-3)
     - 0.52%
     - 1.81% (573 of 31,616)
     - 84.1%
     - 14.1%
   * - top (top-1g-8, top-lp-2)
     - 5.24%
     - 5.36% (2,440 of 45,501)
     - 55.8%
     - 38.9%
   * - chip, eight tiles and the top
     - 1.25%
     - 2.35% (7,024 of 298,429)
     - 79.8%
     - 17.9%

Power and IR drop
-----------------

The power is read at the typical corner on the workload, as in the grade's section, and is an estimate (``make
VARIANT=x8_1g_lp power-table``, ``runs/power_1g_lp.rst``). The eight tiles count 22.81 mW each in the top's run,
182.44 mW in all, and the top's own logic 11.67 mW.

.. list-table::
   :header-rows: 1

   * - group (mW)
     - tile, grade (tile-1g-2)
     - tile, revision (tile-lp-3)
     - top's own, grade (top-1g-8)
     - top's own, revision (top-lp-2)
   * - clock tree and gates
     - 2.288
     - 2.321
     - 3.198
     - 3.169
   * - sequential
     - 5.790
     - 5.583
     - 8.046
     - 7.756
   * - combinational
     - 1.326
     - 1.195
     - 0.739
     - 0.743
   * - memories, views
     - 14.103
     - 1.446
     - 
     - 
   * - memories, added estimates
     - 12.260
     - 12.260
     - 
     - 
   * - total
     - 35.768
     - 22.805
     - 11.983
     - 11.667

.. list-table::
   :header-rows: 1

   * - build
     - block power
     - tile power
     - IR drop, tile / top / together (VDD)
   * - release 1.0 (tile-9, top-17)
     - 203.9 mW
     - 32.3 mW
     - in release 1.0's section
   * - release 1.1 (tile-x8-1, top-x8-6)
     - 269.2 mW
     - 32.3 mW
     - 0.822% / 1.421% / 2.243%
   * - release 1.2 (tile-1g-2, top-1g-8)
     - 298.1 mW
     - 35.8 mW
     - 0.912% / 1.809% / 2.721%
   * - release 1.3 (tile-lp-3, top-lp-2)
     - 194.1 mW
     - 22.8 mW
     - 0.294% / 1.532% / 1.826%

The revision draws about 277 mA a rail. Its drops on VSS are 0.294% in the tile and 1.448% at the top, 1.742% together.
The tile's worst point is at the record memory ``u_pool.g_macro[0]``, as before, and the top's on VDD at the header
builder's packet stage in the east strip (516.1, 166.6) um. ``make VARIANT=x8_1g_lp targets`` checks the split.

Pins, hand-off and checks
-------------------------

``make VARIANT=x8_1g_lp pins-against-x8`` finds all 359 signal pins of the tile's bundle abstract and all 282 of the
top's on release 1.1's edge, layer and place in order, with no shift. The top's abstract keeps its supply pins on M9
alone in the build's views as well as in the bundle, and the tile's read-back of the bundle reads the memories' views
from the bundle's own ``macros/`` folder. On the final layouts, ``coef_ready`` rises 39 core cycles after the release of
``core_rst_n`` as before, all 18 chains shift without error, and flat timing reads +37.5 ps of setup (functional, SS)
and +6.8 ps of hold (FF), with the tiles' port registers 5.4 ps before the top's boundary registers at SS and 6.7 ps
before them at FF.

Segmentation symbols (release 1.4)
===================================

Release 1.4 is release 1.3 with the code-block style's segmentation symbols, made as an ECO on release 1.3's routed
layouts and built by ``make VARIANT=x8_1g_segmark`` into ``build/x8_1g_segmark/``, signed off as
``t1_tile_1g_segmark`` and ``fergana_t1_x8_1g_segmark``. The layouts of record are tile-seg-1 and top-seg-1. The
outline, the pins and their order, the bump array, the clocks, the constraints and the memories are release 1.3's: no
start cell moved, the tile's abstract is equal to release 1.3's, and ``make VARIANT=x8_1g_segmark pins-against-lp
pins-against-x8`` compares the bundle's abstracts with release 1.3's and release 1.1's.

What the chip sees
------------------

There is no new pin. ``ID`` reads 0x46543102, so software can tell the build. ``STYLE`` at 0x04 (bit 0 ``SEGMARK``)
selects the symbols for the precincts of the configuration set that it joins. The COD marker segment gives the
code-block style per image tile, so the host changes ``STYLE`` only between image tiles, as it already must for ``MB``:
it waits until ``PRECINCTS`` counts the image tile's last packet, writes ``STYLE``, waits until ``EPOCH`` counts the
update, and only then sends the next image tile's first descriptor, and it writes 0x3E (RESET, RESTART, CAUSAL, ERTERM
and SEGMARK) into the COD code-block style while ``SEGMARK`` is set. With ``STYLE`` never written the block behaves as
release 1.3 on every port and in every cycle, apart from reads of ``ID`` and 0x04 (``make VARIANT=x8_1g_segmark
feature-off-tile feature-off-top``).

The hand-off (``make VARIANT=x8_1g_segmark handoff``, ``build/x8_1g_segmark/handoff/``) holds the views of release 1.3's
bundle, written from the ECO's final databases, and beside them in ``eco/`` the ECO's patches and each level's change
lists: ``LEVEL.netlist_changes.tsv`` (every cell that the netlist patch added or removed, with the endpoint it serves or
served) and ``LEVEL.layout_changes.txt`` (cells added, removed and resized and nets routed again against the start).

Area recovery of the top (release 1.5)
======================================

Release 1.5 is release 1.4's RTL with the top laid out again from synthesis for area, built by ``make
VARIANT=x8_1g_area`` into ``build/x8_1g_area/`` and signed off as ``fergana_t1_x8_1g_area`` on release 1.4's tile
(``t1_tile_1g_segmark``, tile-seg-1, unchanged). The layout of record is top-area-10 (``runs/area_top.rst``). The die
(517.89 x 258.93 um), the tile places, the pins and their order, the bump array, the clocks, the constraints and the
function are release 1.4's. The top holds 35,028 placed cells and 5,353.3 um2 of cells against top-seg-1's 45,836 and
6,205.6 um2.

The chip sees a new timing model. ``make VARIANT=x8_1g_area timing-model`` compares release 1.5's Liberty at SS and FF
and its abstract with release 1.4's:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.5 against release 1.4
     - bar
   * - abstract size, pins, pin shapes and order
     - equal
     - equal
   * - clock pin load
     - ``core_clk`` equal (a ``BUFx8_ASAP7_75t_L`` at the pin, as before), ``ring_clk`` 0.31 to 0.39 fF less
     - no more
   * - ``core_clk`` insertion, max and min tree path
     - -2.1 to +7.0 ps at SS, +6.5 to +8.4 ps at FF
     - within 10 ps
   * - ``ring_clk`` insertion
     - -1.9 to +0.2 ps at SS, within 2 ps at FF
     - within 10 ps
   * - input constraints (setup and hold)
     - 148 arcs at SS and 99 at FF more than 5 ps worse; worst ``ring_out_ready`` setup +120.4 ps, ``scan_in`` +96.2 ps,
       ``ring_in_data`` +81.0 ps, ``coef_data`` +56.2 ps
     - 5 ps
   * - output delays
     - 187 arcs at SS and 145 at FF more than 5 ps worse; worst ``scan_out`` +843.0 ps, ``coef_ready`` +357.7 ps,
       ``ring_out_data`` +177.0 ps, ``pkt_data`` +138.1 ps; early delays of ``pkt_first``, ``pkt_last`` and
       ``ring_out_valid`` up to 44.2 ps shorter
     - 5 ps

Every port still meets its budget at sign-off, counted from the registers' mean clock arrival as before, so the chip's
budgets hold. A chip that timed its wires against release 1.4's Liberty must read release 1.5's instead, because the
port arcs moved with the new placement. The item stays open in ``signoff/pending``.

Repairs of release 1.5 (release 1.6)
====================================

Release 1.6 is release 1.5 with seven repairs, made as ECOs on release 1.5's routed tile and top, built by ``make
VARIANT=x8_1g_repair`` into ``build/x8_1g_repair/`` and signed off under release 1.5's names, ``t1_tile_1g_segmark``
and ``fergana_t1_x8_1g_area`` (run record "Run record: repairs of release 1.5"). The die, the tile places, the pins
and their order, the bumps, the clocks and the constraints are release 1.5's, and no released cell moved.

What the chip sees at the ports:

.. list-table::
   :header-rows: 1

   * - item
     - behaviour
   * - reset pulses
     - however short the pulse on ``core_rst_n`` or ``ring_rst_n``, the logic of its domain stays in reset for at least
       two cycles, and it leaves reset one cycle later than in release 1.5 (three to four cycles after the pin rises).
       The top bench ran pulses that one clock edge samples (runs ``core_pulse``, ``core_pulses``, ``ring_pulse``).
   * - status reads
     - a read of a status register during a core reset is answered, with 0, and a read answered before a core reset
       returns the word it was answered with, so the register ring never waits on a core in reset
   * - after a reset
     - the node starts the reset update and status reads only after the core's acknowledges have been low for seven
       ring cycles, and the core raises error events only after the node's have been low for 63 core cycles
   * - credits
     - a tile's credit comes at least one cycle after the done of the block whose bank it frees
   * - throughput
     - 0.9760 decisions per tile per cycle on the workload (release 1.5 0.9937) and 7.2050 a cycle on ``top_mixed6``;
       0.9935 on the long-tailed workload at the reset budget and 0.9482 at 4,000 bytes, against the goal of 0.973

The views are written without the input driver, which the views' writer does not count in any case: release 1.0's
top at SS and release 1.6's top at FF came out byte-identical with the driver and without it. The insertion delays
quoted above for releases 1.0 to 1.2 therefore stand (``make clock-insertion``). Against release 1.5's views, the
top's Liberty at SS has ``ring_out_ready``'s setup 40.0 ps and the minimum periods of ``core_clk`` and ``ring_clk``
16.5 and 39.9 ps longer, three output delays up to 13.7 ps longer (``scan_out[17]``), and 0.007 fF more on
``ring_clk``; every other arc and each clock's insertion is within 5 ps (``scripts/compare_timing_model.py`` with
release 1.5's views as the reference). Against release 1.4's views, as ``make VARIANT=x8_1g_repair timing-model``
compares them, the insertion stays within 8.9 ps and the clock loads are no larger, and 150 constraint arcs and 188
output delays at SS are over 5 ps worse, up to 153.6 ps on ``ring_out_ready`` and 842.9 ps on ``scan_out[3]``. That
item stays open in ``signoff/pending``.

Throughput of the repair build (release 1.7)
============================================

Release 1.7 is the repair build laid out again with release 1.6's repairs and a mend of its throughput together, as
ECOs on the same starts (release 1.4's routed tile and release 1.5's routed top), built by ``make VARIANT=x8_1g_repair``,
with the sign-off configurations ``t1_tile_1g_repair`` and ``fergana_t1_x8_1g_repair`` (run record "Run record: throughput of the
repair build"). The die, the tile places, the pins and their order, the bumps, the clocks and the constraints stay
release 1.5's, and no released cell moved. The ports behave as in release 1.6, with these differences:

.. list-table::
   :header-rows: 1

   * - item
     - behaviour
   * - packets
     - the same words in the same order; the bodies are read back faster, so a precinct's packet follows its header
       sooner, and the packet queue holds 15 words where it held 11, so up to 15 words wait behind a low ``pkt_ready``
   * - throughput
     - 0.9820 decisions per tile per cycle on the workload and 7.1195 a cycle on ``top_mixed6``; 0.9802 to 0.9903 on
       the long-tailed workload at 4,000 bytes (six draws) and 0.9938 at the reset budget, on the RTL

Release 1.7's layouts, tile-repair-3 and top-repair-3, are not signed off (both sign-off runs end SIGNOFF OPEN; the
release history lists why), so its views are not for the chip yet. Against release 1.4's views, as ``make
VARIANT=x8_1g_repair timing-model`` compares them, each clock's insertion stays within 8.8 ps, the clock loads are no
larger and the pins and abstract are the same, and 151 constraint arcs and 187 output delays at SS are over 5 ps worse,
up to 144.4 ps on ``ring_out_ready`` and 843.0 ps on ``scan_out[3]``. The top draws 196.70 mW on the workload (release
1.6 194.98 mW). Release 1.6's views stay the ones to integrate.

Estimates and unchecked items
=============================

.. list-table::
   :header-rows: 1

   * - item
     - rests on
     - figures affected
   * - memory timing
     - the kit's typical-only fakeram views, used at SS and FF with a 10% derate
     - memory paths of tile-9, the Liberty views of the tile and the top, flat timing
   * - memory power
     - Liberty power at TT plus 3.0 mW for each ``fakeram_256x64`` and 1.0 mW for each ``fakeram7_64x28`` (memory
       power record)
     - 32.3 mW a tile, 203.9 mW for the block, both IR drops
   * - activity
     - a workload run without cell delays
     - power without glitches
   * - memory layouts
     - the kit has none, so the memories are empty cells in both GDS
     - the chip must merge the memory layouts, and DRC never saw them
   * - DRC
     - sampled windows (212 of the top's 1,058), and markers of 14 rules that stock blocks also break are not judged
     - DRC cleanliness of the block
   * - LVS
     - the kit has no LVS deck, so metal and vias were traced to the cells' pins and no device was extracted
     - connectivity only
   * - IR drop
     - static analysis with ideal sources at the assumed bump points
     - the IR table above

The top was timed with its tiles as Liberty views. ``make flat-timing`` on tile-9 and top-17 times the whole
hierarchy and reads +76.9 ps setup (functional, SS) and +9.3 ps hold (FF).
