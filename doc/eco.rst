===========================================
ECO note: segmentation symbols (release 1.4)
===========================================

Release 1.4 is release 1.3 (the low-power revision of the 1.0 GHz grade) with the code-block style's segmentation
symbols, made as an ECO on release 1.3's routed tile and top. A contribution link that carries the codestream over IP
loses packets, and a decoder that meets a damaged codeword segment decodes the rest of the code-block wrongly without
knowing it. With the symbols (ITU-T T.800, Annex D, code-block style bit 5, 0x20) it finds the damaged cleanup pass and
drops that pass and the later ones. The host selects them by configuration, per image tile.

The frozen design stays as it is: ``rtl/`` and ``tb/`` are locked as released, and make still rebuilds release 1.3's
databases from them (``make VARIANT=x8_1g_lp``). The changes are patches in ``eco/`` that make applies to a copy under
``build/x8_1g_segmark/source/`` (``make VARIANT=x8_1g_segmark eco-source``), and the ECO is a chain of scripted stages on
release 1.3's final databases (``make signoff-1g-segmark`` runs them all, then both sign-off runs and our checks).
Figures below are from the working tree at the commit named in the run record ``runs/eco_segmark.rst`` unless another
run is named.

Function
========

``STYLE`` (0x04, ring domain, RW, reset 0, bit 0 ``SEGMARK``) joins ``TILE_ENABLE``, ``BUDGET``, ``MB`` and
``WEIGHT`` in the configuration set: a write starts an update, and every precinct codes with the ``SEGMARK`` of the set
that the distributor tagged it with. Bit 31 of each block descriptor carries it to the tile. A marked block codes 1, 0,
1, 0 in the UNIFORM context at the end of every cleanup pass, after the plane's MRP end entry and just before its CUP
end entry, so its cleanup passes are never of length zero. ``ID`` reads 0x46543102. The interface document gives the
register, the descriptor bit and the symbols' place in the decision order, and the coder document the read-side
insertion. With no write to 0x04, every port, status register and cycle equals release 1.3's, apart from reads of
``ID`` and 0x04.

The model codes the symbols when a block's descriptor asks for them (``encode_block(..., segmark=True)``), its
decoder checks and skips them, and a codestream with style 0x3E decodes in the open JPEG 2000 decoder of the model
tests and gives back the image. ``make vectors`` writes every earlier case unchanged.

RTL change
==========

.. list-table::
   :header-rows: 1

   * - patch
     - module
     - change
     - new flops (clock)
   * - ``eco/t1_tile.patch``
     - ``t1_load``, ``t1_tile``
     - the descriptor's bit 31 goes to the block table with the other fields
     - none
   * - 
     - ``t1_block_table``
     - ``segmark`` kept with each entry, written at the descriptor; ``start_segmark`` taken with the block's start
     - ``segmark[0:5]``, ``start_segmark`` (``core_clk``, ungated)
   * - 
     - ``t1_coder``
     - read-side insertion: the CUP end entry of a marked block waits at the FIFO head while the MQ coder takes the
       four symbols; ``st_decision`` counts them
     - ``symbols[2:0]`` (``code_clk``, behind ``u_code_gate``)
   * - ``eco/fergana_t1.patch``
     - ``ft_ring_node``
     - ``STYLE`` register, read at 0x04, ``ID`` 0x46543102; a ``STYLE`` write sets the dirty flag, so its update starts
       a ring cycle later and the update's start keeps release 1.3's terms; the snapshot gains bit 448
     - ``style_q``, ``update_data[448]`` (``ring_clk``)
   * - 
     - ``ft_config``
     - bit 448 of both sets, ``segmark`` of both sets out
     - ``set_q[0][448]``, ``set_q[1][448]`` (``core_clk``)
   * - 
     - ``ft_distributor``, ``fergana_t1``
     - descriptor bit 31 from the ``SEGMARK`` of the precinct's own set
     - none

