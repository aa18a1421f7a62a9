# Scan flop swap and chain stitching, shared by both levels

# Each plain flop becomes the scan flop of the same size and threshold. The kit's flops have only
# QN, and so have the scan flops, so the functional pins keep their nets. Scan inputs stay open
# until the chains are stitched after the first global placement.
proc swap_scan_flops {scan_enable_net} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set swapped 0
    foreach inst [$block getInsts] {
        set old_master [$inst getMaster]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [$old_master getName] -> size vt]} continue
        set new_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        if {$new_master eq "NULL"} { error "scan: no scan twin for [$old_master getName]" }

        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
        }
        set location [$inst getLocation]
        set orientation [$inst getOrient]
        set status [$inst getPlacementStatus]
        $inst rename "${name}__plain"

        set flop [odb::dbInst_create $block $new_master $name]
        foreach {pin net} $connections { [$flop findITerm $pin] connect $net }
        [$flop findITerm SE] connect $scan_enable_net
        $flop setOrient $orientation
        $flop setLocation {*}$location
        if {$status ne "NONE"} { $flop setPlacementStatus $status }
        odb::dbInst_destroy $inst
        incr swapped
    }
    return $swapped
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Chain order by place: the flops are split at the median x into two lanes, the chain climbs the
# first lane and comes back down the second, and each band of rows is swept in turns, so that
# the chain starts and ends near the channel edge that holds the scan ports. The first band is
# swept away from the scan input.
proc chain_order {flops band_um start_x} {
    set band [ord::microns_to_dbu $band_um]
    set placed [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[inst_center $inst] }]]
    set half [expr {[llength $placed] / 2}]
    set lanes [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]]
    set order {}
    set turn -1
    foreach lane $lanes direction {up down} {
        set bands {}
        foreach item $lane { dict lappend bands [expr {[lindex $item 2] / $band}] $item }
        set keys [lsort -integer [dict keys $bands]]
        if {$direction eq "down"} { set keys [lreverse $keys] }
        foreach key $keys {
            set row [lsort -integer -index 1 [dict get $bands $key]]
            if {$turn < 0} {
                set turn [expr {abs([lindex $row end 1] - $start_x) < abs([lindex $row 0 1] - $start_x)}]
            }
            if {$turn % 2} { set row [lreverse $row] }
            foreach item $row { lappend order [lindex $item 0] }
            incr turn
        }
    }
    return $order
}

# Chain order by groups of flops that stand apart in x, such as the top's strips: a gap of more
# than gap_um starts a new group. The chain sweeps the group nearest the scan input first, then
# the others from west to east, each from the end nearer to where the last one stopped, so that
# it crosses between groups only once each instead of once in every band.
proc chain_order_by_groups {flops band_um gap_um start_x} {
    set band [ord::microns_to_dbu $band_um]
    set gap [ord::microns_to_dbu $gap_um]
    set placed [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[inst_center $inst] }]]
    set groups {}
    set group {}
    foreach item $placed {
        if {[llength $group] && [lindex $item 1] - [lindex $group end 1] > $gap} {
            lappend groups $group
            set group {}
        }
        lappend group $item
    }
    lappend groups $group

    set home 0
    set best {}
    for {set index 0} {$index < [llength $groups]} {incr index} {
        set low [lindex $groups $index 0 1]
        set high [lindex $groups $index end 1]
        set distance [expr {$start_x < $low ? $low - $start_x : ($start_x > $high ? $start_x - $high : 0)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set home $index
        }
    }
    set sequence [list $home]
    for {set index 0} {$index < [llength $groups]} {incr index} {
        if {$index != $home} { lappend sequence $index }
    }

    set order {}
    set at_x $start_x
    set at_y 0
    foreach index $sequence {
        set members [lindex $groups $index]
        set bands {}
        foreach item $members { dict lappend bands [expr {[lindex $item 2] / $band}] $item }
        set keys [lsort -integer [dict keys $bands]]
        set low [lindex [dict get $bands [lindex $keys 0]] 0 2]
        set high [lindex [dict get $bands [lindex $keys end]] 0 2]
        if {abs($high - $at_y) < abs($low - $at_y)} { set keys [lreverse $keys] }
        foreach key $keys {
            set row [lsort -integer -index 1 [dict get $bands $key]]
            if {abs([lindex $row end 1] - $at_x) < abs([lindex $row 0 1] - $at_x)} { set row [lreverse $row] }
            foreach item $row { lappend order [lindex $item 0] }
            set at_x [lindex $row end 1]
            set at_y [lindex $row end 2]
        }
    }
    return $order
}

