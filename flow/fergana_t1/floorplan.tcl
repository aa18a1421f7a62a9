# Cluster top floorplan

source flow/setup.tcl
source flow/scan.tcl

read_verilog $::env(NETLIST)
link_design fergana_t1
read_sdc $::env(SDC)

set block [ord::get_db_block]
proc um {dbu} { expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]} }
proc snap {value step} { expr {ceil($value / $step - 1e-9) * $step} }
set site_width 0.054
set row_height 0.27

# tiles
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == t1_tile"] { get_full_name $cell }]]
set count [llength $tiles]
if {$count != $::env(N_TILES)} { error "floorplan: $count tiles in the netlist, $::env(N_TILES) expected" }
set tile_master [[$block findInst [lindex $tiles 0]] getMaster]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set lower_count [expr {$count / 2}]
set upper_count [expr {$count - $lower_count}]

# outline
set channel $::env(TILE_CHANNEL)
set row_width [expr {$upper_count * $tile_width + ($upper_count - 1) * $channel}]
set south $::env(SOUTH_MARGIN)
set central $::env(CENTRAL_CHANNEL)
set height [snap [expr {$south + 2 * $tile_height + $central + $::env(NORTH_MARGIN)}] $row_height]
set strips [expr {max(2 * $::env(STRIP_MIN), $::env(DIE_ASPECT) * $height - $row_width)}]
set strip [snap [expr {max($::env(STRIP_MIN), $::env(WEST_STRIP_SHARE) * $strips)}] $site_width]
set east_strip [snap [expr {max($::env(STRIP_MIN), $strips - $strip)}] $site_width]
set width [expr {$strip + $row_width + $east_strip}]
puts [format "floorplan: %d tiles of %.2f x %.2f um, strips %.2f and %.2f um, die %.2f x %.2f um" \
    $count $tile_width $tile_height $strip $east_strip $width $height]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# tile rows
# Row 0 (tiles 0 to N/2-1) is mirrored about the x axis, so that its channel edge faces up; row 1
# takes the rest, the odd tile included. Both rows start at the west strip.
set lower_y $south
set upper_y [expr {$south + $tile_height + $central}]
foreach tile $tiles {
    set index [scan [lindex [split $tile {[]}] end-1] %d]
    set row [expr {$index >= $lower_count}]
    set column [expr {$row ? $index - $lower_count : $index}]
    set x [expr {$strip + $column * ($tile_width + $channel)}]
    place_macro -macro_name $tile -location [list $x [expr {$row ? $upper_y : $lower_y}]] -orientation [expr {$row ? "R0" : "MX"}]
}
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM } }

# The channels between tiles carry only the chain hops: their row pieces go after the taps.
set channels {}
foreach y [list $lower_y $upper_y] tiles_in_row [list $lower_count $upper_count] {
    for {set column 1} {$column < $tiles_in_row} {incr column} {
        set x [expr {$strip + $column * ($tile_width + $channel) - $channel}]
        lappend channels [lmap value [list $x $y [expr {$x + $channel}] [expr {$y + $tile_height}]] { ord::microns_to_dbu $value }]
    }
}

# unit strips
proc fence {name box pattern} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {[regexp "^($pattern)\[./\]" [$inst getName]] && ![[$inst getMaster] isBlock]} {
            $group addInst $inst
            incr members
        }
    }
    puts "floorplan: $members cells fenced in $name"
}
fence west [list 0 0 $strip $height] $::env(WEST_UNITS)
fence east [list [expr {$width - $east_strip}] 0 $width $height] $::env(EAST_UNITS)
set south_width $::env(SOUTH_FENCE_WIDTH)
fence south [list [expr {($width - $south_width) / 2}] 0 [expr {($width + $south_width) / 2}] $south] $::env(SOUTH_UNITS)

