# Threshold by slack: cells that keep slack take the regular threshold (RVT), and a cell goes back
# to its faster flavour only where a path needs it. The flavours share one footprint, so no cell
# moves. Clock tree cells and clock gates keep their flavour, since the tree was balanced with it.

proc threshold_twin {master flavour} {
    if {![regexp {^(.*_ASAP7_75t_)(L|SL|R)$} $master -> stem]} { return "" }
    set twin [get_lib_cells -quiet */${stem}${flavour}]
    if {![llength $twin]} { return "" }
    return [get_name [lindex $twin 0]]
}

proc worst_setup_slack_of {inst} {
    set worst 1e30
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Setup slack of the mission mode decides, with the wires as last estimated; the shift mode's
# 10 ns period leaves every path there far more. RVT cells on a path that falls under the margin
# go back to their own flavour, or to LVT where an earlier repair chose RVT, round by round.
# Returns the number of cells that this step left on RVT.
proc relax_thresholds {keep_slack setup_margin {rounds 20}} {
    set original [dict create]
    set twins [dict create]
    set cells [dict create]
    foreach inst [get_cells *] {
        set master [get_property $inst ref_name]
        if {![regexp {_ASAP7_75t_(L|SL)$} $master]} continue
        if {[regexp {^(ICG|TAPCELL|FILLER|DECAP)} $master]} continue
        set name [get_name $inst]
        if {[regexp {^clk(buf|load|inv)} $name]} continue
        if {[worst_setup_slack_of $inst] < $keep_slack} continue
        set twin [threshold_twin $master R]
        if {$twin eq ""} continue
        dict set original $name $master
        dict set twins $name $twin
        dict set cells $name $inst
    }

    # every slack is read before the first swap, so the timer is brought up to date only once
    dict for {name twin} $twins { replace_cell [dict get $cells $name] $twin }
    puts "relax_thresholds: [dict size $original] cells to RVT with $keep_slack ps of setup slack or more"

    for {set round 1} {$round <= $rounds} {incr round} {
        set restored 0
        foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $setup_margin] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set inst [$pin instance]
                if {$inst eq "NULL" || $inst eq ""} continue
                set name [get_name $inst]
                if {[regexp {^clk(buf|load|inv)} $name]} continue
                set master [get_property $inst ref_name]
                if {![string match *_ASAP7_75t_R $master] || [string match ICG* $master]} continue
                set flavour L
                if {[dict exists $original $name]} {
                    set flavour [regsub {^.*_ASAP7_75t_} [dict get $original $name] {}]
                    dict unset original $name
                }
                replace_cell $inst [threshold_twin $master $flavour]
                incr restored
            }
        }
        puts "relax_thresholds: round $round, $restored cells back to their own flavour"
        if {!$restored} break
    }
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    puts [format "relax_thresholds: %d of its cells left on RVT, worst setup slack %.1f ps" [dict size $original] $worst]
    return [dict size $original]
}