A first version started the update in the same cycle as the ``STYLE`` write, as the other writes do. That changed the
start term of all 448 snapshot registers, and the netlist patch copied 374 cones with 1,837 cells, 4.0% of the top.
Starting it through the dirty flag keeps every snapshot register's function and left 5 changed endpoints.

Netlist patch
=============

No tool computes a functional patch, and both levels are synthesized flat, so only registers keep their RTL names.
``scripts/eco_netlist.py`` (``make VARIANT=x8_1g_segmark eco-netlist-tile eco-netlist-top``) takes release 1.3's
synthesis and final netlist and the new RTL's synthesis (same script and settings). It pairs registers by their source
names and compares every endpoint (register data inputs, clock gate enables, memory and tile inputs, output ports) of
the old and the new synthesis by bit-parallel simulation of its cone over the paired leaves, 262,144 patterns, half of
them biased. Equal values on the patterns are no proof: every endpoint that they find equal goes to an AIG prover
(ABC's SAT sweeping, ``&fraig``, of a miter with one output per endpoint, the XOR of its old and new function over the
shared leaves), and an endpoint whose output it does not reduce to 0 counts as changed. For every changed endpoint,
and every new register, it copies the new synthesis's whole input cone
into the final netlist (cells named ``eco_*``), fed from the final netlist's nets of the named registers, ports and
macro outputs, and sweeps the cells left without a load. The change list (``eco_netlist/LEVEL.tsv``) names every added
and removed cell with the endpoint it serves or served.

.. list-table::
   :header-rows: 1

   * - level
     - changed endpoints
     - new registers
     - cells added
     - cells removed
   * - tile
     - 42: ``st_decision``; the FIFO's ``fill`` (5) and ``rd_ptr`` (4); the MQ coder's entry registers ``h_end``,
       ``h_bit``, ``h_context`` (2), ``h_slot`` (3), ``h_initial`` (3) and the CUP segment's ``significant_count`` (11)
       and ``refined_count`` (11)
     - 10
     - 551
     - 86
   * - top
     - 5: ``dirty_q``, ``ring_out_data[1:0]`` (the ``ID`` bits and the read of 0x04), descriptor bit 31 of both rows
       (``ld_data[31]``, ``ld_data[95]``)
     - 4
     - 337
     - 65

Three checks stand beside the patch. Given release 1.3's own synthesis as the new one it finds nothing and writes the
final netlist back byte for byte (``eco-netlist-same-tile``). Given a copy of the new synthesis with one gate changed in
a register's cone it reports that register, and given a copy in which one register's data is inverted only where 40
register outputs take one value, which the patterns miss, the prover reports it (``eco-netlist-bad-tile``, both
copies). The patched netlist of each level is proved equal to the new synthesis with scan held off
(``eco-equiv-tile``, ``eco-equiv-top``: the equivalence checker's exit 0).

Physical patch
==============

``flow/eco.tcl`` (``make VARIANT=x8_1g_segmark final-tile``, then ``final-top``) starts from release 1.3's final
database of the level, as ``make VARIANT=x8_1g_lp`` rebuilds it:

1. The fillers go, and the patched netlist is applied by database edits (``flow/eco_patch.tcl``): instances that the
   netlist lacks are removed, its new ones created, and the pins of kept instances moved to their new nets. The stage
   fails unless the cells added and removed, with their masters, and the count of moved pins match the change list.
   The layout tool's own netlist update was tried on a test patch first and not taken: it kept two released gates
   that it proved equal to their copies, which the change list removes, and renamed cells and nets.
2. New flops become scan flops (SDFH, in the threshold flavour that synthesis gave them) and go into the chain just
   ahead of the nearest released flop on a leaf of their own clock's tree: the block table's flags on a ``core_clk``
   leaf, the symbol count on a leaf below ``u_code_gate``, ``style_q`` and the snapshot bit on ``ring_clk`` leaves, the
   set copies on ``core_clk`` leaves. They stand beside that chain neighbour.
3. New cells are placed at the mean of the cells they share nets with and legalized while every released cell is
   FIRM, so none moves.
4. The nets whose pins changed are routed again by an incremental global route and a detailed route, then the repair
   on extracted wires mends what the change broke (setup and hold in ``func``, hold in ``shift``, ends that miss only),
   with released cells still FIRM, and antennas, fillers, the checks of the final stage, GDS and views follow.

The top's start holds release 1.3's tile abstract, and the stage checks that it equals the abstract of the tile's ECO
views, whose timing models it reads.

Frozen figures
==============

Each sign-off configuration includes a ``[frozen]`` table (``signoff/LEVEL.frozen.toml``), generated from the netlist
patch's change list by ``scripts/frozen_except.py`` (``make VARIANT=x8_1g_segmark frozen-except``, and
``frozen-except-check`` fails when it no longer matches the patch). Its start is release 1.3's final DEF of the level,
it keeps ports, pins, pin order, outline, placement and clock tree, and it lists under ``except`` every cell that the
patch removed and every new register, which is a new sink of the clock tree. The ECO's goals bound the check's figures.

