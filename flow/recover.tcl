# Area recovery on the routed level: repair buffers on paths with setup slack to spare come out

source flow/scan.tcl

set repair_names {^(rebuffer|split|load_slew|max_length|wire)[0-9]+$}
set hold_guard [expr {[info exists ::env(RECOVER_HOLD_GUARD)] ? $::env(RECOVER_HOLD_GUARD) : 20}]
set record_file [open $reports/recovery.txt w]

proc record {text} {
    puts "recover: $text"
    puts $::record_file $text
    flush $::record_file
}

proc leaf_name {inst} {
    lindex [split [$inst getName] /] end
}

proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
    return $masters
}

# cells of the classes that recovery never takes, and the repairs' cells by name
proc cell_classes {} {
    set enables [dict create]
    foreach net [scan_enable_nets] { dict set enables [$net getName] 1 }
    set counts [dict create port 0 hold 0 clock 0 scan_enable 0]
    foreach prefix {rebuffer split clone remap load_slew max_length wire} { dict set counts $prefix 0 }
    foreach inst [[ord::get_db_block] getInsts] {
        set leaf [leaf_name $inst]
        set clock [regexp {^(clkbuf|clkload)} $leaf]
        set enable 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
            if {[dict exists $enables [[$iterm getNet] getName]]} { set enable 1 }
        }
        if {[regexp {^(input|output)[0-9]+$} $leaf]} { dict incr counts port }
        if {[regexp {^hold[0-9]+$} $leaf]} { dict incr counts hold }
        if {$clock} { dict incr counts clock }
        if {$enable} { dict incr counts scan_enable }
        if {[regexp {^(rebuffer|split|clone|remap|load_slew|max_length|wire)[0-9]+$} $leaf -> prefix]} { dict incr counts $prefix }
    }
    return $counts
}

# standard cells and taps, without the tiles
proc cell_area {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} { incr area [expr {[$master getWidth] * [$master getHeight]}] }
    }
    expr {double($area) / $dbu / $dbu}
}

proc missed_ends {delay scene margin} {
    set ends [dict create]
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
        dict set ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $ends
}

# worst slacks, and the ends under the margins: setup at SS in func, hold at FF in both modes
proc timing_state {} {
    set state [dict create area [expr {[rsz::design_area] * 1e12}] cell_area [cell_area]]
    foreach mode {func shift} {
        load_mode $mode
        dict set state $mode setup [worst_slack -max -scene SS]
        dict set state $mode hold [worst_slack -min -scene FF]
        dict set state $mode hold_ends [missed_ends min FF $::env(HOLD_MARGIN)]
        if {$mode eq "func"} { dict set state $mode setup_ends [missed_ends max SS $::env(SETUP_MARGIN)] }
    }
    load_mode func
    return $state
}

# An end under a margin after a try must have been under it before, and no lower than it was.
proc timing_faults {before after} {
    set faults {}
    foreach {mode check margin} [list func setup $::env(SETUP_MARGIN) func hold $::env(HOLD_MARGIN) shift hold $::env(HOLD_MARGIN)] {
        set old [dict get $before $mode ${check}_ends]
        set worse 0
        dict for {end slack} [dict get $after $mode ${check}_ends] {
            if {![dict exists $old $end] || $slack < [dict get $old $end]} { incr worse }
        }
        if {$worse} {
            lappend faults [format "%s %s: %d ends newly or further under %s ps, worst %.1f ps" \
                $mode $check $worse $margin [dict get $after $mode $check]]
        }
    }
    return $faults
}

proc limit_violations {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

# Buffers named by pattern whose paths keep more than bar of setup slack and more than
# hold_floor of hold slack in both modes, most hold slack first. A pin's slack is the worst over
# both corners, so setup is read at SS or lower and hold at FF or lower. Buffers on a clock
# network, on the scan enable tree or on a port's net stay.
proc recovery_candidates {pattern bar hold_floor} {
    set enables [dict create]
    foreach net [scan_enable_nets] { dict set enables [$net getName] 1 }
    set slacks [dict create]
    load_mode func
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp $pattern [leaf_name $inst]] || ![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set nets [list [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]]
        if {"NULL" in $nets} continue
        set kept 0
        foreach net $nets {
            if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] || [dict exists $enables [$net getName]]} { set kept 1 }
        }
        set pin [sta::db_to_sta_pin [$inst findITerm Y]]
        if {$kept || [llength [get_property $pin clocks]] || [get_property $pin slack_max] <= $bar} continue
        dict set slacks $inst [get_property $pin slack_min]
    }
    load_mode shift
    dict for {inst slack} $slacks {
        dict set slacks $inst [expr {min($slack, [get_property [sta::db_to_sta_pin [$inst findITerm Y]] slack_min])}]
    }
    load_mode func
    set chosen [dict filter $slacks script {inst slack} { expr {$slack > $hold_floor} }]
    dict keys [lsort -stride 2 -index 1 -real -decreasing $chosen]
}

proc class_table {title counts} {
    record $title
    foreach {class label} {port "port buffers" hold "hold buffers" clock "clock tree cells" scan_enable "scan enable tree"} {
        record [format "  %-18s %6d" $label [dict get $counts $class]]
    }
    set repairs [lmap prefix {rebuffer split clone remap load_slew max_length wire} { list $prefix [dict get $counts $prefix] }]
    record "  repair cells       [join [lmap pair $repairs { join $pair " " }] {, }]"
}

# start
extract_parasitics -for_timing -ext_model_file $rules
set start_masters [cell_masters]
set start_classes [cell_classes]
set start [timing_state]
set start_limits [limit_violations]
record [format "Area recovery at a setup bar of %s ps (SS, func), hold %s ps over the %s ps margin (FF, func and shift)" \
    $::env(RECOVER_SLACK) $hold_guard $::env(HOLD_MARGIN)]
