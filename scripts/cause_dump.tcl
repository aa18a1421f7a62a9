# Database dump for the cause table of a level's inserted cells (DUMP=names, final or timing)

set dump $::env(DUMP)
if {$dump ni {names final timing}} { error "cause dump: DUMP is names, final or timing, not $dump" }
foreach name {DB OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "cause dump: $name is not set" }
}
if {![file isfile $::env(DB)]} { error "cause dump: no database $::env(DB)" }

if {$dump eq "timing"} { source flow/setup.tcl }
read_db $::env(DB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]
set started [clock milliseconds]

proc signal_net {object} {
    set net [$object getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { return NULL }
    return $net
}

# names and masters of every cell but the fillers
if {$dump eq "names"} {
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        puts $out "[$inst getName]\t[$master getName]"
        incr count
    }
    close $out
    puts "cause dump: $count cells of [$block getName] from $::env(DB)"
}

# setup slack at the output of each listed cell, in the mission mode on the extracted wires
if {$dump eq "timing"} {
    if {![file isfile $::env(SPEF)]} { error "cause dump: no parasitics $::env(SPEF)" }
    if {![file isfile $::env(CELLS)]} { error "cause dump: no cell list $::env(CELLS)" }
    set ::clock_tree_built 1
    load_mode func
    read_spef $::env(SPEF)
    set file [open $::env(CELLS)]
    set names [split [string trimright [read $file] \n] \n]
    close $file
    if {![llength $names]} { error "cause dump: $::env(CELLS) lists no cell" }

    set missing {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend missing $name
            continue
        }
        set outputs [lmap iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [signal_net $iterm] eq "NULL"} continue
            set iterm
        }]
        if {![llength $outputs]} {
            puts $out "$name\t-\t-"
            continue
        }
        set iterm [lindex $outputs 0]
        set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
        puts $out "$name\t[[$iterm getMTerm] getName]\t$slack"
    }
    close $out
    if {[llength $missing]} {
        error "cause dump: [llength $missing] listed cells are not in $::env(DB), such as [lrange $missing 0 4]"
    }
    puts [format "cause dump: setup slack at %d cell outputs in %.1f s" [llength $names] \
        [expr {([clock milliseconds] - $started) / 1000.0}]]
}

# the final layout: cells with their area, signal pins, ports, and each net's routed length by layer
if {$dump eq "final"} {
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set name [$inst getName]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        puts $out [format "I\t%s\t%s\t%s\t%.5f" $name [$master getName] [$master getType] $area]
        foreach iterm [$inst getITerms] {
            set net [signal_net $iterm]
            if {$net eq "NULL"} continue
            puts $out "P\t$name\t[[$iterm getMTerm] getName]\t[$iterm getIoType]\t[$net getName]"
        }
    }
    foreach bterm [$block getBTerms] {
        set net [signal_net $bterm]
        if {$net eq "NULL"} continue
        puts $out "B\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]"
    }

    # Segment lengths follow the wire's centre line from point to point. A via moves the path to its
    # other layer at the same point, and a junction or a new path starts afresh from its first point.
    set decoder [odb::dbWireDecoder]
    foreach code {PATH JUNCTION SHORT POINT POINT_EXT VIA TECH_VIA END_DECODE} {
        set opcode($code) [set odb::dbWireDecoder_$code]
    }
    set routed 0
    set stored 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set lengths [dict create]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $decoder begin $wire
            set layer ""
            set last ""
            while {[set op [$decoder next]] != $opcode(END_DECODE)} {
                if {$op in [list $opcode(PATH) $opcode(JUNCTION) $opcode(SHORT)]} {
                    set layer [[$decoder getLayer] getName]
                    set last ""
                } elseif {$op == $opcode(POINT) || $op == $opcode(POINT_EXT)} {
                    lassign [expr {$op == $opcode(POINT) ? [$decoder getPoint] : [$decoder getPoint_ext]}] x y
                    if {$last ne ""} {
                        lassign $last last_x last_y
                        dict incr lengths $layer [expr {abs($x - $last_x) + abs($y - $last_y)}]
                    }
                    set last [list $x $y]
                } elseif {$op == $opcode(VIA) || $op == $opcode(TECH_VIA)} {
                    set via [expr {$op == $opcode(VIA) ? [$decoder getVia] : [$decoder getTechVia]}]
                    set bottom [[$via getBottomLayer] getName]
                    set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
                }
            }
            incr stored [$wire getLength]
        }
        set fields [list N [$net getName] [$net getSigType]]
        dict for {layer length} $lengths {
            lappend fields [format "%s=%.3f" $layer [expr {double($length) / $dbu}]]
            incr routed $length
        }
        puts $out [join $fields \t]
    }
    close $out
    set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
    puts [format "cause dump: %.1f um routed by segments, %.1f um by the wires' own lengths, in %.1f s" \
        [expr {double($routed) / $dbu}] [expr {double($stored) / $dbu}] $seconds]
}
