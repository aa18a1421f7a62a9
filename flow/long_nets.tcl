# Long nets on the upper layers

# Signal nets whose pins span at least min_um, by half perimeter, with the clock nets and the
# scan enable tree aside
proc long_nets {min_um} {
    set block [ord::get_db_block]
    set scale [$block getDbUnitsPerMicron]
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[string match *scan_en* $name]} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} { set box [[$iterm getInst] getBBox]; set x [$box xCenter]; set y [$box yCenter] }
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
        }
        if {[llength $xs] < 2} continue
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($scale)}]
        if {$span >= $min_um} { lappend found $name }
    }
    return $found
}

# LONG_NET_LAYERS=LENGTH:LAYERS,... gives the nets of each length and more their layers, the
# longest rule first; the clock nets keep the tree's own layers.
proc assign_long_net_layers {rules} {
    set taken [dict create]
    set rules [lsort -real -decreasing -index 0 [lmap rule [split $rules ,] { split $rule : }]]
    foreach rule $rules {
        lassign $rule length layers
        set nets {}
        foreach name [long_nets $length] {
            if {[dict exists $taken $name]} continue
            dict set taken $name 1
            set net [get_nets -quiet $name]
            if {[llength $net]} { lappend nets $net }
        }
        if {[llength $nets]} { route_nets_on $nets $layers }
        puts "long nets: [llength $nets] nets of $length um and more on $layers"
    }
}
