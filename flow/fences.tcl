# Unit fences at the top: cells that repairs build join their unit's fence again

# Logic that timing repair builds anew inside a fenced unit carries the unit's name but joins no
# group, so it would drift out of the unit's strip; it joins its unit's fence again. A buffer or
# inverter joins a fence when every cell on its nets is in that fence or is another free buffer,
# because the placer keeps free cells out of the strips and would pull such nets across the tiles.
proc refence {} {
    set block [ord::get_db_block]
    if {![llength [$block getGroups]]} return
    set fences [dict create]
    foreach group [$block getGroups] {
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
