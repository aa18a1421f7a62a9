# Labelled floorplan picture of a final level, drawn twice: once with the standard cells and
# once without them, so that flow/floorplan_picture.py can show the cells faintly.

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set design [$block getName]

proc microns {value} {
    expr {$value / $::dbu}
}

proc median {values} {
    lindex [lsort -real $values] [expr {[llength $values] / 2}]
}

# label places in microns: {x y text anchor size}
set labels {}
set highlights {}

set die [$block getDieArea]
set title_y [expr {[microns [$die yMax]] + 1.5}]
lappend labels [list [microns [$die xMin]] $title_y \
    [format "%s, final layout, %.2f x %.2f um" $design [microns [$die dx]] [microns [$die dy]]] "bottom left" 22]

# memories of the tile by role, with their highlight group
set tile_memories {
    {u_coef_buffer.g_bank\[0\].u_bank.u_macro} {bank A}      0
    {u_coef_buffer.g_bank\[1\].u_bank.u_macro} {bank B}      0
    {u_ring.u_ring.u_macro}                    {output ring} 2
    {u_pool.g_macro\[0\].u_records.u_macro}    {records 0}   3
    {u_pool.g_macro\[1\].u_records.u_macro}    {records 1}   3
}

# units of the top by the prefix of their cells, with their highlight group and where the label
# goes: at the cells, beside the west or east strip, or below the die
set top_units {
    u_distributor    {distributor      0 west}
    u_allocator      {allocator        1 east}
    u_header_builder {{header builder} 2 east}
    u_chain_master   {{chain master}   3 east}
    u_ring_node      {{ring node}      4 cells}
    u_config         {configuration    5 south}
    u_status         {status           6 cells}
}

if {$design eq "t1_tile"} {
    foreach {name text group} $tile_memories {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "no memory $name in $design"
        }
        set box [$inst getBBox]
        set size [expr {[microns [$box getDX]] > 20 ? 34 : 24}]
        lappend labels [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $text center $size]
        lappend highlights [list gui::highlight_inst $name $group]
    }
} else {
    set tile_boxes {}
    foreach inst [$block getInsts] {
        if {[regexp {^g_tile\\\[([0-9]+)\\\]\.u_tile$} [$inst getName] -> index]} {
            set box [$inst getBBox]
            lappend tile_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
            lassign [lindex $tile_boxes end] x0 y0 x1 y1
            lappend labels [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] "tile $index" center 44]
        }
    }
    if {[llength $tile_boxes] == 0} {
        error "no tiles in $design"
    }

    # The strips lie outside the tile array, and the central channel between its two rows.
    set west [tcl::mathfunc::min {*}[lmap box $tile_boxes {lindex $box 0}]]
    set east [tcl::mathfunc::max {*}[lmap box $tile_boxes {lindex $box 2}]]
    set bottoms [lsort -real -unique [lmap box $tile_boxes {lindex $box 1}]]
    set tops [lsort -real -unique [lmap box $tile_boxes {lindex $box 3}]]
    if {[llength $bottoms] == 2} {
        set channel_y [expr {([lindex $tops 0] + [lindex $bottoms 1]) / 2}]
        lappend labels [list [expr {($west + $east) / 2}] $channel_y "central channel" center 20]
    }

    # A unit's label goes to the median of its cells, which stays inside its fence when a few
    # repair buffers lie far away.
    set unit_xs {}
    set unit_ys {}
    foreach inst [$block getInsts] {
        set unit [lindex [split [$inst getName] /] 0]
        if {[dict exists $top_units $unit]} {
            lassign [$inst getLocation] x y
            dict lappend unit_xs $unit [microns $x]
            dict lappend unit_ys $unit [microns $y]
        }
    }
    dict for {unit style} $top_units {
        lassign $style text group side
        if {![dict exists $unit_xs $unit]} {
            error "no cells of $unit in $design"
        }
        set x [median [dict get $unit_xs $unit]]
        set y [median [dict get $unit_ys $unit]]
        switch $side {
            west  { lappend labels [list [expr {$west + 1.5}] $y $text "left center" 22] }
            east  { lappend labels [list [expr {$east - 1.5}] $y $text "right center" 22] }
            cells { lappend labels [list $x $y $text center 20] }
            south { lappend labels [list $x [expr {[microns [$die yMin]] - 1.0}] $text "top center" 20] }
        }
        lappend highlights [list select -name "$unit/*" -type Inst -highlight $group]
    }
}

gui::show {
    if {[catch {
        gui::fit
        gui::set_display_controls "*" visible false
        gui::set_display_controls "Layers/*" visible true
        gui::set_display_controls "Instances/*" visible true
        gui::set_display_controls "Instances/Physical/*" visible false
        gui::set_display_controls "Misc/Instances/*" visible false
        gui::set_display_controls "Misc/Labels" visible true

        foreach highlight $highlights {
            {*}$highlight
        }
        gui::clear_selections
        foreach label $labels {
            lassign $label x y text anchor size
            gui::add_label $x $y $text $anchor white $size
        }

        save_image -width $::env(WIDTH) $::env(OUT)_cells.png
        gui::set_display_controls "Instances/StdCells/*" visible false
        save_image -width $::env(WIDTH) $::env(OUT)_front.png
    } message]} {
        puts "picture failed: $message"
        set ::picture_failed 1
    }
} false

if {[info exists picture_failed]} {
    exit 1
}
