# Layout steps that take the router's own commands; the flow's scripts call these procs and keep
# to OpenROAD's commands otherwise.

# clock tree with a bound on skew and on the slew at the sinks, and optionally on the span of a
# leaf cluster in microns
proc build_clock_tree {max_skew max_slew cluster_size {max_diameter ""}} {
    set span [expr {$max_diameter eq "" ? {} : [list -sink_clustering_max_diameter $max_diameter]}]
    clock_tree_synthesis -max_skew $max_skew -max_slew $max_slew -sink_clustering_size $cluster_size -apply_ndr half {*}$span
}

# opens, dead ends and loops in the routed metal; returns their count
proc wiring_faults {} {
    check_wiring
}

# setup and hold repair on extracted wires, routed again after each round; with missed_only, hold
# repair pads no end that already meets the margin
proc repair_routed {setup_margin hold_margin rules {missed_only 0}} {
    set hold_args [expr {$missed_only ? [list -hold_args -hold_missed_only] : {}}]
    set design_args [expr {[llength [design_margins]] ? [list -design_args [design_margins]] : {}}]
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] {*}$hold_args {*}$design_args
}

# setup repair on a placement that moves no placed cell and rebuilds no logic, for an ECO's new cells: with
# its cones rebuilt, 72 registers of the repair build's tile took other next states than the netlist's
proc repair_placed_setup {setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_pin_swap
}

# hold repair that pads no end already meeting the margin
proc repair_hold_missed {hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only
}

# GDS from the database and the cells' layouts; cells matching `empty` may have none
proc stream_gds {technology cells empty out} {
    write_gds -tech $technology -cells $cells -allow_empty $empty $out
}

# Repairs keep to the sign-off's own limits of slew, capacitance and fanout. The tool's own cures
# of nets that neighbours may throw (inputs of blocks, wires over hardened blocks) answer no limit
# of the sign-off; at the top they put about 8,000 buffers on the nets over the tiles. The setting
# is kept in the database, so later stages keep it.
proc repair_to_signoff_limits {} {
    set_signoff_parts -noise_cures 0
}

# routing layers of some nets, which the estimates, the repairs and both routers keep to; nets
# behind buffers added later take the layers over
proc route_nets_on {nets layers} {
    set_net_routing -layers $layers $nets
}

# a try that can be taken back with its wiring and parasitics: close_trial 1 keeps it, 0 undoes it
proc open_trial {} {
    begin_trial
}

proc close_trial {keep} {
    end_trial [expr {$keep ? "-keep" : "-undo"}]
}
