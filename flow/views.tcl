# Block views of a placed level, one corner a session

source flow/setup.tcl

read_db $::env(PLACED).odb
# Without drivers on the inputs: the model's arcs start at the pins.
set ::block_view 1
read_sdc $::env(SDC)
estimate_parasitics -placement

set design [[ord::get_db_block] getName]
file mkdir $::env(OUT)
write_timing_model -library_name ${design}_$::env(LAYOUT_CORNER) -cell_name $design $::env(OUT)/${design}_$::env(LAYOUT_CORNER).lib
if {$::env(LAYOUT_CORNER) eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT)/$design.lef
}
