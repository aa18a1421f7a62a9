# Netlist patch, clock leaves and scan stitching of a layout ECO

# A Verilog identifier as the database names it: an escaped name loses its backslash and keeps its
# brackets as part of the name, a plain name with an index is a bit of a bus.
proc verilog_name {token} {
    set token [string trim $token]
    if {[string index $token 0] eq "\\"} {
        return [string map {[ \\[ ] \\]} [string range $token 1 end]]
    }
    return $token
}

# Instances of a flat netlist: a dict of name -> {master {pin net ...}}, with bus pins given bit by
# bit. A concatenation on a bus pin lists its bits from the highest index down to 0.
proc read_flat_netlist {path} {
    set file [open $path]
    set text [read $file]
    close $file
    regsub -all {/\*.*?\*/} $text { } text
    regsub -all {//[^\n]*} $text { } text
    set start [string first ";" $text]
    if {$start < 0 || ![regexp {^\s*module\s} $text]} { error "eco: $path holds no module" }

    set instances [dict create]
    foreach statement [split [string range $text [expr {$start + 1}] end] ";"] {
        set statement [string trim $statement]
        if {$statement eq "" || $statement eq "endmodule"} continue
        if {[regexp {^(input|output|inout|wire|supply0|supply1)\s} $statement]} continue
        if {![regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$} $statement -> master name body]} {
            error "eco: $path: no instance in '[string range $statement 0 80]'"
        }
        set pins {}
        foreach {-> pin value} [regexp -all -inline {\.([A-Za-z_][A-Za-z0-9_$]*)\s*\(([^()]*)\)} $body] {
            set value [string trim $value]
            if {[regexp {^\{(.*)\}$} $value -> bits]} {
                set bits [split $bits ,]
                set index [llength $bits]
                foreach bit $bits {
                    incr index -1
                    lappend pins "$pin\[$index\]" [netlist_net $bit $path]
                }
            } else {
                lappend pins $pin [netlist_net $value $path]
            }
        }
        dict set instances [verilog_name $name] [list $master $pins]
    }
    return $instances
}

proc netlist_net {token path} {
    set token [string trim $token]
    if {[regexp {^[0-9]*'[bhd]} $token]} { error "eco: $path ties a pin to the constant $token" }
    return [verilog_name $token]
}

proc is_physical_only {master} {
    regexp {^(FILLER|DECAP)} $master
}

proc signal_iterms {inst} {
    lmap iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set iterm
    }
}

# The database takes on the patched netlist: instances that the netlist lacks go, its new ones come
# unplaced, and the pins of kept instances move to the nets the netlist gives them. Returns a dict
# of the added, removed and rewired (instance/pin) names.
proc apply_netlist {path} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set patched [read_flat_netlist $path]

    set added {}
    set rewires {}
    dict for {name entry} $patched {
        lassign $entry master pins
        if {[is_physical_only $master]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend added $name
            continue
        }
        if {[[$inst getMaster] getName] ne $master} {
            error "eco: $name is [[$inst getMaster] getName] in the layout and $master in the netlist"
        }
        set wanted [dict create {*}$pins]
        foreach iterm [signal_iterms $inst] {
            set pin [[$iterm getMTerm] getName]
            set net [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
            set new [expr {[dict exists $wanted $pin] ? [dict get $wanted $pin] : ""}]
            if {$new ne $net} { lappend rewires [list $inst $pin $new] }
            dict unset wanted $pin
        }
        if {[dict size $wanted]} { error "eco: $name has no pins [dict keys $wanted]" }
    }
    set removed {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[is_physical_only $master] || [dict exists $patched [$inst getName]]} continue
        lappend removed $inst
    }

    set touched [dict create]
    foreach inst $removed {
        foreach iterm [signal_iterms $inst] {
            if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
        }
    }
    set removed_names [lmap inst $removed { $inst getName }]
    foreach inst $removed { odb::dbInst_destroy $inst }

    foreach name $added {
        lassign [dict get $patched $name] master pins
        set cell [$db findMaster $master]
        if {$cell eq "NULL"} { error "eco: no cell $master for $name" }
        set inst [odb::dbInst_create $block $cell $name]
        foreach {pin net} $pins {
            if {$net eq ""} continue
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "eco: $master has no pin $pin ($name)" }
            $iterm connect [eco_net $net]
            dict set touched $net 1
        }
    }

    set rewired {}
    foreach rewire $rewires {
        lassign $rewire inst pin net
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            dict set touched [[$iterm getNet] getName] 1
            $iterm disconnect
        }
        if {$net ne ""} {
            $iterm connect [eco_net $net]
            dict set touched $net 1
        }
        lappend rewired "[$inst getName]/$pin"
    }

    # nets that lost every pin
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
            dict unset touched $name
        }
    }
    dict create added $added removed $removed_names rewired $rewired
}