.. list-table:: The frozen check's figures in the sign-off runs
   :header-rows: 1

   * - figure
     - tile (tile-seg-1)
     - goal
     - top (top-seg-1)
     - goal
   * - cells added
     - 551, 1.72% of 32,081 placed cells
     - 2%
     - 400, 0.87% of 45,836 placed cells
     - 2%
   * - cells removed
     - 86, 0.27%
     - 2%
     - 65, 0.14%
     - 2%
   * - cells resized
     - 0
     -
     - 0
     -
   * - start cells moved
     - 0
     - none unlisted
     - 0
     - none unlisted
   * - nets routed again
     - 1,107, 3.42% of the start's 32,341
     - 5%
     - 893, 1.88% of the start's 47,510
     - 5%

The tile's added cells are all the patch's: the repair on extracted wires resized 18 of them and added none. At the top
the repair added 63 buffers for the slew and capacitance limits that the patch's new loads broke (103 pins over
limits before the repair, back to the start's 14 after). The router rerouted 42 nets in the tile and 109 at the top
whose pins did not change, neighbours it moved to make room, three of them clock leaves at the top that gained a flop.

Equivalence
===========

.. list-table::
   :header-rows: 1

   * - check
     - compares
     - result
   * - sign-off ``equiv`` (both levels)
     - the final netlist with the new RTL's synthesis (``files.synth``), scan held off
     - pass in both sign-off runs
   * - sign-off ``rtl`` (both levels)
     - the final netlist with the patched RTL
     - pass in both sign-off runs
   * - ``make eco-equiv-tile eco-equiv-top``
     - the patched netlist before layout with the new synthesis (``tools/equivalence.py --golden``)
     - the equivalence checker's exit 0 on both, proved with free registers after the reset
   * - feature-off proof, tile
     - release 1.3's tile RTL and the new tile's synthesis, both behind the wrapper that clears descriptor bit 31 on
       descriptor beats, free registers, mode ``reset``; run once by hand in a scratch folder
     - no answer: the equivalence checker's exit 2 after 889 s, 94 points resting on registers without a partner
   * - ``make feature-off-tile``
     - release 1.3's 6 tile runs on tile-lp-3's and tile-seg-1's final netlists side by side
     - pass: every run equal on every edge (release run, 489 s)
   * - ``make feature-off-top``
     - release 1.3's 12 top runs on top-lp-2 with tile-lp-3 and top-seg-1 with tile-seg-1, side by side
     - pass: every run equal on every edge (release run, 2,470 s)
   * - ``make feature-off-bad``
     - a tile patched from sources whose coder gives the symbols whatever the flag says
     - fails, as it must: ``st_decision`` parts at 1,077 ns in every run

Since the proof was not decided, the equality with release 1.3 rests on the simulation, which sees only what release
1.3's benches drive: every run of them, every output on every edge, but no state that they never reach.

