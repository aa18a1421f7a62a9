# Worst setup and hold slack of each path class, sourced at the end of a copy of a sign-off timing session

set design [[ord::get_db_block] getName]
source [file join [file dirname [info script]] path_class_list.tcl]

# The session has switched the command units to ns, so slacks are taken in seconds and printed in ps.
set mode $::env(SIGNOFF_MODE)
set out [open classes.txt w]
close [open classes.paths w]
puts $out [format "%-36s %6s %9s %9s  %s" class mode setup hold "worst setup path"]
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
        lappend slacks [format %.1f [expr {[$path slack] * 1e12}]]
        if {$delay eq "max"} {
            set worst "[get_full_name [[get_property $path startpoint] instance]] -> [get_full_name [$path pin]]"
            set file [open classes.paths a]
            puts $file "== $name ($mode)"
            close $file
            eval report_checks -path_delay max -fields {{cap slew fanout}} -digits 4 $selection >> classes.paths
        }
    }
    puts $out [format "%-36s %6s %9s %9s  %s" $name $class_mode {*}$slacks $worst]
}
close $out
