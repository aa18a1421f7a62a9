===================================
Run record: area recovery of the top
===================================

Release 1.5 lays the eight-tile top out again from synthesis of release 1.4's RTL, on release 1.4's routed tile
(tile-seg-1), with release 1.4's die, tile places, pins and pin order (``make VARIANT=x8_1g_area``). This record
starts from release 1.4's top, top-seg-1, as ``make VARIANT=x8_1g_segmark`` rebuilds it (DEF ``ad0c3091``, GDS
``76308b58``, equal to release 1.4's), and reads every cell that synthesis did not make before any change.

Cells of top-seg-1 by cause
===========================

``make VARIANT=x8_1g_segmark cause-table`` names each of these cells by the first stage database of top-lp-2 that
holds it (top-seg-1 is an ECO on top-lp-2) and by its name prefix, traces the net it stands on back through other
inserted cells to the original driver and loads, sums the routed length of that buffered net by layer, and times the
setup slack through the cell at SS on the flow's extraction. 15,859 of the 45,836 placed cells (1,346.5 um2 of
6,205.6 um2) are inserted.

.. code-block:: text

    stage          command                    prefix      cells      um2
    place          buffer_ports               input/output  263    21.07
    place          repair_design              load_slew     340    28.56
    place          repair_design (ties)       tie           153     6.69
    place          placement and setup repair rebuffer     4607   369.88
    place          setup repair (rebuilt)     remap         614    77.04
    cts            hold repair                hold          737    60.43
    cts            clock tree                 clkbuf        372    45.94
    cts            setup repair               rebuffer/remap 296   26.61
    route_global   repair_design              load_slew    7843   649.58
    route_global   repair_design              wire/max_length 68    8.69
    route_global   setup and hold repair      various        43     4.01
    final          repair on extracted wires  load_slew/wire 101    8.68
    ECO            netlist patch and repair   patch/load_slew 400  37.15
    (scan enable tree bound: 3 cells)

The largest cause is design repair on the global routes. Its log gives the reason: of 7,017 nets buffered, 7,343
were flagged as nets into or over the tiles that need sharper edges (``RSZ-9972``), against 841 long wires and
337 nets near a limit. These are the layout tool's own cures for nets that neighbours may disturb. No limit of the
sign-off asks for them, since it judges the slew, capacitance and fanout bars of Liberty and the constraints, and the
requirements set no noise limit. 6,989 of these 7,843 cells stand on paths with 150 ps or more of setup slack.

The second is the 4,607 ``rebuffer`` cells of the placement stage. Its setup repair logged only 187 buffers, so most
came from timing-driven placement, which keeps the buffers and sizes of its own repair (+540.7 um2 in its log).
4,267 of them stand on paths with 150 ps or more at sign-off.

Hold buffers number 757. 310 stand on the 69 west inputs (four on 43 ports, five on 18, six on 8), counted for no
saving, and 337 on shift paths. Of all inserted cells, 13,823 keep 150 ps or more of setup slack, 674 keep 60 to
150 ps and 371 keep 20 to 60 ps.

By the net they stand on, the buffered trees between units carry 4,229 cells on 167.7 mm of wire, between the strips
and the tiles 617 cells on 15.1 mm, and port nets 1,541 cells. Only 26.7% of the wire between units and 25.8% of the
wire between strips and tiles is on M6 and M7.

Expected savings
================

.. list-table::
   :header-rows: 1

   * - fix
     - cause it answers
     - expected saving
   * - repairs held to the sign-off's limits from the global routes on (no cures of nets over the tiles)
     - 7,843 ``load_slew`` cells, 649.6 um2, at global routing
     - about 7,600 cells and 630 um2: in a first trial the same repair buffered 232 nets for real slew misses
   * - recovery on the routed database of setup and design repair cells on paths with over 100 ps at SS
     - 13,823 inserted cells with 150 ps or more
     - about 2,500 cells and 200 um2 once the cures are gone, mostly placement ``rebuffer`` cells; design repair puts
       back about a third of what it takes
   * - long nets on M6 and M7, in the estimates and the routes
     - about 6,100 repair cells on the long nets between units, strips and tiles
     - a third to two fifths of them by the plan's repeater spacing
   * - the placer kept from buffering (``PLACE_KEEP_NETLIST``)
     - the placement stage's kept ``rebuffer`` cells
     - up to 4,000 cells, less what the later repairs add back
   * - synthesis for area
     - 30,752 synthesized cells, 60,510 um2 by synthesis's own estimate
     - read at synthesis
   * - west inputs' hold buffers
     - 310 cells
     - none

