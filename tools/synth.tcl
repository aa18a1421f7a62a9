# Synthesis of one level with gatesyn; settings come from the environment (mk/flow.mk)

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "synth.tcl: $name is not set"
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out
set_thread_count [setting SYNTH_THREADS 4]

# libraries: standard cells first, since the first file sets the units
foreach lib [setting SYNTH_LIBS] { read_liberty $lib }
foreach lib [setting SYNTH_MACRO_LIBS " "] { if {$lib ne ""} { read_liberty $lib } }

set_dont_use [setting SYNTH_DONT_USE]
unset_dont_use [setting SYNTH_MAY_USE]

# sources
set blackboxes [setting SYNTH_BLACKBOXES " "]
set options [list -top $top]
foreach module $blackboxes { if {$module ne ""} { lappend options -blackbox $module } }
foreach define [setting SYNTH_DEFINES " "] { if {$define ne ""} { lappend options -define $define } }
foreach parameter [setting SYNTH_PARAMETERS " "] { if {$parameter ne ""} { lappend options -parameter $parameter } }
read_rtl {*}$options [setting SYNTH_FILES]

# Units that the floorplan places in strips keep their hierarchy, so that their cells carry the
# unit's name.
foreach module [setting SYNTH_KEEP " "] { if {$module ne ""} { set_keep_hierarchy $module } }

# Every register of the RTL keeps its name and polarity, so that the structural checks and the
# equivalence check against the RTL pair registers one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# constraints in the main mode
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# A level may map for area (SYNTH_GOAL=area) in place of the balanced default.
set goal [expr {[info exists ::env(SYNTH_GOAL)] && $::env(SYNTH_GOAL) ne "" ? [list -goal $::env(SYNTH_GOAL)] : {}}]
synthesize {*}$goal -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 -group_path_count 20 > $out/paths.txt
write_register_record $out/registers.txt
write_netlist $out/$top.v
