# Reports of a stage, written after the wires of the stage are estimated or extracted

proc write_reports {reports} {
    file mkdir $reports
    report_checks -path_delay max -group_path_count 30 -fields {slew cap fanout} -digits 1 > $reports/setup.txt
    report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold.txt
    report_worst_slack -max -digits 1 > $reports/summary.txt
    report_worst_slack -min -digits 1 >> $reports/summary.txt
    report_tns -digits 1 >> $reports/summary.txt
    report_design_area >> $reports/summary.txt
    report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/endpoints.txt
    report_checks -path_delay min -group_path_count 200 -format end -digits 1 > $reports/hold_endpoints.txt

    # worst setup slack under 150 ps by register group (bit indexes folded), which names the RTL's paths
    set worst [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 150] {
        set names {}
        foreach pin [list [$path startpoint] [$path endpoint]] {
            set name [get_full_name [$pin instance]]
            if {$name eq ""} { set name "[get_full_name $pin] (port)" }
            lappend names [regsub -all {\[[0-9]+\]} [regsub {\$_.*$} $name {}] {[*]}]
        }
        set key [join $names " -> "]
        set slack [sta::time_sta_ui [$path slack]]
        if {![dict exists $worst $key] || [dict get $worst $key] > $slack} { dict set worst $key $slack }
    }
    set file [open $reports/groups.txt w]
    foreach {key slack} [lsort -stride 2 -index 1 -real $worst] { puts $file [format "%8.1f  %s" $slack $key] }
    close $file

    # instances by kind; fillers and decaps are not counted as logic
    set counts [dict create macro 0 tap 0 fill 0 L 0 R 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict incr counts macro
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            dict incr counts tap
        } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
            dict incr counts fill
        } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
            dict incr counts $vt
        }
    }
    set logic [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
    set file [open $reports/summary.txt a]
    puts $file "instances [llength [[ord::get_db_block] getInsts]]: $counts"
    puts $file [format "slvt share %.1f%% of %d cells" [expr {100.0 * [dict get $counts SL] / $logic}] $logic]
    close $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
    check_setup -verbose > $reports/check_setup.txt

    # the tree: skew, and the arrival at each clock pin against the registers' mean
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        report_clock_skew -digits 1 > $reports/clock_skew.txt
        report_clock_skew -hold -digits 1 >> $reports/clock_skew.txt
        set file [open $reports/clock_arrivals.txt w]
        foreach clock [all_clocks] {
            set pins [get_pins -quiet -of_objects [all_registers -clock $clock -edge_triggered] -filter "direction == input && is_clock"]
            set arrivals {}
            set macros {}
            foreach pin $pins {
                set arrival [get_property $pin arrival_max_rise]
                if {$arrival eq "" || $arrival eq "INF"} continue
                if {[[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} {
                    lappend macros [get_full_name $pin] $arrival
                } else {
                    lappend arrivals $arrival
                }
            }
            if {![llength $arrivals]} continue
            set sorted [lsort -real $arrivals]
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            puts $file [format "%s: %d register pins, arrival min %.1f mean %.1f max %.1f" [get_name $clock] \
                [llength $arrivals] [lindex $sorted 0] $mean [lindex $sorted end]]
            foreach {pin arrival} $macros { puts $file [format "  %-60s %.1f (%+.1f from the mean)" $pin $arrival [expr {$arrival - $mean}]] }
        }
        close $file
    }
}

# gates: every supply pin reaches its grid, and the constraints leave no endpoint untimed
proc check_gates {reports} {
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    if {[file size $reports/check_setup.txt] > 0} {
        error "constraints leave gaps, listed in $reports/check_setup.txt"
    }
}

# markers in a router's violation report
proc count_markers {report} {
    set markers 0
    set file [open $report]
    foreach line [split [read $file] \n] { if {[string match "violation type:*" $line]} { incr markers } }
    close $file
    return $markers
}
