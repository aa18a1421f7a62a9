# Tile scan chains: chain 0 on the west half of the flops, chain 1 on the east half

set flops [lsort -integer -index 1 [lmap flop [scan_flops] { list $flop [lindex [inst_center $flop] 0] }]]
set half [expr {[llength $flops] / 2}]
set west [lmap item [lrange $flops 0 [expr {$half - 1}]] { lindex $item 0 }]
set east [lmap item [lrange $flops $half end] { lindex $item 0 }]
stitch_chain {scan_in[0]} {scan_out[0]} [chain_order $west $::env(SCAN_BAND) [port_x {scan_in[0]}]]
stitch_chain {scan_in[1]} {scan_out[1]} [chain_order $east $::env(SCAN_BAND) [port_x {scan_in[1]}]]
