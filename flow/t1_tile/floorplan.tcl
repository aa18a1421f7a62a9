# Coder tile floorplan

source flow/setup.tcl
source flow/scan.tcl

read_verilog $::env(NETLIST)
link_design t1_tile
read_sdc $::env(SDC)

set block [ord::get_db_block]
proc um {dbu} { expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]} }
proc snap {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# area after the scan swap
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [$master getName] -> size vt]} {
        set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
        set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# memories by use
proc names {cells} { lsort -dictionary [lmap cell $cells { get_full_name $cell }] }
set banks [names [get_cells -hierarchical -filter "ref_name == fakeram_256x64 && full_name =~ $::env(BANK_PATTERN)"]]
set rings [names [get_cells -hierarchical -filter "ref_name == fakeram_256x64 && full_name =~ $::env(RING_PATTERN)"]]
set records [names [get_cells -hierarchical -filter "ref_name == fakeram7_64x28"]]
if {[llength $banks] != 2 || [llength $rings] != 1 || [llength $records] != 2} {
    error "floorplan: expected 2 banks, 1 output ring and 2 record memories, found [llength $banks], [llength $rings], [llength $records]"
}
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set record_master [[$block findInst [lindex $records 0]] getMaster]
set big_width [um [$bank_master getWidth]]
set big_height [um [$bank_master getHeight]]
set record_width [um [$record_master getWidth]]
set record_height [um [$record_master getHeight]]

# outline
# The memories stand in one band along the north edge. From the west: bank A with its pins east,
# the bank channel, bank B with its pins west, the output ring back to back with bank B and its
# pins east, the ring channel, and the two record memories stacked with their pins west. The
# tile takes the aspect that makes the die about 2:1, and at least the width of the band.
set site_width 0.054
set row_height 0.27
set halo $::env(MACRO_HALO)
set edge_gap $::env(MACRO_EDGE_GAP)
set bank_channel $::env(BANK_CHANNEL)
set ring_channel $::env(RING_CHANNEL)
set back_gap [expr {2 * $halo}]
set band_width [expr {3 * $big_width + $record_width + $bank_channel + $back_gap + $ring_channel}]
set utilization $::env(CORE_UTILIZATION)
set area [expr {($cell_area + $macro_area) / $utilization}]
set width [snap [expr {max($band_width + 2 * $edge_gap, sqrt($area * $::env(TILE_ASPECT)))}] $site_width]
set height [snap [expr {$area / $width}] $row_height]
puts [format "floorplan: cells %.1f um2, memories %.1f um2, tile %.3f x %.3f um at %.0f%%" \
    $cell_area $macro_area $width $height [expr {100 * $utilization}]]

# A build that keeps another build's outline gives it as TILE_OUTLINE=WIDTHxHEIGHT.
if {[info exists ::env(TILE_OUTLINE)]} {
    lassign [split $::env(TILE_OUTLINE) x] width height
    puts [format "floorplan: cells %.1f um2, memories %.1f um2, tile %.3f x %.3f um at %.1f%%, the outline given" \
        $cell_area $macro_area $width $height [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]
}
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# memories
set top [expr {$height - $edge_gap}]
set x [expr {($width - $band_width) / 2}]
place_macro -macro_name [lindex $banks 0] -location [list $x [expr {$top - $big_height}]] -orientation MY
set x [expr {$x + $big_width + $bank_channel}]
place_macro -macro_name [lindex $banks 1] -location [list $x [expr {$top - $big_height}]] -orientation R0
set x [expr {$x + $big_width + $back_gap}]
place_macro -macro_name [lindex $rings 0] -location [list $x [expr {$top - $big_height}]] -orientation MY
set x [expr {$x + $big_width + $ring_channel}]
set record_gap [expr {2 * $row_height}]
place_macro -macro_name [lindex $records 0] -location [list $x [expr {$top - $record_height}]] -orientation R0
place_macro -macro_name [lindex $records 1] -location [list $x [expr {$top - 2 * $record_height - $record_gap}]] -orientation R0
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM } }

# pins
suppress_message PPL 70
# Chain ports are paired across the tile: an input on one edge and its output on the other share
# a track, so that each hop to the next tile is a straight wire across the channel. The band sits
# in the middle of the logic below the memories.
set pin_pitch $::env(PIN_PITCH)
set pairs {}
foreach {west east} {ld_in ld_out rs_in rs_out rq_out rq_in} {
    foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
        if {[string match ${west}_* $bterm]} { lappend pairs $bterm [string map [list $west $east] $bterm] }
    }
}
set logic_top [expr {$top - $big_height - $halo}]
set band [expr {[llength $pairs] / 2 * $pin_pitch}]
set y [expr {($logic_top - $band) / 2}]
foreach {west east} $pairs {
    place_pin -pin_name $west -layer M4 -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name $east -layer M4 -location [list $width $y] -force_to_die_boundary
    set y [expr {$y + $pin_pitch}]
}

# The channel edge holds the clock in the middle, with reset, strap, status and scan either side.
set south {}
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
    if {$bterm ni $pairs && $bterm ne "core_clk" && [[$block findBTerm $bterm] getSigType] eq "SIGNAL"} {
        lappend south $bterm
    }
}
set middle [expr {[llength $south] / 2}]
set south [linsert $south $middle core_clk]

# The pins keep clear of the M5 straps of the grid (a VDD and a VSS strap in every strap pitch),
# because the top reaches them from outside on M5 and a pin beside a strap is hemmed in.
proc clear_of_straps {x} {
    set pitch $::env(M5_STRAP_PITCH)
    set pair_start [expr {$::env(M5_STRAP_OFFSET) - $::env(M5_STRAP_WIDTH) / 2.0 - $::env(STRAP_PIN_CLEARANCE)}]
    set pair_end [expr {$::env(M5_STRAP_OFFSET) + 1.5 * $::env(M5_STRAP_WIDTH) + $::env(M5_STRAP_SPACING) + $::env(STRAP_PIN_CLEARANCE)}]
    set phase [expr {fmod($x - $pair_start, $pitch)}]
    expr {$phase >= $pair_end - $pair_start}
}
set track_pitch 0.048
set track_offset 0.012
set south_pitch $::env(SOUTH_PIN_PITCH)
set positions {}
set x [expr {$width / 2 - ([llength $south] - 1) / 2.0 * $south_pitch - 2 * $south_pitch}]
set x [expr {$track_offset + ceil(($x - $track_offset) / $track_pitch) * $track_pitch}]
while {[llength $positions] < [llength $south]} {
    if {[clear_of_straps $x]} {
        lappend positions $x
        set x [expr {$x + $south_pitch}]
    } else {
        set x [expr {$x + $track_pitch}]
    }
}
foreach name $south x $positions {
    place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
}

# The top reaches the channel-edge pins from below and lands its vias to M6 on them, so the tile
# keeps M6 clear of signal wires in a band along that edge; the abstract opens the band.
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] 0 0 \
    [ord::microns_to_dbu $width] [ord::microns_to_dbu $::env(SOUTH_M6_BAND)]

# rows and taps
# Rows are cut at the memories' halos, which keeps cells out of them.
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

source flow/t1_tile/grid.tcl

# scan flops
puts "scan: [swap_scan_flops [[$block findBTerm scan_en] getNet]] flops swapped"

file mkdir [file dirname $::env(OUT)]
write_db $::env(OUT).odb
write_def $::env(OUT).def
