=========================
Coefficient buffer rebank
=========================

The coefficient buffer of the coder tile was planned as one ``fakeram_256x128`` macro that held both blocks of the
ping-pong buffer. The current memory release withdraws that shape, and nothing else in the kit changes. Every tile now
keeps its buffer in two ``fakeram_256x64`` banks, one code-block in each. The output ring and the record pool keep the
shapes they had. This note gives the memory and integration teams the shapes, the counts, the power figures that the
sign-off used, the read latency and what the change cost.

Banks and words
===============

A bank holds one code-block of up to 32 x 32 coefficients as 256 words of 64 bits, one word per stripe column. The word
of stripe s and column x is stored at address {s, x}, with the stripe in bits 7:5 and the column in bits 4:0. A word
holds the four coefficients of its column as 16-bit sign-magnitude fields, row 0 of the stripe in bits 15:0 and row 3
in bits 63:48. The bank of a block is its load parity, so the blocks of a tile alternate between the banks. The
instances are ``u_coef_buffer.g_bank[0].u_bank.u_macro`` and ``u_coef_buffer.g_bank[1].u_bank.u_macro``.

Shapes and counts
=================

Sizes are those of the LEF views in the released set. The counts are from ``make targets-layout`` on tile-9 and top-17,
which found three ``fakeram_256x64`` and two ``fakeram7_64x28`` in the tile, six tiles at the top and no memory outside
them. The specification planned eight tiles and 40 memories, and six tiles were chosen (plan, Sizing), so release 1.0
holds 30. The eight-tile derivative holds the 40 of the plan: ``make VARIANT=x8 targets-layout`` on tile-x8-1 and
top-x8-6 found the same five memories in the tile, eight tiles at the top and none outside them. The 1.0 GHz grade
keeps the shapes and the 40 memories of the derivative. The final DEFs of tile-1g-2 and top-1g-8 hold three
``fakeram_256x64`` and two ``fakeram7_64x28`` in the tile, eight tiles at the top and no memory outside them, and so do
those of the low-power revision, tile-lp-3 and top-lp-2 (``make VARIANT=x8_1g_lp targets``).

.. list-table::
   :header-rows: 1

   * - use
     - shape
     - size (um)
     - area (um2)
     - per tile
     - at six tiles (release 1.0)
     - at eight tiles (derivative and 1.0 GHz grade)
   * - coefficient banks
     - ``fakeram_256x64``
     - 16.72 x 42.00
     - 702.24
     - 2
     - 12
     - 16
   * - output ring
     - ``fakeram_256x64``
     - 16.72 x 42.00
     - 702.24
     - 1
     - 6
     - 8
   * - record pool
     - ``fakeram7_64x28``
     - 14.63 x 6.00
     - 87.78
     - 2
     - 12
     - 16
   * - all memories
     -
     -
     - 2,282.28 a tile
     - 5
     - 30
     - 40
   * - withdrawn coefficient buffer
     - ``fakeram_256x128``
     - 16.72 x 84.00
     - 1,404.48
     - 0
     - 0
     - 0

Power figures
=============

Every figure in this table is an estimate. The memory views are typical only, and the fakeram power tables do not
describe a real memory. The power check takes each memory's Liberty power at the typical corner on the tile's workload
run and adds the estimate that the tile's limits file sets for its shape, which is the specification's figure. The IR
check draws the same sum at every instance. The memory power record gives the figures instance by instance.

.. list-table::
   :header-rows: 1

   * - shape
     - Liberty internal (mW)
     - Liberty leakage (mW)
     - added estimate (mW)
     - counted per instance (mW)
   * - ``fakeram_256x64``
     - 2.42
     - 0.13
     - 3.0
     - 5.55
   * - ``fakeram7_64x28``
     - 2.42
     - 0.13
     - 1.0
     - 3.55