class_table "cells before" $start_classes

# RECOVER_BAD=1 takes the hold buffer with the most hold slack in place of the candidates, which
# the class counts at the end must catch. Only the stage's bad-input check sets it.
set bad [expr {[info exists ::env(RECOVER_BAD)] && $::env(RECOVER_BAD)}]
set bar $::env(RECOVER_SLACK)
set stood 0
set end $start
for {set try 1} {$try <= 3 && !$stood} {incr try} {
    set began [clock milliseconds]
    set hold_floor [expr {$::env(HOLD_MARGIN) + $hold_guard}]
    if {$bad} {
        set chosen [lrange [recovery_candidates {^hold[0-9]+$} $bar $hold_floor] 0 0]
    } else {
        set chosen [recovery_candidates $repair_names $bar $hold_floor]
    }

    # With an empty list remove_buffers would take every buffer of the design, the clock tree too,
    # so the list goes to it as the timer's own instances, never through a name pattern.
    set chosen [lmap inst $chosen { sta::db_to_sta_inst $inst }]
    if {![llength $chosen]} {
        record "try $try: no candidates at a bar of $bar ps and a hold floor of $hold_floor ps"
        break
    }
    record "try $try: bar $bar ps, hold floor $hold_floor ps, [llength $chosen] candidates"

    # removal, placement and routing
    open_trial
    global_route -start_incremental
    remove_buffers $chosen
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/recovery_drc.rpt
    extract_parasitics -for_timing -ext_model_file $rules

    # design repair where a limit now breaks
    set limits [limit_violations]
    if {$limits > 0} {
        record "try $try: $limits slew, capacitance or fanout violations after removal, design repair"
        global_route -start_incremental
        repair_design {*}[design_margins]
        detailed_placement
        global_route -end_incremental
        detailed_route -output_drc $reports/recovery_drc.rpt
        extract_parasitics -for_timing -ext_model_file $rules
    }

    # Setup repair of the ends that the removal took under the margin; it may put buffers back
    # where a path needs them, and the try is judged on what is left.
    if {[dict size [dict get [timing_state] func setup_ends]] > [dict size [dict get $start func setup_ends]]} {
        record "try $try: setup repair"
        global_route -start_incremental
        repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
        detailed_placement
        global_route -end_incremental
        detailed_route -output_drc $reports/recovery_drc.rpt
        extract_parasitics -for_timing -ext_model_file $rules
    }

    # a last design repair where the setup repair left a limit broken
    set limits [limit_violations]
    if {$limits > $start_limits} {
        record "try $try: $limits slew, capacitance or fanout violations left, design repair again"
        global_route -start_incremental
        repair_design {*}[design_margins]
        detailed_placement
        global_route -end_incremental
        detailed_route -output_drc $reports/recovery_drc.rpt
        extract_parasitics -for_timing -ext_model_file $rules
    }

    # checks
    set markers [count_markers $reports/recovery_drc.rpt]
    set faults [wiring_faults]
    set limits [limit_violations]
    set after [timing_state]
    set reasons [timing_faults $start $after]
    if {$markers > 0 || $faults > 0} { lappend reasons "$markers router markers, $faults wiring faults" }
    if {$limits > $start_limits} { lappend reasons "$limits limit violations, $start_limits before" }
    set seconds [expr {([clock milliseconds] - $began) / 1000.0}]
    if {[llength $reasons]} {
        close_trial 0
        record [format "try %d undone after %.0f s: %s" $try $seconds [join $reasons {; }]]
        set bar [expr {2 * $bar}]
        set hold_guard [expr {2 * $hold_guard}]
        continue
    }
    close_trial 1
    set stood $try
    set end $after

    # what the try changed
    set masters [cell_masters]
    set removed [llength [lmap name [dict keys $start_masters] { if {[dict exists $masters $name]} continue; set name }]]
    set resized 0
    set added [dict create]
    dict for {name master} $masters {
        if {![dict exists $start_masters $name]} {
            dict incr added [regsub {[0-9]+$} [lindex [split $name /] end] {}]
        } elseif {[dict get $start_masters $name] ne $master} {
            incr resized
        }
    }
    set added_count [tcl::mathop::+ 0 {*}[dict values $added]]
    set prefixes [join [lmap {prefix count} $added { string cat "$prefix $count" }] {, }]
    record [format "try %d stands after %.0f s: %d cells removed, %d resized, %d added back by design and setup repair%s" \
        $try $seconds $removed $resized $added_count [expr {$added_count ? " ($prefixes)" : ""}]]
}
if {!$stood} { record "no try stood, so the level is as the repairs left it" }

# before and after
record ""
record [format "%-26s %12s %12s" "" before after]
record [format "%-26s %12.1f %12.1f" "area, um2" [dict get $start area] [dict get $end area]]
record [format "%-26s %12.1f %12.1f" "standard cells, um2" [dict get $start cell_area] [dict get $end cell_area]]
foreach {mode check corner} {func setup SS func hold FF shift setup SS shift hold FF} {
    record [format "%-26s %12.1f %12.1f" "$mode $check at $corner, ps" [dict get $start $mode $check] [dict get $end $mode $check]]
}
set end_classes [cell_classes]
class_table "cells after" $end_classes
close $record_file

set changed [lmap class {port hold clock scan_enable} {
    if {[dict get $start_classes $class] == [dict get $end_classes $class]} continue
    string cat "$class [dict get $start_classes $class] -> [dict get $end_classes $class]"
}]
if {[llength $changed]} { error "recover: protected cells changed: [join $changed {, }]" }