Timing and power
================

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (tile-lp-3, top-lp-2)
     - release 1.4 (tile-seg-1, top-seg-1)
   * - tile setup, hold (sign-off)
     - +47.5 ps, +10.0 ps
     - +27.5 ps, +9.9 ps
   * - top setup, hold (sign-off)
     - +36.9 ps, +5.4 ps
     - +38.2 ps, +5.4 ps
   * - flat timing, func SS setup, FF hold
     - +37.5 ps, +6.8 ps
     - +5.6 ps, +6.8 ps
   * - tile port registers before the top's boundary registers, SS / FF
     - 5.4 ps / 6.7 ps
     - 5.6 ps / 6.8 ps
   * - tile power on the workload, bit off (goal 25.0 mW)
     - 22.805 mW
     - 22.886 mW
   * - tile power on the workload with every block marked
     -
     - 22.864 mW, 2,469.6 nJ over 108.0 us (2,462.5 nJ over 107.6 us with the bit off)
   * - top power on the workload, bit off (goal 210 mW)
     - 194.11 mW
     - 194.77 mW
   * - top power with every block marked
     -
     - not measured: the run was lost with the machine before it ended
   * - IR drop, tile / top on VDD
     - 0.294% / 1.532%
     - 0.294% / 1.533%

The read-side insertion costs the decision FIFO and the MQ coder's entry stage most of their slack (+52.1 to +5.6 ps and
+84.4 to +9.6 ps in the flow's extraction at SS, ``runs/eco_segmark.rst``): the head is compared with the CUP end entry
and muxed before it reaches the entry registers and the pop. The modeler (+38.0 ps) and the MQ coder's byte stage
(+44.2 ps) keep release 1.3's slack. Flat timing reads the tile's own worst path, the FIFO's, at +5.6 ps; the sign-off
run of the tile, whose extraction and derates are the sign-off's, reads +27.5 ps for the same netlist. With the bit off
the ECO's tile draws 0.08 mW more than release 1.3's on the same workload; with every block marked, the symbols add
0.29% of energy and spread it over 0.38% more time.

Bench changes
=============

The patched benches are ``eco/benches.patch``. No check of release 1.3 was removed or weakened. Each changed line, by
hunk:

