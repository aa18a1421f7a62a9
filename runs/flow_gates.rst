==========
Flow gates
==========

The placement stage of each level stops on four faults, so that CI catches them before anything is routed: an error or a
constraint that matches nothing in the layout tool's log (``clean_log`` in ``mk/flow.mk``), a gap that ``check_setup``
reports (an unconstrained endpoint or an input without a delay), a supply net that ``check_power_grid`` finds broken
(both in ``flow/place.tcl``), and an illegal placement (``check_placement``). The floorplan check
(``scripts/check_floorplan.py``) then holds the placed DEF to the macro orientation, keep-outs, pin sides, chains and
layers.

Seen to fail
============

.. list-table::
   :header-rows: 1

   * - gate
     - bad input
     - result
   * - log gate
     - the tile's SDC with ``set_false_path -to [get_pins no_such_cell/D]`` and
       ``set_input_delay 10 -clock core_clk [get_ports no_such_port]`` appended, placed under ``build/scratch/``
     - the pattern matched ``[WARNING STA-0363] pin 'no_such_cell/D' not found``, ``[WARNING STA-0473] set_false_path does
       nothing`` and ``[WARNING STA-0366] port 'no_such_port' not found``
   * - ``check_setup`` gate
     - the first CI run of the top, whose SDC bounded the reset pins by ``set_max_delay`` without an input delay
     - placement stopped: ``There are 2 input ports missing set_input_delay`` and ``There are 2 unconstrained endpoints``
       (the first stages of the two reset synchronizers). The SDC now gives both pins a zero input delay in their own
       domain under the same bounds.
   * - floorplan check
     - ``build/t1_tile/scratch/rotated_bank.def``, with bank 0 turned to R90
     - it flagged the orientation, the halo and the bank channel, and exited 1
   * - router markers
     - top-12, routed against a tile abstract with its real shapes near the edges
     - the routing stage stopped: ``route: 3 router markers and 0 wiring faults after detailed routing``, and make
       removed its DEF
   * - bump sources against the floorplan
     - the committed ``signoff/fergana_t1.bumps.toml`` after the tile grew to 129.44 x 96.12 um
     - ``make check-top`` printed the difference and ``signoff/fergana_t1.bumps.toml is stale: run make bumps``

The first version of the log gate stopped on every warning, which also caught the tied-pin notice on the westmost tiles'
response inputs and a placement density notice at the top. It now stops only on errors and on constraints that match
nothing.

The later stages keep the log gate and add two of their own: the routing stage and the final stage stop on any marker
that the router leaves (``detailed_route`` report, and ``detailed_route -check_only`` after the fillers) and on any
wiring fault, and the clock-tree and final stages check the supplies and the constraints' gaps again on their own
reports.