proc eco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

# An instance name of the change list as the database spells it, where brackets are part of the name
proc listed_instance {name} {
    set name [string trim $name]
    if {[string index $name 0] eq "\\"} { set name [string range $name 1 end] }
    string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]
}

# The change list: lines 'added|removed NAME MASTER REASON' for cells, and for the pins of kept cells
# 'endpoint NAME MASTER changed', 'endpoint NAME MASTER clock now from ...' and 'connected ...'.
proc read_change_list {path} {
    set lists [dict create added {} removed {} pins 0]
    set file [open $path]
    foreach line [split [read $file] \n] {
        set fields [split $line \t]
        set kind [lindex $fields 0]
        set reason [lindex $fields 3]
        if {$kind in {added removed}} {
            dict lappend lists $kind [list [listed_instance [lindex $fields 1]] [lindex $fields 2]]
        } elseif {$kind eq "connected" || ($kind eq "endpoint" && ($reason eq "changed" || [string match "clock now from *" $reason]))} {
            dict incr lists pins
        }
    }
    close $file
    return $lists
}

# The patch beside its change list: each added and removed cell must be listed with its master,
# each listed one must have come or gone, and as many pins of kept cells must have changed as listed.
proc compare_change_list {changes list_path masters} {
    set listed [read_change_list $list_path]
    set faults {}
    set rewired [llength [dict get $changes rewired]]
    if {$rewired != [dict get $listed pins]} {
        lappend faults "$rewired pins of kept cells changed nets, the list names [dict get $listed pins]"
    }
    foreach kind {added removed} {
        set done [lsort [dict get $changes $kind]]
        set named [lsort [lmap item [dict get $listed $kind] { lindex $item 0 }]]
        foreach name $done { if {[lsearch -exact -sorted $named $name] < 0} { lappend faults "$kind but not listed: $name" } }
        foreach name $named { if {[lsearch -exact -sorted $done $name] < 0} { lappend faults "listed as $kind but not: $name" } }
        foreach item [dict get $listed $kind] {
            lassign $item name master
            if {[dict exists $masters $name] && [dict get $masters $name] ne $master} {
                lappend faults "$name is [dict get $masters $name], listed as $master"
            }
        }
    }
    return $faults
}

# Where an instance stands, or for an unplaced one where it will, as a point in database units
proc inst_point {inst positions} {
    if {[dict exists $positions $inst]} { return [dict get $positions $inst] }
    inst_center $inst
}