Flow against sign-off on top-seg-1
==================================

``make VARIANT=x8_1g_segmark correlation`` runs the class queries of ``scripts/path_class_list.tcl`` in copies of
the sign-off's own timing sessions (each copy reproduces the sign-off's reports byte for byte) and beside the flow's
class tables. Positive differences are the flow's optimism.

.. code-block:: text

    class                    mode   check         flow sign-off difference
    coef_* inputs            func   setup SS     +44.9    +38.2       +6.7
    coef_* inputs            func   hold FF      +13.8    +13.6       +0.2
    coef_ready               func   setup SS     +53.2   +100.9      -47.7
    pkt_ready                func   setup SS     +75.7    +72.2       +3.5
    pkt_* outputs            func   setup SS    +222.7   +255.7      -33.0
    status chain             func   hold FF      +33.1    +30.1       +3.0
    header builder           func   setup SS     +75.7    +72.2       +3.5
    header builder           func   hold FF       +8.2     +5.4       +2.8
    distributor              func   setup SS     +44.9    +38.2       +6.7
    into the tiles           func   setup SS    +104.9    +94.3      +10.6
    out of the tiles         func   setup SS     +74.0   +111.3      -37.3
    all                      func   setup SS     +44.9    +38.2       +6.7
    all                      func   hold FF       +6.8     +5.4       +1.4

