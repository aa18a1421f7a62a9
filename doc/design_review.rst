=============
Design review
=============

The plan was reviewed against the requirements by working concrete cases through it: ordinary operation, limits, errors,
mode changes, and the area, pin, timing, clock and power budgets. A second review of the plan added cases 1 to 6, and the
review of the eight-tile derivative cases D1 to D4, the review of the 1.0 GHz grade cases G1 to G3, and the review of
the grade's low-power revision cases L1 and L2, the review of the segmentation-symbol ECO (release 1.4) cases S1 to
S5, and the review of the top's area recovery (release 1.5) cases A1 to A5. Each fault below was fixed in the plan or in the interface document
before the RTL was written, except where the table says why not.
The test column names the bench run (``tb/fergana_t1_tb.sv``, ``tb/t1_tile_tb.sv``) or the script that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - HL, LH and HH blocks at 12, 6 and 3 decisions a sample: with two fixed slots per tile, the tile that finishes its HH
       block idles until the HL block elsewhere is coded, giving 0.87 to 0.95 decisions per tile per cycle
     - serious
     - records form one pool of 128 and the output buffer one ring; a block starts when its 3P - 2 records fit; coding in
       load order; a block waits for output space only behind an older precinct
     - top runs ``workload`` (throughput figure) and ``three_tiles``
   * - R2
     - one sweep forms refinement of column j before significance propagation of column j + 1 (case A, context 14 for 15),
       and magnitude-derived significance puts a cleanup-significant neighbour into significance propagation (cases B and C)
     - serious
     - refinement and cleanup of column j follow significance propagation of column j + 1 across stripes and planes; the
       row above keeps the significance propagation flag
     - top run ``review``; tile run ``sequence``; the model's decoder and an open JPEG 2000 decoder in the model tests
   * - R3
     - a gate enable taken from a busy flag cleared at the first reset edge stops the group's clock, and a done flop left
       at 1 sends false credits
     - serious
     - every gate enable includes its group's reset
     - top run ``core_reset``; tile run ``reset``; four-state reset run with the gated groups at X
   * - R4
     - a core reset alone returns the core's shadows to defaults while the ring still reads the programmed values
     - serious
     - at core reset release the core asks for a full reload and ``coef_ready`` stays low until it is taken; at ring reset
       release the node sends its whole configuration
     - top runs ``core_reset`` and ``ring_reset``
   * - R5
     - M_b lowered for the next frame is picked up by the header builder for a precinct of the old frame
     - serious
     - two shadow sets; each precinct is tagged at its descriptor and every unit reads that set
     - top runs ``config_change`` and ``core_reset``
   * - R6
     - two enabled tiles cannot hold a six-block precinct, and ``coef_ready`` stays low for good
     - serious
     - a tile enable with fewer than three tiles is refused (error flag, old value kept)
     - top run ``three_tiles``
   * - R7
     - ``coef_ready`` high when the reset pin falls lets a beat be accepted and lost, and a ready computed from the empty
       FIFO stays high through the reset
     - serious
     - handshake outputs are cleared one stage of the reset synchronizer before the logic enters reset and rise no earlier
       than the cycle after release; after a core reset the distributor drops beats up to the next descriptor and counts them
     - top runs ``core_reset`` and ``ring_reset``
   * - R8
     - in a plain row of five macros every pin edge faces the next macro, with 3 um gaps for 139 pins and their hold buffers
     - serious
     - macros mirrored in pairs so that pin edges face shared channels open to the logic
     - floorplan check script; tile placement without global-route overflow at the macro channels
   * - R9
     - with seven tiles, two rows of N/2 are undefined, and hold buffers push a tile from 24,000 to about 26,000 placed cells
     - serious
     - the upper row takes the odd tile; the count uses placed instances with hold buffers
     - cell count at first synthesis and placement, recorded in the run table
   * - m1
     - 0.972 x 8 x 0.9 GHz is 6.998 G/s, under 7.0 G/s
     - minor
     - goal 0.973; an assertion holds that the coder never idles while its FIFO holds an entry
     - top run ``workload``; assertion in the coder
   * - m2
     - slopes 900, 500, 60 and 300: a threshold of 200 keeps the pass at 60 and drops another block's pass at 150
     - minor
     - the estimator keeps the records on the convex hull
     - model unit test of the hull; top run ``review``; tile run ``sequence``
   * - m3
     - with 28 free words, a plane needing 10, 12 and 15 words fills the ring before any of its passes ends
     - minor
     - no change: with the shared ring a block overflows only beyond about 14 bits a coefficient; the cut is counted
     - top run ``backpressure`` (overflowing blocks and ``CUTS``); tile run ``sequence``
   * - 1
     - with ``pkt_ready`` low, precinct P is allocated and its records are freed; two more sparse 15-plane blocks wrap the
       pool and overwrite P's first record before the header builder reads P's pass lengths
     - serious
     - records are freed only after the header builder has read the block's body (DATA), in stream order; freeing
       them at INFO was still too early, since DATA reads the pass lengths (top run ``stream`` failed on it)
     - top runs ``backpressure`` and ``stream``; tile run ``records``
   * - 2
     - a block that is all significant after its first cleanup has empty significance propagation and cleanup passes with
       no decision to carry an end-of-pass mark, so 16 passes never end
     - serious
     - end-of-pass is a FIFO entry of its own; an empty pass ends with length zero and a record
     - the all-refinement block in top run ``review`` and tile run ``sequence``
   * - 3
     - the raw reset pulled ``coef_ready`` low between clock edges, 300 ps before an edge, inside the wavelet engine's
       722 ps budget
     - serious
     - handshake outputs come from flops only and are cleared by the synchronized reset one cycle before the logic enters
       reset; the raw-reset gating was removed
     - bench checks that handshake outputs change only at clock edges; top runs ``core_reset`` and ``ring_reset``
   * - 4
     - two dense LL blocks of one precinct fit when they go to two tiles and one is cut when both go to one tile, so the
       packets depend on output stalls
     - serious
     - with six or more tiles each block of a precinct goes to its own tile; with three to five, blocks k and k + 3 always
       share a tile
     - model tests of the assignment; top runs ``three_tiles`` and ``backpressure`` compare packets with the model
   * - 5
     - the ring port had no ready, so a write sent in the first ring cycle after ``ring_rst_n`` is released is lost
     - serious
     - ``ring_in_ready`` and ``ring_out_ready`` added; ``ring_in_ready`` stays low until the node has left its reset
     - top run ``ring_reset`` (an access in the first cycle after release)
   * - 6
     - after a core reset in mid-packet the packetizer joins the unfinished packet to the next one, because only the last
       word is marked
     - serious
     - ``pkt_first`` added; the packetizer discards an unfinished packet when ``pkt_first`` arrives
     - top run ``core_reset`` checks the framing after the reset
   * - D1
     - the derivative has 8 x 32,472 tile instances and about 47,700 at the top, about 307,500 in all, 49% over the
       requirements' 208,000
     - minor
     - no change: the 208,000 rested on first estimates of 24,000 cells a tile and 16,000 at the top; the six-tile release
       stays the sizing build, and the derivative exists for seven decisions a sample
     - ``make VARIANT=x8 sizes`` on tile-x8-1 and top-x8-6; the plan and the README give the deviation beside the table
   * - D2
     - the plan kept the six-tile strips of 48 um and a tile of 111.6 x 111.5 um, which the floorplan's rule does not give
     - minor
     - the plan takes the floorplan's figures: tile 111.40 x 111.51 um, strips 12.69 and 29.59 um, die 517.89 x 258.93 um
       (134,097 um2, goal at most 138,000)
     - ``make VARIANT=x8 targets`` (aspect, channels, memories); die area goal in the whole run of ``fergana_t1_x8``
   * - D3
     - a parameter override in synthesis and a define in the bench could give two tile counts, and equivalence would then
       compare a six-tile RTL with an eight-tile netlist
     - minor
     - ``FT_N_TILES`` sets the default of ``N_TILES`` (six, in ``rtl/top/ft_tiles.svh``); the derivative's design
       description gives 8, and synthesis, the benches and the floorplan's tile count all read it from there
     - equivalence of the ``fergana_t1_x8`` netlist with its RTL in its whole run; release 1.0's netlist and final DEFs
       rebuilt bit-identical after the change
   * - D4
     - at six tiles the mixed load gave 0.9598 because tiles ran dry while the single input stream served others, and eight
       tiles make that worse
     - risk
     - the workload at eight tiles was run before any layout: 0.9937 decisions per tile per cycle, so nothing was changed
     - top run ``workload`` of ``fergana_t1_x8`` against the goal of 0.973; mixed loads at eight tiles in run
       ``three_tiles`` (0.9027, 0.9775 and 0.8387)
   * - G1
     - the first plan of the grade put about 1% spare gates and a scan flop into both levels, with inputs tied and outputs
       open; the spare flop would sit on no chain and be clocked by nothing, and the spares would enter the sizes
     - serious
     - the grade adds no spare cells; a metal-only change, if one is asked for, is the requirements' ECO on a frozen
       database
     - ``make VARIANT=x8_1g sizes`` on tile-1g-2 and top-1g-8 (every cell is synthesized logic, clock tree, repair,
       hold, tap or tie, and the count stops on any other); ``scan-tile`` and ``scan-top`` shift every flop of both
       final netlists, and ``check-tile`` and ``check-top`` find no flop off a chain
   * - G2
     - ``pkt_ready`` had +110.8 ps in top-17, which leaves about -0.2 ps at 1.000 ns, and the eight-tile top's port groups
       had never been timed one by one
     - serious
     - every port group is timed at placement first, and the logic that ``pkt_ready`` reaches stands in a fence opposite
       its pins, like the coefficient inputs
     - ``make VARIANT=x8_1g path-classes`` (setup and hold by port group at placement and on the final levels at SS and
       FF, west and east beside each other in ``runs/signoff_1g.rst``); the whole sign-off run of ``fergana_t1_x8_1g``
   * - G3
     - spreading the 64 coefficient pins over the west edge would lengthen the chip's wire by up to 100 um while the
       722 ps stays, and break pin compatibility with release 1.1's abstract
     - serious
     - the pins keep release 1.1's bands, order and layers, the registers stand opposite them, and the worst input path
       was read stage by stage before a lever was chosen
     - ``make VARIANT=x8_1g pins-against-x8`` (every signal pin of both abstracts on release 1.1's edge, layer and place
       in order) with ``pins-against-x8-bad``; the worst west input's stages before and after in ``runs/signoff_1g.rst``
   * - L1
     - a memory's gate cannot drive its 25 fF clock pin in the smallest size (237 ps of slew at TT against 60 ps), and a
       gate that can puts the pin 30 to 50 ps later at FF, which the memories' 50 ps hold would pay for in hold buffers
       on their inputs, up to about 900 a tile
     - serious
     - the gate is an ``ICGx8DC``, which the tree sizes and taps so that the memory pins stand 5 to 11 ps before the
       registers' mean at SS, as in the grade; hold buffers in front of the memories are counted and their power is in
       the tile's figure
     - the sign-off's ``clocks`` check (clock-pin slew at TT) and ``power`` on ``t1_tile_1g_lp``; ``make
       VARIANT=x8_1g_lp memory-hold`` (192 hold buffers in front of the memories in tile-lp-3 against 451 in tile-1g-2,
       by the same count) with ``memory-hold-bad``; the bank-select, output ring and record read classes at SS in
       ``runs/lowpower_1g.rst`` (``make VARIANT=x8_1g_lp path-classes-final``)
   * - L2
     - the buffers on the top's scan hops between the strips were counted as serving no path, but the scan inputs are
       timed in ``func`` and top-1g-9 missed them by 299.1 ps before the hops were buffered
     - moderate
     - no saving is counted for them; the chains are not stitched again after detailed placement, so the hops and their
       buffers stay as in the grade
     - the scan inputs' setup class in ``func`` on the placed top of the revision and the grade
       (``make VARIANT=x8_1g_lp path-classes-place``), in ``runs/lowpower_1g.rst``
   * - S1
     - the modeler hands the decision FIFO two entries a cycle and its ``room`` takes both or neither; the CUP end entry
       (slot 16) arrives paired with the last cleanup decision, the MRP end entry or the next plane's decisions, so
       nothing between the modeler and the FIFO can let one in and hold the next, and ``room`` is on the modeler's
       worst group (+38.0 ps on tile-lp-3)
     - serious
     - the symbols go in on the FIFO's read side: the CUP end entry of a marked block waits at the head for four cycles
       while the MQ coder takes the symbols, the modeler stops on its own ``room``, ``st_decision`` counts the muxed
       head, and the flag is that of the block at the head; the symbols' place in the decision order is in the
       interface document
     - tile runs ``sequence``, ``idle``, ``reset`` and ``wait`` on ``tile_segmark`` (blocks back to back with different
       flags, cleanup passes of only the symbols, a block cut alone and one cut behind its partner, bit-exact to the
       model); top run ``config_change`` with the load ``top_segmark`` (``STYLE`` changed between precincts with both
       sets in use); the modeler, FIFO and MQ entry classes at SS before and after (``make path-classes-final`` of both
       variants, in the ECO record)
   * - S2
     - a flag written at a descriptor onto a ``code_clk`` leaf misses the write when the descriptor reaches an idle tile,
       since ``code_enable`` is off then; at the top ``STYLE`` is on ``ring_clk`` and its set copies on ``core_clk``,
       with one chain per domain
     - serious
     - each new flop keeps its RTL clock and takes a leaf of that net only, and is stitched only into a chain of its own
       domain: the block table's flags on the ungated core clock, the symbol count behind the coder's gate, ``STYLE``
       and its snapshot bit on ``ring_clk``, the set copies on ``core_clk``
     - tile run ``idle`` (every descriptor reaches an idle tile, with the flag); ``make VARIANT=x8_1g_segmark scan-tile
       scan-top`` (shift with flop order through every chain, new flops included) and ``reset-x-tile reset-x-top``; the
       sign-off's ``crossings`` at the top
   * - S3
     - the tile has no style input and ``ld_in_data[31]`` is a coefficient's sign bit on data beats, so holding it at 0
       drops negative coefficients from a proof; at the top ``ID`` differs by design and ``STYLE`` sits behind ring writes
     - serious
     - the sign-off's ``equiv`` proves each patched netlist against the new RTL's synthesis; equality with release 1.3
       while the feature is off is the project's own check, tried as a proof through a wrapper on both sides (bit 31
       cleared on descriptor beats only), which the equivalence tool left undecided on the tile, so it is a simulation:
       every run of release 1.3's benches drives release 1.3's final netlists and the ECO's side by side behind that
       wrapper (at the top ring writes to 0x04 go to an unmapped address and the data of responses to ``ID`` and 0x04 is
       not compared), every output compared on every edge
     - ``make VARIANT=x8_1g_segmark feature-off-tile feature-off-top``, with ``feature-off-bad`` (a patch that codes the
       symbols whatever the flag says must part from release 1.3)
   * - S4
     - the tile is synthesized flat and only registers keep their names, so the nets the plan joined at are
       restructured, and in the distributor bit 31's zero is a constant folded into the chain register's input
     - serious
     - the patch is made at registers: the new RTL is synthesized, its registers paired with the released ones by name,
       and the whole input cone of every changed endpoint and new register copied in from named registers, ports and
       macro outputs, dead cells swept (``scripts/eco_netlist.py``)
     - the ``[frozen]`` check and the ECO's goals on its figures in both sign-off runs, every removed cell listed under
       ``except``; ``make VARIANT=x8_1g_segmark eco-netlist-same-tile`` (the start's synthesis as the new one changes
       nothing), ``eco-netlist-bad-tile`` (one gate changed is seen) and ``eco-equiv-tile eco-equiv-top``
   * - S5
     - the ECO keeps the frozen design's RTL and scripts as they are, while the plan put a define into ``rtl/`` and
       unlocked ``tb/``; the ring node's unit bench reads 0x04 in place of ``EPOCH`` and writes random words there, which
       in the ECO build set ``STYLE`` and start updates
     - serious
     - ``rtl/`` and ``tb/`` stay locked as released and the changes are patches in ``eco/``, applied by make to a copy;
       in the patched ring node bench the ``EPOCH`` substitute moves to 0x05, and its register model learns ``STYLE``
       and the update that a write starts
     - the sign-off's ``lock`` on every level; the patched benches with every changed line and its reason in the ECO
       note (``doc/eco.rst``)
   * - A1
     - recovery by setup slack alone takes hold buffers from paths with hundreds of ps of setup, the ``ring_*`` port
       buffers that the sign-off asks for at every switching port, and the scan enable tree's buffers, already at the
       fanout bound of 64
     - serious
     - recovery (``flow/recover.tcl``) takes only buffers that setup or design repair named, never on a clock, port or
       scan enable net, on paths with over 100 ps of setup at SS and 25 ps of hold at FF in both modes; a try stands
       only if no end falls under the setup or hold margin and no limit or router marker is new, else it is taken back
     - the stage's own count of port, hold, clock tree and scan enable tree cells before and after (it stops if one
       changes) and its setup and hold in both modes after, in ``reports/recovery.txt`` of the final stage; the
       stage run with ``RECOVER_BAD=1`` (one hold buffer taken) stops on the count
   * - A2
     - the area goal did not follow from the cell goal, since the cells that leave are small buffers
     - serious
     - the goal is 5,850 um2; the cause table gives each fix's cells and um2, and synthesis for area is read on its own
     - ``make VARIANT=x8_1g_area cause-table`` and ``sizes`` beside ``make VARIANT=x8_1g_segmark cause-table``, against
       the predictions in ``runs/area_top.rst``
   * - A3
     - the power goal left no room for a new clock tree
     - serious
     - the goal is 195.0 mW, and the tree may have no more cells or clock power than top-seg-1's
     - power by group from both sign-off runs (``clock_power_mw``) and the tree's cells and latency after the tree stage
       and at sign-off, in ``runs/area_top.rst``
   * - A4
     - the first plan cut margins for an extraction gap that is the tile's; at the top the flow reads optimistic
     - serious
     - the flow is correlated with the sign-off by path class on top-seg-1, and the final stage's setup margin (11 ps)
       stays over the worst optimism found (10.6 ps)
     - ``make VARIANT=x8_1g_segmark correlation`` and ``make VARIANT=x8_1g_area correlation`` (``correlation-bad``
       must fail)
   * - A5
     - a new tree changes the timing model that the chip sees, and a pin check alone passes that
     - serious
     - the tree stage delays the new tree to release 1.4's latency with a delay cell of release 1.4's root size at the
       clock pin; the ports' reference stays the registers' mean arrival
     - ``make VARIANT=x8_1g_area timing-model`` (the top's Liberty at SS and FF and its abstract against release 1.4's,
       ``timing-model-bad`` must fail); what it leaves open is in ``signoff/pending``
