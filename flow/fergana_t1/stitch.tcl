# Top scan chains, one per clock domain, after the tiles' chains on the lower scan ports

set tiles [llength [get_cells -filter "ref_name == t1_tile"]]
set first_stage $::env(SYNC_FIRST_STAGE)
foreach clock {core_clk ring_clk} chain [list [expr {2 * $tiles}] [expr {2 * $tiles + 1}]] {
    set domain [dict create]
    foreach cell [all_registers -clock $clock -cells] { dict set domain [[sta::sta_to_db_inst $cell] getName] 1 }
    set flops [lmap flop [scan_flops] { if {![dict exists $domain [$flop getName]]} continue; set flop }]
    if {[info exists ::env(SCAN_GROUP_GAP)]} {
        set order [chain_order_by_groups $flops $::env(SCAN_BAND) $::env(SCAN_GROUP_GAP) [port_x "scan_in\[$chain\]"]]
    } else {
        set order [chain_order $flops $::env(SCAN_BAND) [port_x "scan_in\[$chain\]"]]
    }
    set order [keep_first_stages_inside $order $first_stage]
    stitch_chain "scan_in\[$chain\]" "scan_out\[$chain\]" $order
}
