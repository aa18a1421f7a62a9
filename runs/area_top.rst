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
