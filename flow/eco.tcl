# Physical ECO of a routed level from its patched netlist

source flow/setup.tcl
source flow/reports.tcl
source flow/scan.tcl
source flow/eco_patch.tcl

set ::step_start [clock milliseconds]
proc step_done {name} {
    puts [format "eco: %s took %.1f s" $name [expr {([clock milliseconds] - $::step_start) / 1000.0}]]
    set ::step_start [clock milliseconds]
}

proc print_slacks {label} {
    foreach mode {func shift} {
        load_mode $mode
        puts [format "eco: %s %s setup %.1f ps, hold %.1f ps" $label $mode [worst_slack -max] [worst_slack -min]]
    }
    load_mode func
}

# The start's database brings the block abstracts it was built with, in place of those that the
# views give, so the two must be equal.
set views [block_abstracts]
read_db $::env(START).odb
set held [block_abstracts]
dict for {name shapes} $views {
    if {![dict exists $held $name] || [dict get $held $name] ne $shapes} {
        error "eco: the start's abstract of $name differs from the views' ([llength $shapes] shapes in the views)"
    }
}
set ::clock_tree_built 1
load_mode func
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set reports [file dirname $::env(OUT)]/reports
file mkdir $reports
set block [ord::get_db_block]

remove_fillers
set start [layout_snapshot]
set released [dict create]
foreach inst [$block getInsts] { dict set released [$inst getName] [$inst getPlacementStatus] }
set start_pins [net_pins]
extract_parasitics -for_timing -ext_model_file $rules
print_slacks start
step_done "start"

# netlist patch
global_route -start_incremental
set changes [apply_netlist $::env(NETLIST)]
set masters [dict create]
foreach name [dict get $changes added] { dict set masters $name [[[$block findInst $name] getMaster] getName] }
foreach name [dict get $changes removed] { dict set masters $name [lindex [dict get $start cells $name] 0] }
set faults [compare_change_list $changes $::env(CHANGES) $masters]
foreach fault $faults { puts "eco: $fault" }
if {[llength $faults]} { error "eco: the patch differs from its change list in [llength $faults] places" }
puts "eco: [llength [dict get $changes added]] cells added, [llength [dict get $changes removed]] removed,\
    [llength [dict get $changes rewired]] pins of kept cells on other nets"
step_done "netlist patch"

# New registers become scan flops. Their enables first go on a net of their own, so that no net
# of the scan enable tree changes pins before each flop gets the enable of its neighbours.
set pending [odb::dbNet_create $block eco_scan_enable_pending]
set new_flops [lmap name [dict get $changes added] { if {![is_register [$block findInst $name]]} continue; set name }]
puts "eco: [swap_scan_flops $pending] new registers made scan flops"
set new_flops [lmap name $new_flops { $block findInst $name }]
foreach flop $new_flops {
    if {![string match SDFH* [[$flop getMaster] getName]]} { error "eco: [$flop getName] ([[$flop getMaster] getName]) has no scan twin" }
}

# First places of the new cells. New registers come on the root net of their clock, go to the leaf
# of its tree whose buffer is nearest, and stand beside the released flop of that leaf that they
# join in the chain. Left at the mean of their data pins, two of the top's ring registers stood
# 20 um from their leaf buffer and tripled the leaf's wire.
set added_cells [lmap name [dict get $changes added] { $block findInst $name }]
place_new_cells $added_cells 40
foreach flop $new_flops {
    set leaf [hang_on_leaf $flop]
    set next [stitch_ahead $flop $leaf $released $::env(SCAN_ENABLE_FANOUT)]
    $flop setLocation {*}[$next getLocation]
    puts "eco: [$flop getName] on [$leaf getName], in the chain ahead of [$next getName]"
}
place_new_cells [lmap inst $added_cells { if {[is_register $inst]} continue; set inst }] 40
foreach pin [dict get $changes rewired] {
    regexp {^(.*)/([^/]+)$} $pin -> name mterm
    set inst [$block findInst $name]
    if {$mterm ne "CLK" || ![is_register $inst]} continue
    puts "eco: [$inst getName] moved to [[hang_on_leaf $inst] getName]"
}
if {[llength [$pending getITerms]]} { error "eco: enables left on [$pending getName]" }
odb::dbNet_destroy $pending
step_done "scan and clock"

# Released cells are held while the new ones are legalised and through the repairs, whose
# legalisation moved two of them to make room for an upsized neighbour.
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus FIRM }
}
detailed_placement
check_placement -verbose
set moved [dict get [frozen_figures $start] moved]
if {[llength $moved]} { error "eco: released cells moved: [lrange $moved 0 9]" }
step_done "placement"