proc port_x {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}

# A chain that ended on the first stage of a synchronizer would put that stage on a scan output,
# so such a stage is moved one place up the chain.
proc keep_first_stages_inside {order first_stage_pattern} {
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [regexp $first_stage_pattern [string map {\\ {}} [[lindex $order $last] getName]]]} {
        set order [lreplace $order [expr {$last - 1}] $last [lindex $order $last] [lindex $order [expr {$last - 1}]]]
        incr last -1
    }
    return $order
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Cells whose outputs nothing reads any more, and their nets, going back from a net.
proc remove_dead_drivers {net} {
    set block [ord::get_db_block]
    set names [list [$net getName]]
    while {[llength $names]} {
        set names [lassign $names name]
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set sinks [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
        if {[llength $sinks]} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend names [[$input getNet] getName] }
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
    }
}

# The scan output ports are tied low in the RTL; the tie goes and the port takes the last QN.
proc drive_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        remove_dead_drivers $old
    }
    $bterm connect $net
}

proc stitch_chain {scan_in scan_out order} {
    set previous [port_net $scan_in]
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create [ord::get_db_block] "[$flop getName]__scan_q"]
            [$flop findITerm QN] connect $previous
        }
    }
    drive_port $scan_out $previous
    puts "scan: chain $scan_in -> $scan_out, [llength $order] flops"
}

# The scan enable tree: repair_design buffers scan_en by slew and capacitance only, which leaves the
# number of enables on one net to the placement. Any net of the tree that still drives more than
# limit enables (scan flops' SE, clock gates' SE) gets its enables split by x position into groups of
# at most limit, each behind a buffer of the net driver's kind (scan_en_boundK, driving
# scan_en_boundK_net), placed at its group's centre. A tree within the bound is left as it is.
proc scan_enable_nets {} {
    set block [ord::get_db_block]
    set queue [list [[$block findBTerm scan_en] getNet]]
    set nets {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [lsearch -exact $nets $net] >= 0} continue
        lappend nets $net
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
                lappend queue [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return $nets
}

proc scan_enable_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SE" && [regexp {^(SDFH|ICG)} [[[$iterm getInst] getMaster] getName]]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc bound_scan_enable_fanout {limit} {
    set block [ord::get_db_block]
    set added 0
    # A later stage that bounds the tree again numbers its buffers on from those already in.
    set index 0
    foreach net [scan_enable_nets] {
        set sinks [scan_enable_sinks $net]
        set count [llength $sinks]
        if {$count <= $limit} continue
        set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set master [[$iterm getInst] getMaster]
            }
        }
        set groups [expr {($count + $limit - 1) / $limit}]
        set placed [lsort -integer -index 1 [lmap iterm $sinks { list $iterm {*}[inst_center [$iterm getInst]] }]]
        for {set group 0} {$group < $groups} {incr group} {
            set first [expr {$group * $count / $groups}]
            set last [expr {($group + 1) * $count / $groups - 1}]
            set members [lrange $placed $first $last]
            # The instance and its output net get different names: a net and an instance of one
            # name make a parasitics file's pin of that instance read as a node of that net.
            while {[$block findInst scan_en_bound$index] ne "NULL"} { incr index }
            set name "scan_en_bound$index"
            if {[$block findNet ${name}_net] ne "NULL"} {
                error "scan: ${name}_net exists already"
            }
            incr index
            set buffer [odb::dbInst_create $block $master $name]
            set out [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $out
            set x 0; set y 0
            foreach member $members {
                lassign $member iterm mx my
                $iterm disconnect
                $iterm connect $out
                incr x $mx; incr y $my
            }
            set n [llength $members]
            $buffer setLocation [expr {$x / $n}] [expr {$y / $n}]
            $buffer setPlacementStatus PLACED
            incr added
        }
        puts "scan: [$net getName] drove $count enables; split into $groups groups of at most $limit"
    }
    puts "scan: enable tree bound $limit, $added buffers added"
    return $added
}