# New cells go to the mean of the cells they share nets with, found by a few rounds of averaging,
# since they also hang on one another. Clock, supply and wide nets do not pull.
proc place_new_cells {insts max_fanout} {
    set pulls [dict create]
    foreach inst $insts {
        set nets {}
        foreach iterm [signal_iterms $inst] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > $max_fanout} continue
            lappend nets $net
        }
        set others {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] ne $inst} { lappend others [$iterm getInst] }
            }
            foreach bterm [$net getBTerms] { lappend others $bterm }
        }
        dict set pulls $inst $others
    }

    set new [dict create]
    foreach inst $insts { dict set new $inst 1 }
    set sum_x 0; set sum_y 0; set count 0
    dict for {inst others} $pulls {
        foreach other $others {
            if {[dict exists $new $other]} continue
            lassign [pull_point $other {}] x y
            incr sum_x $x; incr sum_y $y; incr count
        }
    }
    if {!$count} { error "eco: the new cells touch no placed cell" }
    set positions [dict create]
    foreach inst $insts { dict set positions $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }

    for {set round 0} {$round < 30} {incr round} {
        dict for {inst others} $pulls {
            if {![llength $others]} continue
            set x 0; set y 0
            foreach other $others {
                lassign [pull_point $other $positions] ox oy
                incr x $ox; incr y $oy
            }
            dict set positions $inst [list [expr {$x / [llength $others]}] [expr {$y / [llength $others]}]]
        }
    }
    dict for {inst point} $positions {
        lassign $point x y
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
}

proc pull_point {object positions} {
    if {[string match *dbBTerm* $object]} {
        set box [$object getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    inst_point $object $positions
}

proc is_clock_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] && ![string match ICG* [$master getName]]}
}

proc register_clock_pins {net} {
    lmap iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ne "CLK" || ![is_register [$iterm getInst]]} continue
        set iterm
    }
}

# Leaf nets of the tree below a root net, through buffers only: a clock gate starts a tree of its own.
proc clock_leaves {root} {
    set leaves {}
    set queue [list $root]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_clock_buffer $inst] && [[$iterm getMTerm] getName] eq "A"} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend queue $out }
            } elseif {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr registers
            }
        }
        if {$registers} { lappend leaves $net }
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# A register on the root net of its clock moves to the leaf of the same tree whose buffer stands
# nearest. Returns the leaf net.
# With ECO_LEAF_ADD_LIMIT, a leaf takes at most that many new registers, so that a patch of many registers in
# one place spreads over the leaves around it rather than loading one leaf past the clock slew limit.
proc hang_on_leaf {flop} {
    set clock [$flop findITerm CLK]
    set root [$clock getNet]
    if {$root eq "NULL"} { error "eco: [$flop getName] has no clock" }
    set at [inst_center $flop]
    set limit [expr {[info exists ::env(ECO_LEAF_ADD_LIMIT)] ? $::env(ECO_LEAF_ADD_LIMIT) : 0}]
    set best ""
    foreach leaf [clock_leaves $root] {
        set driver [net_driver $leaf]
        if {$driver eq "NULL"} continue
        if {$limit > 0 && [dict exists $::leaf_added [$leaf getName]] && [dict get $::leaf_added [$leaf getName]] >= $limit} continue
        set gap [distance $at [inst_center $driver]]
        if {$best eq "" || $gap < $best} {
            set best $gap
            set chosen $leaf
        }
    }
    if {$best eq ""} { error "eco: no leaf below [$root getName] for [$flop getName]" }
    if {$chosen ne $root} {
        $clock disconnect
        $clock connect $chosen
    }
    dict incr ::leaf_added [$chosen getName]
    return $chosen
}
set ::leaf_added [dict create]

# The scan enable net nearest a point that drives fewer than limit enables, among the given flops
# and then among every released scan flop of the block, since a leaf's own nets can all be full
proc scan_enable_with_room {flops at limit released} {
    foreach group [list $flops [released_scan_flops $released]] {
        set placed [lsort -integer -index 1 [lmap flop $group { list $flop [distance $at [inst_center $flop]] }]]
        foreach item $placed {
            set net [[[lindex $item 0] findITerm SE] getNet]
            if {$net ne "NULL" && [llength [scan_enable_sinks $net]] < $limit} { return $net }
        }
    }
    error "eco: no scan enable net with room near $at"
}

