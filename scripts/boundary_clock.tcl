# Clock arrivals on both sides of the tile boundary, and the slack of the paths that cross it.
# Sourced by scripts/flat_timing.tcl in its flat session (every tile by its own netlist and
# parasitics), after the timing is updated; writes $::env(OUT).boundary.txt.
#
# Groups of registers:
#   top boundary registers  the top's registers that drive a tile input or capture a tile output
#   top registers           every register of the top outside the tiles
#   tile port registers     each tile's registers that capture its inputs or drive its outputs
# Crossing paths: each tile port family (ld_in, rq_in, rs_out, st_*, ...) whose other end lies in
# the top, by its worst setup and hold slack in this session's corner.

set boundary_skip {core_clk ring_clk rst_n tile_id* scan_*}

proc boundary_in_tile {name tiles} {
    foreach tile $tiles {
        if {[string first "$tile/" $name] == 0} { return $tile }
    }
    return ""
}

# clock pins of the registers that own the given data pins
proc boundary_clock_pins {pins} {
    set result {}
    foreach pin $pins {
        set inst [get_property $pin instance]
        if {$inst eq ""} continue
        foreach clk [get_pins -quiet -of_objects $inst -filter "direction == input && is_clock"] {
            dict set result [get_full_name $clk] $clk
        }
    }
    return [dict values $result]
}

proc boundary_stats {pins} {
    set late {}
    set early {}
    foreach pin $pins {
        set max [get_property $pin arrival_max_rise]
        set min [get_property $pin arrival_min_rise]
        if {$max eq "" || $max eq "INF" || $min eq "" || $min eq "-INF"} continue
        lappend late $max
        lappend early $min
    }
    if {![llength $late]} { error "boundary: a register group has no clock arrival" }
    set n [llength $late]
    return [list $n [tcl::mathfunc::min {*}$late] [expr {[tcl::mathop::+ {*}$late] / $n}] \
        [tcl::mathfunc::max {*}$late] [expr {[tcl::mathop::+ {*}$early] / $n}]]
}

set tile_cells [get_cells -filter "ref_name == $::env(TILE)"]
set tile_names {}
foreach cell $tile_cells { lappend tile_names [get_full_name $cell] }

set top_boundary {}
set tile_ports {}
set crossings {}
foreach cell $tile_cells {
    set tile [get_full_name $cell]
    set families {}
    foreach pin [get_pins -of_objects $cell] {
        set port [string range [get_full_name $pin] [expr {[string length $tile] + 1}] end]
        set skip 0
        foreach pattern $boundary_skip { if {[string match $pattern $port]} { set skip 1 } }
        if {$skip} continue
        regsub {(\[[0-9]+\])+$} $port "" bus
        regsub {_(valid|desc|tile|data|last)$} $bus "" family
        dict lappend families $family $pin
    }
    dict for {family pins} $families {
        set direction [get_property [lindex $pins 0] direction]
        if {$direction eq "input"} {
            set outside [get_fanin -to $pins -startpoints_only]
            set inside [get_fanout -from $pins -endpoints_only]
        } else {
            set outside [get_fanout -from $pins -endpoints_only]
            set inside [get_fanin -to $pins -startpoints_only]
        }
        set top_side {}
        foreach pin $outside {
            if {[get_property $pin is_port]} continue
            if {[boundary_in_tile [get_full_name $pin] $tile_names] eq ""} { lappend top_side $pin }
        }
        foreach pin $inside {
            if {[get_property $pin is_port]} continue
            if {[boundary_in_tile [get_full_name $pin] $tile_names] eq $tile} { lappend tile_ports $pin }
        }
        if {[llength $top_side]} {
            lappend top_boundary {*}$top_side
            lappend crossings [list $tile $family $pins]
        }
    }
}
if {![llength $crossings]} { error "boundary: no path crosses between the top and a tile" }

set top_registers {}
set tile_registers {}
foreach pin [get_pins -quiet -of_objects [all_registers -edge_triggered -clock [get_clocks core_clk]] \
                 -filter "direction == input && is_clock"] {
    if {[boundary_in_tile [get_full_name $pin] $tile_names] eq ""} {
        lappend top_registers $pin
    } else {
        lappend tile_registers $pin
    }
}

set file [open $::env(OUT).boundary.txt w]
puts $file "# $::env(MODE) $::env(LAYOUT_CORNER): clock arrivals of core_clk at register clock pins, ps"
puts $file "# late: min, mean and max of the late arrivals; early: mean of the early (derated) arrivals"
puts $file [format "%-26s %6s %8s %8s %8s %8s" group pins "late min" mean max "early"]
foreach {label pins} [list "top boundary registers" [boundary_clock_pins $top_boundary] \
                          "top registers" $top_registers \
                          "tile port registers" [boundary_clock_pins $tile_ports] \
                          "tile registers" $tile_registers] {
    lassign [boundary_stats $pins] n min mean max early
    puts $file [format "%-26s %6d %8.1f %8.1f %8.1f %8.1f" $label $n $min $mean $max $early]
}
puts $file ""
puts $file "# paths between the top and a tile, worst slack through each port family, ps"
puts $file [format "%-24s %-10s %10s %10s" tile family setup hold]
foreach crossing $crossings {
    lassign $crossing tile family pins
    set slacks {}
    foreach delay {max min} {
        set path [find_timing_paths -through $pins -path_delay $delay -sort_by_slack]
        if {![llength $path]} {
            lappend slacks "untimed"
        } else {
            lappend slacks [format "%.1f" [get_property [lindex $path 0] slack]]
        }
    }
    puts $file [format "%-24s %-10s %10s %10s" $tile $family {*}$slacks]
}
close $file