# A unit listed in CONSUMER_UNITS (as UNIT:FENCE,...) is split by where its cells' outputs go. A
# cell whose fan-out, followed through the unit's own gates up to its registers, reaches cells
# of one of the named fences only joins that fence, and a gate that feeds only registers moved
# to one fence follows them. The rest of the unit keeps its own fence. This puts configuration
# registers beside the strip that reads them instead of in the south margin.
proc is_register {inst} { regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName] }
proc unit_of {inst} { lindex [split [$inst getName] /.] 0 }
proc output_loads {inst} {
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [$load getInst] ne $inst} { lappend loads [$load getInst] }
        }
    }
    return $loads
}
proc reached_fences {inst unit} {
    global reached
    set key [$inst getName]
    if {[info exists reached($key)]} { return $reached($key) }
    set reached($key) {}
    set fences {}
    foreach load [output_loads $inst] {
        if {[unit_of $load] eq $unit} {
            if {![is_register $load]} { lappend fences {*}[reached_fences $load $unit] }
            continue
        }
        set group [$load getGroup]
        lappend fences [expr {$group eq "NULL" ? "none" : [$group getName]}]
    }
    set reached($key) [lsort -unique $fences]
}
proc fence_by_consumer {unit targets} {
    set block [ord::get_db_block]
    set cells [lmap inst [$block getInsts] { expr {[unit_of $inst] eq $unit && ![[$inst getMaster] isBlock] ? $inst : [continue]} }]
    set home NULL
    foreach inst $cells { if {[$inst getGroup] ne "NULL"} { set home [$inst getGroup]; break } }
    set moved [dict create]
    foreach inst $cells {
        set fences [reached_fences $inst $unit]
        if {[llength $fences] == 1 && $fences in $targets} {
            dict set moved [$inst getName] [$block findGroup $fences]
        }
    }
    foreach inst $cells {
        if {[dict exists $moved [$inst getName]]} continue
        set targets {}
        foreach load [output_loads $inst] {
            if {[dict exists $moved [$load getName]]} { lappend targets [[dict get $moved [$load getName]] getName] } else { lappend targets home }
        }
        set targets [lsort -unique $targets]
        if {[llength $targets] == 1 && $targets ne "home"} { dict set moved [$inst getName] [$block findGroup $targets] }
    }
    # The scan swap leaves the new flops in no group, so every cell of the unit is set here.
    set counts [dict create]
    foreach inst $cells {
        set group [expr {[dict exists $moved [$inst getName]] ? [dict get $moved [$inst getName]] : $home}]
        if {[$inst getGroup] eq $group} continue
        if {[$inst getGroup] ne "NULL"} { [$inst getGroup] removeInst $inst }
        $group addInst $inst
        if {$group ne $home} { dict incr counts [$group getName] }
    }
    dict for {group count} $counts { puts "floorplan: $count cells of $unit moved to the $group fence, by their consumers" }
}

# pins
suppress_message PPL 70
# Coefficients enter on the west edge and packets leave on the east edge, both centred on the
# central channel where the chains start and end. On the south edge, each column of tiles has
# its scan ports below it, and the ring, clocks, resets, scan enable and the top's own chains
# sit in the middle; groups that would overlap are pushed east.
proc place_edge {names layer edge start pitch} {
    global width
    set at $start
    foreach name $names {
        switch $edge {
            west { set location [list 0 $at] }
            east { set location [list $width $at] }
            south { set location [list $at 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set at [expr {$at + $pitch}]
    }
    return $at
}
set ports [lsort -dictionary [lmap bterm [$block getBTerms] { if {[$bterm getSigType] ne "SIGNAL"} continue; $bterm getName }]]
set pitch $::env(PIN_PITCH)
set middle [expr {$upper_y - $central / 2}]
foreach {pattern edge} {coef_* west pkt_* east} {
    set names [lsearch -all -inline $ports $pattern]
    place_edge $names M4 $edge [expr {$middle - ([llength $names] - 1) / 2.0 * $pitch}] $pitch
}

set groups {}
for {set column 0} {$column < $upper_count} {incr column} {
    set names {}
    foreach index [list $column [expr {$column + $lower_count}]] {
        if {$index >= $count || ($index == $column && $column >= $lower_count)} continue
        foreach kind {scan_in scan_out} {
            lappend names "${kind}\[[expr {2 * $index}]\]" "${kind}\[[expr {2 * $index + 1}]\]"
        }
    }
    lappend groups [expr {$strip + ($column + 0.5) * $tile_width + $column * $channel}] [lsort -unique $names]
}
set top_chains [list "scan_in\[[expr {2 * $count}]\]" "scan_out\[[expr {2 * $count}]\]" \
    "scan_in\[[expr {2 * $count + 1}]\]" "scan_out\[[expr {2 * $count + 1}]\]"]
lappend groups [expr {$width / 2}] [concat [lsearch -all -inline $ports ring_*] {core_rst_n core_clk ring_clk scan_en} $top_chains]
set at 0
foreach {center names} [lsort -stride 2 -index 0 -real $groups] {
    set names [lsort -unique -dictionary $names]
    set at [place_edge $names M5 south [expr {max($at + $pitch, $center - ([llength $names] - 1) / 2.0 * $pitch)}] $pitch]
}

# rows and taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
proc inside {box x y} { expr {[lindex $box 0] <= $x && $x <= [lindex $box 2] && [lindex $box 1] <= $y && $y <= [lindex $box 3]} }
set removed 0
foreach box $channels {
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[inside $box [expr {([$area xMin] + [$area xMax]) / 2}] [expr {([$area yMin] + [$area yMax]) / 2}]]} {
            odb::dbRow_destroy $row
            incr removed
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
        set area [$inst getBBox]
        if {[inside $box [expr {([$area xMin] + [$area xMax]) / 2}] [expr {([$area yMin] + [$area yMax]) / 2}]]} { odb::dbInst_destroy $inst }
    }
}
puts "floorplan: $removed row pieces taken out of the channels between tiles"

source flow/fergana_t1/grid.tcl

# scan flops
puts "scan: [swap_scan_flops [[$block findBTerm scan_en] getNet]] flops swapped"

# after the swap, which gives the new flops no group
if {[info exists ::env(CONSUMER_UNITS)]} {
    foreach entry [split $::env(CONSUMER_UNITS) |] {
        lassign [split $entry :] unit targets
        fence_by_consumer $unit [split $targets ,]
    }
}

file mkdir [file dirname $::env(OUT)]
write_db $::env(OUT).odb
write_def $::env(OUT).def
