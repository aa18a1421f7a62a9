# Clock latency against a reference's

# early and late latency of one clock at one corner, rise then fall, from the timer's report
proc clock_latency {clock corner} {
    with_output_to_variable report { report_clock_latency -include_internal_latency -digits 1 -corner $corner -clocks $clock }
    set lines [regexp -all -inline {\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency} $report]
    if {[llength $lines] != 6} { error "clock latency: no latency of $clock at $corner in the report" }
    return [lmap {- early late} $lines { list $early $late }]
}

# latency targets from a reference's port targets file: dict clock corner -> {{early late} rise, fall}
proc read_latency_targets {file} {
    set targets [dict create]
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^# latency (\S+) (\S+) (rise|fall) (\S+) (\S+)$} $line -> clock corner edge early late]} {
            set edges [expr {[dict exists $targets $clock $corner] ? [dict get $targets $clock $corner] : {}}]
            dict set targets $clock $corner [concat $edges [list [list $early $late]]]
        }
    }
    close $handle
    return $targets
}

# mean shortfall of a clock's latency against its targets at one corner, over both edges and ends
proc latency_shortfall {clock corner targets} {
    set sum 0.0
    foreach now [clock_latency $clock $corner] want [dict get $targets $clock $corner] {
        foreach a $now b $want { set sum [expr {$sum + $b - $a}] }
    }
    return [expr {$sum / 4.0}]
}

# Buffers between a clock pin and its tree delay the whole tree alike, until its latency at the
# slow corner comes within half a buffer of the reference's; a tree that is slower is reported.
proc match_clock_latency {targets cell {least 7.0} {most 6}} {
    set block [ord::get_db_block]
    dict for {clock corners} $targets {
        set before [latency_shortfall $clock SS $targets]
        set added 0
        set step ""
        set shortfall $before
        while {$added < $most && $shortfall > ($step eq "" ? $least : $step / 2.0)} {
            set net [[$block findBTerm $clock] getNet]
            set buffer [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -buffer_name ${clock}_delay -net_name ${clock}_delay]
            set_dont_touch [get_cells [expr {[catch {$buffer getName} name] ? [get_name $buffer] : $name}]]
            incr added
            estimate_parasitics -placement
            set next [latency_shortfall $clock SS $targets]
            set step [expr {$shortfall - $next}]
            set shortfall $next
        }
        puts [format "clock latency: %s %d delay buffers, shortfall at SS %.1f ps before, %.1f ps after, at FF %.1f ps after" \
            $clock $added $before $shortfall [latency_shortfall $clock FF $targets]]
    }
}
