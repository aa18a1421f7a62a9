# Port timing and clock latency of a reference layout, as targets for a new layout of the same level

source flow/setup.tcl
read_db $::env(DB).odb
set ::clock_tree_built 1
load_mode func
if {[info exists ::env(SPEF)]} { read_spef $::env(SPEF) } else { estimate_parasitics -placement }

# Each port is timed against a virtual copy of its own clock with zero delays, so that the slack of
# a port path is its whole delay from the clock pin, clock tree and derates included, and a new
# layout that keeps these slacks keeps the arcs of the block's timing model.
set ring_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
proc port_clock {name} {
    if {[regexp {^(ring_|scan_(in|out)\[(\d+)\])} $name -> prefix]} {
        if {[string match ring_* $name] || [regexp "\\\[$::ring_chain\\\]" $name]} { return ring_clk }
    }
    return core_clk
}
set periods [dict create core_clk [get_property [get_clocks core_clk] period] ring_clk [get_property [get_clocks ring_clk] period]]
foreach clock {core_clk ring_clk} {
    create_clock -name model_$clock -period [dict get $periods $clock]
}

set ports {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {core_clk ring_clk scan_en}} continue
    if {[get_property $port direction] ni {input output}} continue
    set clock model_[port_clock $name]
    if {[get_property $port direction] eq "input"} {
        set_input_delay -clock $clock -add_delay 0 $port
    } else {
        set_output_delay -clock $clock -add_delay 0 $port
    }
    lappend ports $name
}

# worst slack of the paths that the virtual clock launches or captures at one port
proc model_slack {name delay} {
    set port [get_ports $name]
    set clock [get_clocks model_[port_clock $name]]
    if {[get_property $port direction] eq "input"} {
        set selection [list -from $clock -through $port]
    } else {
        set selection [list -through $port -to $clock]
    }
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$selection]
    if {![llength $paths]} { return "" }
    return [get_property [lindex $paths 0] slack]
}

set out [open $::env(OUT) w]
puts $out "# Port timing of $::env(REFERENCE) in the layout flow's own frame: each port's worst slack against a"
puts $out "# virtual copy of its clock with zero delays, given back as that port's delays. Written by"
puts $out "# scripts/port_targets.tcl; the layout stages read it in the mission mode once the tree is built."
foreach clock {core_clk ring_clk} {
    puts $out "create_clock -name model_$clock -period [dict get $periods $clock]"
}
set missing 0
if {[info exists ::env(LATENCY_ONLY)] && $::env(LATENCY_ONLY)} { set ports {} }
foreach name $ports {
    set clock model_[port_clock $name]
    set setup [model_slack $name max]
    set hold [model_slack $name min]
    if {$setup eq ""} {
        puts "port targets: no timed path at $name"
        incr missing
        continue
    }
    set kind [expr {[get_property [get_ports $name] direction] eq "input" ? "set_input_delay" : "set_output_delay"}]
    puts $out [format "%s -clock %s -add_delay -max %.1f \[get_ports {%s}\]" $kind $clock $setup $name]
    # the reset pins have no hold check
    if {$hold eq ""} { puts $out "# $name: no hold check"; continue }
    puts $out [format "%s -clock %s -add_delay -min %.1f \[get_ports {%s}\]" $kind $clock [expr {-$hold}] $name]
}

# clock latency at every register and block pin, the tree inside the blocks included
foreach corner {SS FF} {
    foreach clock {core_clk ring_clk} {
        with_output_to_variable report { report_clock_latency -include_internal_latency -digits 1 -corner $corner -clocks $clock }
        set lines [regexp -all -inline {\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency} $report]
        if {[llength $lines] != 6} { error "port targets: no latency of $clock at $corner in the report" }
        foreach {- early late} $lines edge {rise fall} {
            puts $out "# latency $clock $corner $edge $early $late"
        }
    }
}
close $out
if {$missing} { error "port targets: $missing ports without a timed path" }
puts "port targets: [llength $ports] ports of $::env(REFERENCE)"
