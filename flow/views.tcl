# Block views of a final level, one corner a session

source flow/setup.tcl

read_db $::env(FINAL).odb
# Without drivers on the inputs: the model's arcs start at the pins.
set ::block_view 1
set ::clock_tree_built 1
load_mode func
read_spef $::env(FINAL).spef

set design [[ord::get_db_block] getName]
file mkdir $::env(OUT)
write_timing_model -library_name ${design}_$::env(LAYOUT_CORNER) -cell_name $design $::env(OUT)/${design}_$::env(LAYOUT_CORNER).lib
if {$::env(LAYOUT_CORNER) eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT)/$design.abstract.lef
}
