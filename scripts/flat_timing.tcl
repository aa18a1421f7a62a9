# Flat timing of the top with every tile instance in place, one corner and one mode a session

suppress_message STA 1212

foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(MODE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# The memories inside the tiles have a typical view only and get the tile's doubled derate.
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

read_spef $::env(TOP_SPEF)
set tiles [get_cells -filter "ref_name == $::env(TILE)"]
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}

set out $::env(OUT)
file mkdir [file dirname $out]
report_checks -path_delay max -group_path_count 10 -digits 1 > $out.setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out.hold.txt
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set file [open $out.txt w]
puts $file [format "%s %s: %d tile instances, setup %.1f ps, hold %.1f ps" $::env(MODE) $::env(LAYOUT_CORNER) [llength $tiles] $setup $hold]
close $file
if {$::env(MODE) eq "func"} { source scripts/boundary_clock.tcl }
puts [format "flat timing %s %s: setup %.1f ps, hold %.1f ps" $::env(MODE) $::env(LAYOUT_CORNER) $setup $hold]
if {[llength $tiles] == 0} { error "flat timing: no instance of $::env(TILE)" }
if {$setup < 0 || $hold < 0} { error "flat timing: $::env(MODE) $::env(LAYOUT_CORNER) fails" }
