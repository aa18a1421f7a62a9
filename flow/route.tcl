# Global routing, timing repair on the global routes, and detailed routing

source flow/setup.tcl
source flow/reports.tcl

read_db $::env(CTS).odb
set ::clock_tree_built 1
load_mode func
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set reports [file dirname $::env(OUT)]/reports
file mkdir $reports

# From the global routes on, repairs keep to the sign-off's limits alone, where a level asks for it.
if {[info exists ::env(NOISE_CURES)] && !$::env(NOISE_CURES)} { repair_to_signoff_limits }

# Each layer keeps back a share of its tracks for the detailed router; the lowest layers carry
# the cells' pins and lose most.
foreach adjustment [split $::env(LAYER_ADJUSTMENTS) ,] {
    set_global_routing_layer_adjustment {*}[split $adjustment :]
}
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/before_repair.txt
report_worst_slack -min -digits 1 >> $reports/before_repair.txt
report_tns -digits 1 >> $reports/before_repair.txt

# repair on the global routes, as after the tree
global_route -start_incremental
repair_design {*}[design_margins]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
load_mode shift
repair_shift_hold
load_mode func
# A stage given SCAN_ENABLE_FANOUT bounds the scan enable tree again after its repairs, which
# treat the enable as a constant in the mission mode and may merge its buffers.
if {[info exists ::env(SCAN_ENABLE_FANOUT)]} {
    source flow/scan.tcl
    bound_scan_enable_fanout $::env(SCAN_ENABLE_FANOUT)
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_incremental.rpt
check_placement -verbose

file mkdir [file dirname $::env(OUT)]
write_db $::env(OUT)_global.odb
estimate_parasitics -global_routing
write_reports $reports
load_mode shift
report_worst_slack -min -digits 1 > $reports/shift_hold.txt
load_mode func

detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/antenna.txt
set faults [wiring_faults]

write_db $::env(OUT).odb
write_def $::env(OUT).def

# the stage fails on any marker the router leaves, or on a wiring fault
set markers [count_markers $reports/route_drc.rpt]
puts "route: $markers router markers, $faults wiring faults"
if {$markers > 0 || $faults > 0} { error "route: $markers router markers and $faults wiring faults after detailed routing" }