# With ECO_PLACED_REPAIR set to a margin in ps, a setup repair of the patch on its placement, before
# routing. Copied cones keep the sizes that synthesis gave them on ideal wires, and a large patch of
# deep logic (the readback's scan in the repair build) kept setup misses of 440 ps through the routed
# repair alone. Released cells are untouchable here, so only the new cells are sized and their nets
# buffered; the new cells are legalised again around the held ones.
if {[info exists ::env(ECO_PLACED_REPAIR)] && $::env(ECO_PLACED_REPAIR) > 0} {
    set held [lmap inst [$block getInsts] { if {![dict exists $released [$inst getName]]} continue; set inst }]
    foreach inst $held { $inst setDoNotTouch 1 }
    load_mode func
    estimate_parasitics -placement
    repair_placed_setup $::env(ECO_PLACED_REPAIR)
    foreach inst $held { $inst setDoNotTouch 0 }
    detailed_placement
    check_placement -verbose
    set moved [dict get [frozen_figures $start] moved]
    if {[llength $moved]} { error "eco: released cells moved: [lrange $moved 0 9]" }
    step_done "placed repair"
}

# Incremental routing. The router takes off only the parts of a changed net's wire that no longer
# serve, and keeps the rest: destroying those wires first rerouted half of a clock leaf that had
# gained one register.
puts "eco: [llength [changed_nets $start_pins]] nets changed pins"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
step_done "global route"
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set faults [wiring_faults]
set markers [count_markers $reports/eco_drc.rpt]
puts "eco: routed with $markers router markers, $faults wiring faults"
step_done "detailed route"

# Repairs on extracted wires in both modes, as at the final stage. Hold repair mends only the ends
# that miss the margin in the mission mode too: the released ends met it at the final stage, and
# padding the narrow ones again put hold buffers on paths that the patch does not touch.
set missed_only [expr {[info exists ::env(HOLD_MISSED_ONLY)] && $::env(HOLD_MISSED_ONLY)}]
load_mode func
repair_routed $::env(SETUP_MARGIN) $::env(HOLD_MARGIN) $rules $missed_only
load_mode shift
repair_routed 0 $::env(HOLD_MARGIN) $rules $missed_only
load_mode func
step_done "repair"

# Antennas. The router and the repair rounds cure them as they route, so a violation left here
# gets one round of diodes on the global routes and another detailed route.
set violations [check_antennas -report_file $reports/antenna.txt]
if {$violations > 0} {
    global_route -start_incremental
    repair_antennas
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
    set violations [check_antennas -report_file $reports/antenna.txt]
}
if {$violations > 0} { error "eco: $violations antenna violations left" }
step_done "antennas"

foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} { $inst setPlacementStatus [dict get $released [$inst getName]] }
}

# frozen figures against the start, and the ECO's own record of them
set figures [frozen_figures $start]
set changed_nets [changed_nets $start_pins]
set changed [dict create]
foreach name $changed_nets { dict set changed $name 1 }
set beside [lmap name [dict get $figures rewired] { if {[dict exists $changed $name]} continue; set name }]
set cells [dict size [dict get $start cells]]
set nets [llength [$block getNets]]
foreach figure {added removed resized moved} {
    puts [format "eco: frozen cells_%s %d of %d (%.2f%%)" $figure [llength [dict get $figures $figure]] $cells \
        [expr {100.0 * [llength [dict get $figures $figure]] / $cells}]]
}
puts [format "eco: frozen nets_rerouted %d of %d (%.2f%%), %d of them without a change of pins" \
    [llength [dict get $figures rewired]] $nets [expr {100.0 * [llength [dict get $figures rewired]] / $nets}] [llength $beside]]
if {[llength [dict get $figures moved]]} { error "eco: released cells moved: [lrange [dict get $figures moved] 0 9]" }
set file [open $reports/eco_changes.txt w]
foreach figure {added removed resized} {
    foreach name [dict get $figures $figure] { puts $file "cell $figure $name" }
}
foreach pin [dict get $changes rewired] { puts $file "pin rewired $pin" }
foreach name $changed_nets { puts $file "net pins_changed $name" }
foreach name $beside { puts $file "net rerouted_beside $name" }
close $file

# fillers in every gap, on the supplies
filler_placement [split $::env(FILL_CELLS) ,]
global_connect
check_placement -verbose
set faults [wiring_faults]
detailed_route -check_only -output_drc $reports/final_drc.rpt
set markers [count_markers $reports/final_drc.rpt]
puts "final: $markers router markers, $faults wiring faults"
if {$markers > 0 || $faults > 0} { error "final: $markers router markers and $faults wiring faults" }

file mkdir [file dirname $::env(OUT)]
write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
write_verilog -include_pwr_gnd $::env(OUT)_power.v

# extracted wires and the reports on them
extract_parasitics -ext_model_file $rules
write_spef $::env(OUT).spef
write_reports $reports
load_mode shift
report_worst_slack -min -digits 1 > $reports/shift_hold.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/shift_hold.txt
load_mode func
check_gates $reports
extract_parasitics -for_timing -ext_model_file $rules
print_slacks final
step_done "final"