The memories make up 23.8 mW of the tile's 32.3 mW (tile-9), and 142.6 mW of the top's 203.9 mW (top-17), where
every tile counts with the power of its own run. In the eight-tile derivative they make up 23.8 mW of the tile's
32.3 mW (tile-x8-1, sign-off run t1_tile-x8) and 190.1 mW of the top's 269.2 mW (top-x8-6, sign-off run
fergana_t1_x8), 71% of the top against 70% in release 1.0. The Liberty internal power is almost all clock, so it does
not fall when a bank is idle.

The 1.0 GHz grade scales the added estimates with the clock. The specification's 3.0 and 1.0 mW at 0.9 GHz, times
1.111 and rounded up, become 3.34 mW for each ``fakeram_256x64`` and 1.12 mW for each ``fakeram7_64x28`` (the
``macro_mw`` limits of ``signoff/t1_tile_1g.limits.toml``). The added estimates then come to 12.26 mW a tile, against
11.0 mW, and to 98.08 mW over the 40 memories of eight tiles, against 88.0 mW. The Liberty power rises with the clock
as well. The figures below are from the power check of the sign-off run t1_tile_1g on tile-1g-2.

.. list-table::
   :header-rows: 1

   * - shape, at 1.0 GHz
     - Liberty internal (mW)
     - Liberty leakage (mW)
     - added estimate (mW)
     - counted per instance (mW)
   * - ``fakeram_256x64``
     - 2.69
     - 0.13
     - 3.34
     - 6.16
   * - ``fakeram7_64x28``
     - 2.69
     - 0.13
     - 1.12
     - 3.94

In that run the memories make up 26.36 mW of the tile's 35.77 mW, against 23.8 mW of 32.3 mW in tile-x8-1, and
210.9 mW of the top's 298.1 mW (top-1g-8, sign-off run fergana_t1_x8_1g), against 190.1 mW of 269.2 mW. The record is
``runs/memory_power_1g.rst`` (``make VARIANT=x8_1g memory-power``).

The grade's low-power revision, released as 1.3, clocks each memory through a gate that passes an edge only in a cycle
that enables the memory, so the views' clock energy follows the access rate: 12.85% of the workload's cycles for each
coefficient bank, 2.18% for the output ring and 0.80% for each record memory. The shapes, counts, added estimates and
read latency stay as in the grade. The saving rests entirely on the views' clock energy per edge, 1.345 pJ, which the
kit's typical-only views state and which is itself an estimate: a memory whose power does not follow its clock edges
would save less. The figures below are from the power check of the sign-off run t1_tile_1g_lp on tile-lp-3.

.. list-table::
   :header-rows: 1

   * - instance, revision
     - edges passed
     - Liberty internal (mW)
     - Liberty leakage (mW)
     - added estimate (mW)
     - counted per instance (mW)
   * - each coefficient bank
     - 12.85%
     - 0.35
     - 0.13
     - 3.34
     - 3.82
   * - output ring
     - 2.18%
     - 0.06
     - 0.13
     - 3.34
     - 3.53
   * - each record memory
     - 0.80%
     - 0.02
     - 0.13
     - 1.12
     - 1.27

The memories then make up 13.71 mW of the tile's 22.81 mW, against 26.36 mW of 35.77 mW in the grade, and the five
gates add about 0.3 mW to the tile's clock power. The record is ``runs/memory_power_1g_lp.rst`` (``make
VARIANT=x8_1g_lp memory-power``).

Read latency
============

The specification allows four core cycles from the read address to the registered data and asks that the latency
stay as it was. The single macro read through its address register, the macro and the data register. The rebank puts
the bank select in front of the data register, in the same cycle as the macro, so the count of edges is unchanged.

