# Placement of one level

source flow/setup.tcl
source flow/scan.tcl
source flow/fences.tcl
source flow/reports.tcl
source flow/long_nets.tcl

read_db $::env(FLOORPLAN).odb
read_sdc $::env(SDC)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set design [[ord::get_db_block] getName]

# Edge fences, given as EDGE_FENCES=NAME:DEPTH:MARGIN:PORT,PORT|...
if {[info exists ::env(EDGE_FENCES)]} {
    foreach entry [split $::env(EDGE_FENCES) |] {
        lassign [split $entry :] name depth margin patterns
        set ports {}
        foreach pattern [split $patterns ,] {
            foreach bterm [[ord::get_db_block] getBTerms] {
                if {[string match $pattern [$bterm getName]]} { lappend ports [$bterm getName] }
            }
        }
        edge_fence $name $ports $depth $margin
    }
}

# first global placement, for the places that order the chains
global_placement -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

source flow/$design/stitch.tcl

# Long nets take the upper layers from here on, in the estimates as in the routes.
if {[info exists ::env(LONG_NET_LAYERS)]} { assign_long_net_layers $::env(LONG_NET_LAYERS) }

# Every port that switches gets a buffer of its own, and repairs leave these in place.
buffer_ports -inputs -outputs

# Timing-driven placement with the chains in. A level may keep the placer from buffering and
# sizing (PLACE_KEEP_NETLIST=1), so that only the repairs below, at the limits and margins they are
# given, add cells.
set keep [expr {[info exists ::env(PLACE_KEEP_NETLIST)] && $::env(PLACE_KEEP_NETLIST) ? {-keep_resize_below_overflow 0} : {}}]
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED) {*}$keep
if {[llength [[ord::get_db_block] getGroups]]} {
    refence
    global_placement -incremental -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
}

# drive strength, slew, fanout, and the scan enable tree
estimate_parasitics -placement
repair_design
bound_scan_enable_fanout [expr {[info exists ::env(SCAN_ENABLE_FANOUT)] ? $::env(SCAN_ENABLE_FANOUT) : 64}]
refence
detailed_placement

# Setup repair at placement, where a level asks for it. Its buffers stay out of the fences, since
# a buffer on a wire between two strips would be pulled back into one of them.
if {[info exists ::env(PLACE_SETUP_MARGIN)]} {
    repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
    detailed_placement
}
improve_placement
check_placement -verbose

file mkdir [file dirname $::env(OUT)]
write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v

# reports at the slow corner, with estimated wires
estimate_parasitics -placement
write_reports [file dirname $::env(OUT)]/reports

# gates: every supply pin reaches its grid, and the constraints leave no endpoint untimed
check_gates [file dirname $::env(OUT)]/reports
