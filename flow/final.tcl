# Timing repair on the routed level with extracted wires, fillers, and the final views

source flow/setup.tcl
source flow/reports.tcl

read_db $::env(ROUTED).odb
set ::clock_tree_built 1
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set reports [file dirname $::env(OUT)]/reports
file mkdir $reports

# ECO rounds on extracted wires: setup and hold in the mission mode, then hold of the shift paths,
# whose setup is met many times over at the shift clock.
load_mode func
repair_routed $::env(SETUP_MARGIN) $::env(HOLD_MARGIN) $rules
load_mode shift
repair_routed 0 $::env(HOLD_MARGIN) $rules [expr {[info exists ::env(HOLD_MISSED_ONLY)] && $::env(HOLD_MISSED_ONLY)}]
load_mode func
if {[info exists ::env(RECOVER_SLACK)]} { source flow/recover.tcl }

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