.. list-table::
   :header-rows: 1

   * - buffer
     - read path
     - latency
     - source
   * - one ``fakeram_256x128``, withdrawn
     - address register, macro, data register
     - 2 cycles
     - the specification, which adds the select to the existing read cycle (not built)
   * - two ``fakeram_256x64``
     - address register, macro, bank select, data register
     - 2 cycles on all 2,032 reads
     - ``make latency-final`` on the final netlist of tile-9
   * - two ``fakeram_256x64``, eight-tile derivative
     - address register, macro, bank select, data register
     - 2 cycles on all 2,032 reads
     - ``make VARIANT=x8 latency-final`` on the final netlist of tile-x8-1
   * - two ``fakeram_256x64``, 1.0 GHz grade
     - address register, macro, bank select, data register
     - 2 cycles on all 2,032 reads
     - ``make VARIANT=x8_1g latency-final`` on the final netlist of tile-1g-2

The select and the wires from both banks share one cycle, so the banks face each other across a 14 um channel that
holds the select and the data register, next to the modeler. A timing session on the final netlist and SPEF of tile-9,
with the tile's constraints in the functional mode, gave these figures for the paths through the bank outputs
(``report_checks -through`` the ``rd_out`` pins of both banks). A session of the same kind on the final netlist and
SPEF of tile-x8-1 gave the derivative's columns. It reads the views and constraints as the read-back of the hand-off
bundle reads them for the flow's slacks.

.. list-table::
   :header-rows: 1

   * - check
     - worst path (tile-9)
     - slack (tile-9)
     - worst path (tile-x8-1)
     - slack (tile-x8-1)
   * - setup, slow corner
     - ``g_bank[0]`` to ``u_coef_buffer.rd_data[27]``: macro 239.8 ps with its 10% derate, then two gates of 39.2 and
       38.0 ps
     - +726.7 ps
     - ``g_bank[0]`` to ``u_coef_buffer.rd_data[27]``: macro 239.8 ps with its 10% derate, then two gates of 39.0 and
       38.0 ps
     - +730.8 ps
   * - hold, fast corner
     - to ``u_coef_buffer.rd_data[56]``
     - +173.0 ps
     - ``g_bank[1]`` to ``u_coef_buffer.rd_data[18]``
     - +172.3 ps

The read path is therefore far from critical in both tiles. The same session read +79.2 ps for the worst path of the
whole tile, against +86.0 ps in the sign-off run of tile-9, which extracts the wires again. On tile-x8-1 it read
+92.9 ps, the flow's own figure in the read-back of the derivative's bundle, against +102.1 ps in the sign-off run
t1_tile-x8.

For the 1.0 GHz grade we read the path-class session on the final netlist and SPEF of tile-1g-2 (``make VARIANT=x8_1g
path-classes``), which times every path that starts at a ``fakeram_256x64`` and thus takes the output ring's memory
along with the banks. Its worst setup path at the slow corner runs from ``g_bank[0]`` to ``u_coef_buffer.rd_data[31]``
through the macro (239.8 ps with its 10% derate) and two gates of 45.7 and 27.5 ps, and has +621.1 ps at 1.000 ns.
Hold from these memories is +167.7 ps at the fast corner. The same session reads +62.3 ps for the worst path of the
whole tile, against +69.4 ps in the sign-off run t1_tile_1g.

Ping-pong access
================

A descriptor for the tile opens the next table entry and the next bank, and the load side writes that block's beats
into it. The coder reads the bank of the block it is coding. The two swap only when a new block starts, so the load
side and the coder never meet on one bank. Each bank has its own registers for chip enable, write enable and address,
and both share one write data register. The tile returns a credit only when a bank and a table entry are both free, so
a block never arrives for a full buffer.

The tile testbench shows it on every run that the tile's design description lists (``sequence``, ``sequence`` on
tile 0 with gaps, ``records``, ``reset``, ``workload`` and ``wait``). The bench sends a block as soon as it holds a
credit, starting from two, so the next block is loaded while the previous one is coded. In the ``workload`` run the
coder kept up 0.9952 decisions per cycle (tile-9 sign-off run). A full block takes 256 load cycles, so that rate could
not be reached if loading waited for coding to end. The tile's unit bench (``tb/unit/tile/run.sh``) is built with
assertions on, among them the buffer's check that a write and a read never address the same bank in one cycle.
``make latency-final`` also saw 100 of its 2,032 reads in cycles in which the load side wrote the other bank.