proc released_scan_flops {released} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {![dict exists $released [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
        set inst
    }
}

# A new scan flop goes into the chain just ahead of the nearest released flop on its clock leaf,
# which then shifts from the new flop's output. Returns that flop.
proc stitch_ahead {flop leaf released enable_limit} {
    set at [inst_center $flop]
    set best ""
    set neighbours {}
    foreach iterm [register_clock_pins $leaf] {
        set other [$iterm getInst]
        if {![dict exists $released [$other getName]] || ![string match SDFH* [[$other getMaster] getName]]} continue
        lappend neighbours $other
        set gap [distance $at [inst_center $other]]
        if {$best eq "" || $gap < $best} {
            set best $gap
            set next $other
        }
    }
    if {$best eq ""} { error "eco: no released scan flop on [$leaf getName] for [$flop getName]" }

    set shift_in [[$next findITerm SI] getNet]
    if {$shift_in eq "NULL"} { error "eco: [$next getName] has no scan input" }
    [$next findITerm SI] disconnect
    [$flop findITerm SI] connect $shift_in
    set out [[$flop findITerm QN] getNet]
    if {$out eq "NULL"} {
        set out [odb::dbNet_create [ord::get_db_block] "[$flop getName]__scan_q"]
        [$flop findITerm QN] connect $out
    }
    [$next findITerm SI] connect $out

    set enable [$flop findITerm SE]
    $enable disconnect
    $enable connect [scan_enable_with_room $neighbours $at $enable_limit $released]
    return $next
}

# Placement, master and wire of every instance and net, to compare a layout with its start
proc layout_snapshot {} {
    set block [ord::get_db_block]
    set cells [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[is_physical_only $master]} continue
        dict set cells [$inst getName] [list $master [$inst getLocation] [$inst getOrient]]
    }
    set wires [dict create]
    foreach net [$block getNets] {
        dict set wires [$net getName] [wire_signature $net]
    }
    dict create cells $cells wires $wires
}

proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    set sum 0
    set count [$wire length]
    for {set index 0} {$index < $count} {incr index} {
        set sum [expr {($sum * 31 + [$wire getData $index] * 7 + [$wire getOpcode $index]) % 2147483647}]
    }
    list $count [$wire getLength] $sum
}

# Frozen figures of a layout against its start: cells added, removed, resized and moved, and nets
# whose wires are new or changed
proc frozen_figures {start} {
    set now [layout_snapshot]
    set figures [dict create added {} removed {} resized {} moved {} rewired {}]
    dict for {name cell} [dict get $start cells] {
        if {![dict exists $now cells $name]} {
            dict lappend figures removed $name
            continue
        }
        set other [dict get $now cells $name]
        if {[lindex $cell 0] ne [lindex $other 0]} { dict lappend figures resized $name }
        if {[lrange $cell 1 2] ne [lrange $other 1 2]} { dict lappend figures moved $name }
    }
    dict for {name cell} [dict get $now cells] {
        if {![dict exists $start cells $name]} { dict lappend figures added $name }
    }
    dict for {name signature} [dict get $now wires] {
        if {$signature eq ""} continue
        if {![dict exists $start wires $name] || [dict get $start wires $name] ne $signature} {
            dict lappend figures rewired $name
        }
    }
    return $figures
}

# The pins of every net, and the nets whose pins differ from an earlier record
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}

proc changed_nets {before} {
    set changed {}
    dict for {name pins} [net_pins] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} { lappend changed $name }
    }
    return $changed
}

# Outline, pin shapes and obstructions of every block master, to compare the abstracts in a
# database with those the views give
proc block_abstracts {} {
    set abstracts [dict create]
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {![$master isBlock]} continue
            set shapes [list [$master getWidth] [$master getHeight]]
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] { lappend shapes [concat [$mterm getName] [box_shape $box]] }
                }
            }
            foreach box [$master getObstructions] { lappend shapes [concat OBS [box_shape $box]] }
            dict set abstracts [$master getName] [lsort $shapes]
        }
    }
    return $abstracts
}

proc box_shape {box} {
    set layer [expr {[$box getTechLayer] eq "NULL" ? "-" : [[$box getTechLayer] getName]}]
    list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
