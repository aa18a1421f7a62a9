============
Memory power
============

This record is written by ``scripts/memory_power.py`` (``make memory-power``) from the whole
sign-off runs of the tile (tile-lp-3) and the top (top-lp-2), and is regenerated rather than edited.
The memories have typical-only views, so every figure here is an estimate.

Tile
====

The power check runs the workload ``test=workload,repeat=4,seed=5`` on the final netlist of
tile-lp-3 in the mode ``func`` at the corner TT, and takes each memory's internal and leakage power
from its Liberty view with that activity. It then adds the configured estimate ``macro_mw`` to each
instance (3.34 mW for ``fakeram_256x64``, 1.12 mW for ``fakeram7_64x28``). The IR check takes the
same sum for each memory, on both supply nets. Figures are in mW, and ``ce_in high`` is the share of
the workload's cycles with the memory enabled.

.. list-table::
   :header-rows: 1

   * - instance
     - shape
     - ce_in high
     - Liberty internal
     - Liberty leakage
     - configured
     - power check
     - IR
     - specification
   * - ``u_coef_buffer.g_bank[0].u_bank.u_macro``
     - ``fakeram_256x64``
     - 12.8%
     - 0.348
     - 0.129
     - 3.340
     - 3.818
     - 3.818
     - 3.340
   * - ``u_coef_buffer.g_bank[1].u_bank.u_macro``
     - ``fakeram_256x64``
     - 12.8%
     - 0.348
     - 0.129
     - 3.340
     - 3.818
     - 3.818
     - 3.340
   * - ``u_pool.g_macro[0].u_records.u_macro``
     - ``fakeram7_64x28``
     - 0.8%
     - 0.022
     - 0.129
     - 1.120
     - 1.271
     - 1.271
     - 1.120
   * - ``u_pool.g_macro[1].u_records.u_macro``
     - ``fakeram7_64x28``
     - 0.8%
     - 0.022
     - 0.129
     - 1.120
     - 1.271
     - 1.271
     - 1.120
   * - ``u_ring.u_ring.u_macro``
     - ``fakeram_256x64``
     - 2.2%
     - 0.059
     - 0.129
     - 3.340
     - 3.529
     - 3.529
     - 3.340

The Liberty internal power is almost all clock. Every shape carries 1.345 pJ on a rising and 1.345
pJ on a falling edge of ``clk``, which is 2.69 mW at every edge of ``core_clk``. The memories'
clocks come through gates, and their pins see 12.85%, 12.85%, 0.80%, 0.81%, 2.18% of those edges in
the order of the table. Leakage is 0.129 mW for every memory. The memories add up to 13.706 mW of
the tile's 22.805 mW. The IR check's line for VDD reads::

   0.29429 % (at most 1), 2.06 mV at u_pool.g_macro[0].u_records.u_macro (96.281, 107.136)

Top
===

The top holds no memory of its own. Its power check counts each tile as a block with the power of
the tile's own run, 22.805 mW, and its IR check puts that figure on the tile instance as a whole, so
the memories enter the top's IR only inside it. The IR check's line for VDD in top-lp-2 reads::

   1.5316 % (at most 2), 10.7 mV at u_header_builder/u_packets.pkt_data[63]$_SDFFE_PP0P_ (516.105, 166.59)

.. list-table::
   :header-rows: 1

   * - tile
     - tile's own run
     - of which memories
     - IR
   * - every tile (``g_tile[0].u_tile`` to ``g_tile[7].u_tile``)
     - 22.805
     - 13.706
     - 22.805

Against the specification
=========================

The specification asks the IR analysis to take 3.34 mW for each ``fakeram_256x64``, 1.12 mW for each
``fakeram7_64x28``. The tile's IR check rests on more than the specification's figures, because the
Liberty power comes on top of the configured estimate: the smallest figure of each shape is 3.53 mW
for ``fakeram_256x64`` against 3.34 mW, 1.27 mW for ``fakeram7_64x28`` against 1.12 mW. At the top
every tile carries its whole run's power, memories included.

Not covered: power at the slow and fast corners, glitch power (the activity comes from a run without
cell delays), and any access energy beyond what the kit's Liberty views state.