.. list-table::
   :header-rows: 1

   * - file, lines (patched)
     - change
     - reason
   * - ``tb/fergana_tb_pkg.sv`` 18
     - ``REG_STYLE = 8'h04``
     - the register map gains ``STYLE``
   * - ``tb/fergana_tb_pkg.sv`` 29
     - ``ID_VALUE`` 0x46543102
     - the identity this build must read; the ``ID`` check itself is unchanged
   * - ``tb/fergana_t1_tb.sv`` 362, 371, 403 to 406
     - ``reg_style`` in the register model, reset to 0; a write keeps bit 0 and a read returns it
     - every ``STYLE`` write and read response is checked; the check that 0x04 reads 0 after reset still applies
   * - ``tb/t1_tile_tb.sv`` 136 to 138, 156, 197, 212
     - ``block_segmark``, ``block_symbols``, ``case_symbols``, ``first_entry``; bit 31 of each case descriptor kept
     - to check the case's entries against the descriptors
   * - ``tb/t1_tile_tb.sv`` 234 to 275
     - before every CUP end entry of a case block the four symbols stand exactly when its descriptor has bit 31 set;
       the symbols are counted for the case's note line; ``symbols_before``
     - a case file or descriptor out of step with the decision counts fails the run, in both directions
   * - ``tb/t1_tile_tb.sv`` 534, 571 to 587, 1029 to 1037, 1230
     - test ``idle``: each descriptor waits until every loaded block is done and 8 to 40 cycles more, and the coder
       must take no entry in that wait
     - a descriptor with the flag reaching an idle tile, whose coder clock is off (review case S2)
   * - ``tb/unit/top/ft_ring_node_tb.sv`` 8, 76, 126 to 127
     - ``CFG_W`` of ``N_TILES`` + 441, the ``segmark`` output connected
     - the update bus gains the ``STYLE`` bit
   * - ``tb/unit/top/ft_ring_node_tb.sv`` 163 to 173, 227, 232, 245 to 250, 261, 287, 406 to 408, 422
     - ``m_style`` in the register model, ``ID`` 0x46543102, every accepted configuration write (``STYLE`` included)
       must be followed by an update, and the core's ``SEGMARK`` of the set in effect must equal ``m_style``
     - the model learns ``STYLE`` and the update a write starts (review case S5)
   * - ``tb/unit/top/ft_ring_node_tb.sv`` 442
     - the random traffic's substitute for ``EPOCH`` moves from 0x04 to 0x05
     - 0x04 is mapped now, and random writes there would set ``STYLE`` and start updates; 0x05 stays unmapped
   * - ``tb/unit/top/ft_ring_node_tb.sv`` 518 to 540, 663
     - a directed test: a ``STYLE`` write alone starts exactly one update, the set it leaves keeps the old ``SEGMARK``,
       writes to 0x05 to 0x07 start none; ``FIGURE ring_style_writes``
     - the new register's own behaviour
   * - ``tb/unit/top/ft_distributor_tb.sv`` 63, 96, 134, 224, 341, 362 to 368, 514 to 516, 531 to 534, 558, 606, 659,
       1108 to 1109
     - each set gets a ``SEGMARK`` (the parity of its weights, so the random stream and every earlier figure stay), the
       expected descriptor bit 31 is that of the precinct's tagged set, and two figures count marked descriptors and
       those checked while the other set was in effect
     - descriptor bit 31 must follow the precinct's own set, also after an update switched sets
   * - ``tb/unit/top/run.sh`` 20
     - ``-I rtl/top`` on the whole-top lint
     - the top's sources include ``ft_tiles.svh``; without it the whole-top lint fails on the locked sources as well,
       so ``make unit`` fails on release 1.3 too

The changed lines themselves:

.. literalinclude:: ../eco/benches.patch
   :language: diff

The repair build's ECO
======================

The repair build (releases 1.6 and 1.7) patches its changes onto two starts of different builds, release 1.4's routed
tile and release 1.5's routed top (``ECO_START_TILE_BUILD``, ``ECO_START``), with the same netlist patch, physical
patch and frozen tables as above. Since release 1.7 the patch holds release 1.5's repairs and the throughput mend
together, and the levels' sign-off configurations are ``t1_tile_1g_repair`` and ``fergana_t1_x8_1g_repair``, with the tables
``signoff/LEVEL.frozen.toml`` and release 1.4's ECO targets: at most 5% of the start's nets routed again and 2% of its
cells added and 2% removed. Its cells and nets take the prefix ``repair_``, since the tile's start already holds this
note's ``eco_`` names.

At the top a changed cone is copied only down to the nets whose values on 32,768 patterns and whose leaves equal those
of a net that the released layout still holds under its synthesis name, and that lie no more logic cells from the
leaves than the new synthesis's net (``--read-final-nets``): a read of a deeper net would lengthen the new paths.
Each such pair of nets goes to the same prover as the endpoints, and a pair it does not show equal is copied; the
equivalence check of the patched netlist against the new synthesis stands behind every read, since a layout net need
not keep its synthesis function. The tile copies whole cones: its start is itself an ECO, release 1.4's patch on
release 1.3's layout, whose nets carry release 1.3's synthesis names, so a net of the old synthesis's name there need
not hold that net's function.

Copied cones keep the sizes that synthesis gave them on ideal wires. Both levels therefore repair setup on the patch's
placement before routing (``ECO_PLACED_REPAIR``, the margin in ps), with every released cell held as it is, so that
only new cells are sized and new nets buffered; the routed repair then follows as before.
