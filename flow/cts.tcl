# Clock tree and timing repair after it, at the slow and fast corners together

source flow/setup.tcl
source flow/reports.tcl

read_db $::env(PLACED).odb
# The units' fences have placed their logic. From the tree on, clock and repair cells stand
# where they serve, also inside the strips, so the fences go.
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
load_mode func
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement

# The tree: skew bounded, so that port paths stay near the registers' mean arrival, and the
# sink slew kept under the sign-off limit at the slow corner.
# A level may keep some cells out of the tree alone (CTS_DONT_USE), such as a slower threshold that
# its logic may take.
if {[info exists ::env(CTS_DONT_USE)]} { set_dont_use $::env(CTS_DONT_USE) }
build_clock_tree $::env(CTS_MAX_SKEW) $::env(CTS_MAX_SLEW) $::env(CTS_CLUSTER_SIZE) \
    [expr {[info exists ::env(CTS_MAX_DIAMETER)] ? $::env(CTS_MAX_DIAMETER) : ""}]
if {[info exists ::env(CTS_DONT_USE)]} { unset_dont_use $::env(CTS_DONT_USE) }
set ::clock_tree_built 1

# The constraints again: port delays now count from the registers' mean arrival.
load_mode func
estimate_parasitics -placement

# A level whose timing model must stay a reference's delays each clock's tree to its latency.
if {[info exists ::env(LATENCY_TARGETS)]} {
    source flow/clock_latency.tcl
    match_clock_latency [read_latency_targets $::env(LATENCY_TARGETS)] $::env(CLOCK_DELAY_CELL)
    load_mode func
    estimate_parasitics -placement
}
set reports [file dirname $::env(OUT)]/reports
file mkdir $reports
report_worst_slack -max -digits 1 > $reports/before_repair.txt
report_worst_slack -min -digits 1 >> $reports/before_repair.txt
report_tns -digits 1 >> $reports/before_repair.txt

# Setup in the mission mode, then hold with the scan enable free, which times the shift paths and
# the functional ones together. Setup repair sees the scan enable as a constant and may take hold
# cells off its tree, so hold comes last again.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
load_mode shift
repair_shift_hold
load_mode func
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
load_mode shift
repair_shift_hold
load_mode func

# threshold by slack, where a level asks for it
if {[info exists ::env(RVT_KEEP_SLACK)]} {
    source flow/threshold.tcl
    relax_thresholds $::env(RVT_KEEP_SLACK) $::env(RVT_SETUP_MARGIN)
}

# A stage given SCAN_ENABLE_FANOUT bounds the scan enable tree again after its repairs, which
# treat the enable as a constant in the mission mode and may merge its buffers.
if {[info exists ::env(SCAN_ENABLE_FANOUT)]} {
    source flow/scan.tcl
    bound_scan_enable_fanout $::env(SCAN_ENABLE_FANOUT)
}
detailed_placement
check_placement -verbose

file mkdir [file dirname $::env(OUT)]
write_db $::env(OUT).odb
write_def $::env(OUT).def

estimate_parasitics -placement
write_reports $reports
load_mode shift
report_worst_slack -min -digits 1 > $reports/shift_hold.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/shift_hold.txt
load_mode func
check_gates $reports
