# Unit fences at the top: cells that repairs build join their unit's fence again

# Logic that timing repair builds anew inside a fenced unit carries the unit's name but joins no
# group, so it would drift out of the unit's strip; it joins its unit's fence again. A buffer or
# inverter joins a fence when every cell on its nets is in that fence or is another free buffer,
# because the placer keeps free cells out of the strips and would pull such nets across the tiles.
set ::edge_fences {}

proc refence {} {
    set block [ord::get_db_block]
    if {![llength [$block getGroups]]} return
    set fences [dict create]
    foreach group [$block getGroups] {
        if {[$group getName] in $::edge_fences} continue
        foreach inst [$group getInsts] { dict set fences [lindex [split [$inst getName] /] 0] $group }
    }
    set added 0
    set buffers {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getGroup] ne "NULL"} continue
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend buffers $inst
            continue
        }
        set unit [lindex [split $name /] 0]
        if {[string first / $name] >= 0 && [dict exists $fences $unit]} {
            [dict get $fences $unit] addInst $inst
            incr added
        }
    }
    if {[info exists ::env(REFENCE_BUFFER_TREES)] && $::env(REFENCE_BUFFER_TREES)} {
        incr added [refence_buffer_trees $buffers]
        puts "place: $added cells back in their unit's fence"
        return
    }
    set changed 1
    while {$changed} {
        set changed 0
        set free {}
        foreach inst $buffers {
            set groups {}
            set foreign 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach other [$net getITerms] {
                    set owner [$other getInst]
                    if {$owner eq $inst || [[$owner getMaster] isBlock]} continue
                    set group [$owner getGroup]
                    if {$group ne "NULL"} {
                        dict set groups [$group getName] $group
                    } elseif {![regexp {^(BUF|INV)} [[$owner getMaster] getName]]} {
                        set foreign 1
                    }
                }
            }
            if {!$foreign && [dict size $groups] == 1} {
                [lindex [dict values $groups] 0] addInst $inst
                incr added
                set changed 1
            } else {
                lappend free $inst
            }
        }
        set buffers $free
    }
    puts "place: $added cells back in their unit's fence"
}

# A tree of free buffers joins a fence only as a whole, when every other cell on its nets is in
# that one fence. A chain of buffers between two strips then stays free, where one buffer at a
# time would be drawn into the strip at its end, leaving the wire between the strips unbuffered.
proc refence_buffer_trees {buffers} {
    set free [dict create]
    foreach inst $buffers { dict set free [$inst getName] $inst }
    set seen [dict create]
    set added 0
    foreach inst $buffers {
        if {[dict exists $seen [$inst getName]]} continue
        set tree {}
        set groups [dict create]
        set foreign 0
        set queue [list $inst]
        dict set seen [$inst getName] 1
        while {[llength $queue]} {
            set queue [lassign $queue member]
            lappend tree $member
            foreach iterm [$member getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach other [$net getITerms] {
                    set owner [$other getInst]
                    set name [$owner getName]
                    if {[[$owner getMaster] isBlock]} continue
                    if {[dict exists $free $name]} {
                        if {![dict exists $seen $name]} {
                            dict set seen $name 1
                            lappend queue $owner
                        }
                    } elseif {[$owner getGroup] ne "NULL"} {
                        dict set groups [[$owner getGroup] getName] [$owner getGroup]
                    } else {
                        set foreign 1
                    }
                }
            }
        }
        if {!$foreign && [dict size $groups] == 1} {
            set group [lindex [dict values $groups] 0]
            foreach member $tree { $group addInst $member }
            incr added [llength $tree]
        }
    }
    return $added
}

# Edge fences: the cells between a group of ports and their first registers, registers included,
# go into a fence of their own in the strip opposite the ports' pins, so that the port paths are
# as short as the pins allow. Inputs are followed forward and outputs back through the logic.
proc port_cone {ports} {
    set block [ord::get_db_block]
    set cone [dict create]
    set queue {}
    foreach name $ports {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "edge fence: no net on port $name" }
        lappend queue [list [$bterm getNet] [$bterm getIoType]]
    }
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net direction
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [dict exists $cone [$inst getName]]} continue
            if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            dict set cone [$inst getName] $inst
            if {[regexp {^(SDFH|DFF|ICG)} [[$inst getMaster] getName]]} continue
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} continue
                if {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]} {
                    lappend queue [list $next $direction]
                }
            }
        }
    }
    return [dict values $cone]
}

proc edge_fence {name ports depth margin} {
    set block [ord::get_db_block]
    set low {}
    set high {}
    set edge_x {}
    foreach port $ports {
        set box [[$block findBTerm $port] getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$low eq "" || $y < $low} { set low $y }
        if {$high eq "" || $y > $high} { set high $y }
        set edge_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set die [$block getDieArea]
    set depth [ord::microns_to_dbu $depth]
    set margin [ord::microns_to_dbu $margin]
    if {$edge_x - [$die xMin] < [$die xMax] - $edge_x} {
        set box [list [$die xMin] [expr {$low - $margin}] [expr {[$die xMin] + $depth}] [expr {$high + $margin}]]
    } else {
        set box [list [expr {[$die xMax] - $depth}] [expr {$low - $margin}] [$die xMax] [expr {$high + $margin}]]
    }
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    lappend ::edge_fences $name
    set cells [port_cone $ports]
    foreach inst $cells {
        if {[$inst getGroup] ne "NULL"} { [$inst getGroup] removeInst $inst }
        $group addInst $inst
    }
    puts [format "place: %d cells fenced in %s, %.1f to %.1f um from the south edge" [llength $cells] $name \
        [ord::dbu_to_microns [lindex $box 1]] [ord::dbu_to_microns [lindex $box 3]]]
}
