# Worst setup and hold slack of each path class of one level (DB, with placement estimates or,
# given SPEF, extracted wires); a class that matches no path fails the run

source flow/setup.tcl
read_db $::env(DB)
set design [[ord::get_db_block] getName]
if {[info exists ::env(CLASS_SET)]} { set design $::env(CLASS_SET) }
set ::clock_tree_built [expr {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)}]

source scripts/path_class_list.tcl

# One mode a session: the port delays count from the register nearest the mean clock arrival,
# which the constraints pick when they are read, before the wires are loaded, as in the flow.
set mode $::env(CLASS_MODE)
set out [open $::env(OUT) w]
set details [file rootname $::env(OUT)].paths
close [open $details w]
puts $out [format "%-36s %6s %9s %9s  %s" class mode setup hold "worst setup path"]
set failed 0
load_mode $mode
if {[info exists ::env(SPEF)]} { read_spef $::env(SPEF) } else { estimate_parasitics -placement }
foreach {name class_mode selection} $classes {
    if {$class_mode ne $mode} continue
    set slacks {}
    set worst ""
    foreach delay {max min} {
        # A selection whose objects are missing counts as matching no path.
        if {[catch {eval find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack $selection} paths]} {
            set paths {}
        }
        if {![llength $paths]} {
            lappend slacks none
            continue
        }
        set path [lindex $paths 0]
        lappend slacks [format %.1f [sta::time_sta_ui [$path slack]]]
        if {$delay eq "max"} {
            set worst "[get_full_name [[$path startpoint] instance]] -> [get_full_name [$path endpoint]]"
            set file [open $details a]
            puts $file "== $name ($mode)"
            close $file
            eval report_checks -path_delay max -fields {{cap slew fanout}} -digits 1 $selection >> $details
        }
    }
    if {"none" in $slacks} { incr failed }
    puts $out [format "%-36s %6s %9s %9s  %s" $name $class_mode {*}$slacks $worst]
}
close $out
if {$failed} { error "path classes: $failed classes match no path" }