The flow reads setup up to 10.6 ps optimistic (into the tiles, at the tiles' scan inputs) and hold up to 3.0 ps
(status chain). The final stage's setup margin therefore rises from 5 to 11 ps, and its hold margin of 5 ps stays
above the 3.0 ps.

Runs
====

Each run is a row of ``runs/runs.csv``. Trials ran in build folders of their own (``BUILD=build/x8_1g_area_tN``), from
the same synthesis as release 1.4's top (netlist ``47c70c1d``, 30,760 cells). The flow's figures are on its own
extraction at the end of the final stage.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed cells
     - cells, um2
     - setup, hold (flow)
     - what it showed
   * - top-area-0
     - release 1.3's settings
     - 45,592
     - 6,194.4
     - +5.8, +9.2
     - the cures of nets over the tiles put 8,150 buffers in at global routing, as in top-seg-1
   * - top-area-1
     - no cures; 5,548 nets of 50 um and more on M4 to M7 and M6 to M7
     - (route failed)
     - 
     - 
     - global routing reported 4 edges over, but detailed routing left 81,107 markers, 45,325 of them on M6
   * - top-area-2
     - no cures from placement on
     - 37,658
     - 5,479.3
     - +39.9, +7.6
     - both goals met, but 451 tree cells: without the cures from placement on, the leaves took only 19 or 20 registers
   * - top-area-3
     - as top-area-2, the 405 nets of 200 um and more on M6 and M7
     - 37,794
     - 5,469.5
     - +19.4, +7.1
     - 641 tree cells and 824 hold buffers; the layers saved no repair that the cures had not already taken
   * - top-area-4
     - as top-area-2, the placer kept from buffering
     - 33,303 at placement
     - 5,277.2 at placement
     - +1.4, +10.3
     - 4,000 fewer placement buffers, but the west inputs fell to +1.4 ps at the end
   * - top-area-5
     - cures kept up to the tree, off from global routing on; leaves of up to 26 registers
     - 37,209
     - 5,546.1
     - +2.7, +7.0
     - 367 tree cells, within top-seg-1's 372; the west inputs limit setup
   * - top-area-6
     - top-area-5, the tree delayed to release 1.4's latency, every port held to its slack on top-seg-1 both ways
     - 38,326
     - 5,710.0
     - -92.5, +2.3
     - 1,699 hold buffers, and the ports' setup and hold targets could not both be met
   * - top-area-7
     - as top-area-6, ports held on setup alone
     - 37,543
     - 5,656.0
     - +4.1, +5.2
     - 923 hold buffers and the west inputs at +4.1 ps; port targets dropped
   * - top-area-8
     - top-area-5 with the tree delayed and a final setup margin of 11 ps
     - 37,376
     - 5,551.5
     - +8.5, +7.7
     - recovery removed every candidate at once and was undone three times on setup
   * - top-area-9
     - recovery repairs setup before a try is judged
     - 33,964
     - 5,262.3
     - +11.9, +6.2
     - recovery took 4,515 buffers and put 1,103 back; the sign-off failed ``electrical`` with 37 pins over 320 ps
   * - top-area-10
     - design repair keeps 20% of the slew limit in hand from global routing on
     - 35,028
     - 5,353.3
     - +11.3, +7.7
     - the release layout

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - top-seg-1 (release 1.4)
     - top-area-10 (release 1.5)
     - goal or bar
   * - placed cells (no taps or fill)
     - 45,836
     - 35,028
     - 41,000 at most
   * - cell area
     - 6,205.6 um2
     - 5,353.3 um2
     - 5,850 um2 at most
   * - inserted cells (cause table)
     - 15,859, 1,346.5 um2
     - 5,242, 499.5 um2
     - 
   * - design repair at global routing
     - 7,843 ``load_slew``
     - 0 (4 buffers, later taken by recovery)
     - 
   * - hold buffers (west inputs)
     - 757 (310)
     - 684 (354)
     - counted for no saving
   * - clock tree cells
     - 372
     - 367 and one delay cell
     - 372 at most
   * - power (clock group)
     - 194.77 mW (3.172 mW)
     - 194.77 mW (3.339 mW)
     - 195.0 mW; clock group no more than top-seg-1's
   * - setup, hold at sign-off
     - +38.2 ps, +5.4 ps
     - +15.1 ps, +6.8 ps
     - met
   * - IR drop at the top
     - 1.533%
     - 1.639%
     - 2%
   * - flat timing
     - +5.6 ps, +6.8 ps
     - +5.6 ps, +7.7 ps
     - met

Predicted and measured savings: holding repairs to the sign-off's limits was to save about 7,600 cells and 630 um2,
and top-area-5 against top-area-0 saved 8,383 cells and 648.3 um2. Recovery was to save about 2,500 cells and 200 um2;
on top-area-10 it took 3,561 buffers and put 1,405 back, 2,156 cells and 202.8 um2 of standard cells and taps. Long
nets on the upper layers and the placer kept from buffering saved nothing that stood (top-area-1, 3 and 4), and
synthesis for area kept the balanced netlist (``FLOW-047``: "the build of effort 2 goal balanced stands; effort 2 goal
area rates 0.2% worse"). The 20% slew margin then put 1,064 cells and 91.0 um2 back against top-area-9.

Review cases
============

- A1: the recovery report of top-area-10 counts 259 port buffers, 684 hold buffers, 368 clock tree cells and 176 scan
  enable tree buffers before and after; func and shift hold at FF went from +7.0 to +7.7 ps. With ``RECOVER_BAD=1``
  the stage took one hold buffer and stopped on ``recover: protected cells changed: hold 925 -> 924`` (a scratch run
  on top-area-0's routed top; there is no make target for it).
- A2: the cause table of top-area-10 above, beside top-seg-1's and the predictions.
- A3: 367 tree cells and one delay cell against 372; ``core_clk`` insertion after the tree stage 8.2 ps short of
  top-lp-2's at SS, and in the final Liberty within -2.1 to +8.4 ps of release 1.4's. The clock group draws 0.167 mW
  more than top-seg-1's, an item open in ``signoff/pending``.
- A4: the correlation above on top-seg-1, and on top-area-10 (``make VARIANT=x8_1g_area correlation`` on the record
  run): the flow reads setup at most 1.5 ps optimistic (into the tiles) and hold at most 4.7 ps (status chain), under
  the final margins of 11 and 5 ps. The west inputs read +13.7 ps in the flow and +15.1 ps at sign-off.
- A5: ``make VARIANT=x8_1g_area timing-model`` passes the abstract, clock load and insertion and fails 335 port arcs at
  SS and 244 at FF (worst ``scan_out[3]`` +843.0 ps, ``ring_out_ready`` setup +120.4 ps), open in ``signoff/pending``;
  ``timing-model-bad`` fails as it must.

What failed or went unchecked
=============================

- Holding the ports to their slack on top-seg-1 (top-area-6, top-area-7) did not close: the hold targets of inputs
  added about 1,000 hold buffers, and the setup targets of the west inputs and ``pkt_ready`` stayed 40 to 90 ps short.
- The first sign-off of the recovered top (top-area-9) failed ``electrical`` with 37 pins over 320 ps; the flow had
  read them 12 to 16% faster.
- The recovery's first try on top-area-10 was taken back on six ends under the 11 ps margin (worst +10.0 ps), and the
  second try, at 200 ps, stood.
- The west inputs keep the least slack of the top (+15.1 ps at sign-off), and the status chain's hold optimism of
  4.7 ps leaves 0.3 ps under the final hold margin.
