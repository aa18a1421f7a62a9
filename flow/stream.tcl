# GDS of a final level: the cells' and blocks' layouts under the routed design

source flow/setup.tcl
read_db $::env(FINAL).odb

# The memories have no layout in the kit and stay empty cells.
stream_gds $::env(PLATFORM_DIR)/KLayout/asap7.lyt [concat $::env(CELL_GDS) $::env(BLOCK_GDS)] {fakeram.*} $::env(FINAL).gds