Released macro set
==================

``flow/release_macros.py`` copies the kit's fakeram LEF, Liberty and simulation models to ``build/macros/``, leaving
out ``fakeram_256x128``. It stops when a released shape lacks its LEF or its Liberty view, or when a file of the
withdrawn shape is left, and writes ``build/macros/manifest.txt`` with a SHA-256 prefix of every file (17 shapes, 53
files). ``make macros`` runs it, from a stamp of the script and of every fakeram view in the kit, so it runs again
when either changes. The memory LEF and Liberty of every layout stage come from that folder only. The tile's
synthesis and floorplan and the synthesis for the read latency depend on the manifest, so they are redone when the
released set changes.

Three things show that the layouts used only the released set:

* Every stage log of tile-9 and top-17 that reads a memory view reads it from ``build/macros/``.
* The sign-off's ``macros`` check of tile-9 found no difference between the LEF, Liberty and model of each memory and
  the LEF that the layout was made with.
* ``make targets-layout`` found no ``fakeram_256x128`` in the tile or the top (item ``macros/withdrawn``).

What the rebank cost
====================

Area
  Two banks take 1,404.48 um2, exactly the area of the withdrawn macro, so the 2,282.3 um2 of memories from which the
  tile outline was derived did not change. The derivative's tile outline (12,422 um2, tile-x8-1) was derived from the
  same memory area, and its 16 banks over eight tiles take 11,235.8 um2, the area of eight withdrawn macros. The
  rebank adds the second bank's ten input registers and two registers that carry the bank number. In tile-9 each of the
  64 data register bits takes both banks' outputs through one AND-OR gate (AO331 on 59 bits), with a NOR2 and shared
  select buffers in front, about 130 cells against the tile's 27,224, part of which the register's own enable would
  need anyway. The second bank's ten address and control inputs get their hold buffers in the bank channel. The
  derivative's tile is laid out from the same synthesized netlist, and tile-x8-1 has the AO331 on 59 bits as well.

Utilization
  The tile of tile-9 (129.44 x 96.12 um) is at 53.85% at the floorplan and 56.76% routed, without fillers
  (``make targets``). The derivative's tile of tile-x8-1 (111.40 x 111.51 um) is at 53.93% at the floorplan and 56.73%
  routed (``make VARIANT=x8 targets-layout``, from its floorplan log and final DEF), and the sign-off run t1_tile-x8
  reads the same 56.73%. All four figures carry the same memory area as the withdrawn shape would have.

IR drop
  Counted as the checks count memories, the second bank adds 5.55 mW to every tile and 33.3 mW over six tiles, since
  the withdrawn shape's Liberty view has the same clock energy and leakage as one bank.
  The banks do not set the tile's drop. In the IR check of tile-9 they stand 1.26 and 1.36 mV down on VDD, while the
  record memory ``u_pool.g_macro[0]`` sets the worst drop of 5.61 mV (0.80%). In the derivative the second bank adds
  44.4 mW over eight tiles. In the IR check of t1_tile-x8 (tile-x8-1) the banks stand 1.29 and 1.28 mV down on VDD, and
  ``u_pool.g_macro[0]`` again sets the worst drop, 5.75 mV (0.82%). In the 1.0 GHz grade each bank counts 6.16 mW. In
  the IR check of t1_tile_1g (tile-1g-2) the banks stand 1.43 and 1.42 mV down on VDD, and ``u_pool.g_macro[0]`` sets
  the worst drop, 6.38 mV (0.912%).

Figures that rest on the typical-only memory views or on the power estimates are estimates: the bank read slacks
above, the memory paths in the tile's timing and in its Liberty views, the power of the tile and the top, and both IR
drops. The read latency in cycles, the counts and the areas do not rest on them.
