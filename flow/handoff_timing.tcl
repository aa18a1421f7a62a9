# Worst setup and hold of a level in one mode at each corner, in a timing-only session on the
# netlist and extracted wires. SDC_KIND flow reads the constraints as the final stage does; handoff
# reads a written SDC as it stands.

suppress_message STA 1212

set corners $::env(LAYOUT_CORNER)
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat $::env(CELL_LIBS_$corner) $::env(MACRO_LIBS_$corner)] { read_liberty -corner $corner $lib }
}
foreach netlist $::env(NETLIST) { read_verilog $netlist }
link_design $::env(DESIGN)

# wires before the constraints, whose port delays count from a register's clock arrival
read_spef $::env(SPEF)

set mode $::env(MODE)
if {$::env(SDC_KIND) eq "flow"} {
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
} else {
    read_sdc $::env(SDC)
}

set out $::env(OUT)
file mkdir [file dirname $out]
report_checks -path_delay max -group_path_count 5 -digits 3 > $out.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $out.hold.rpt
set file [open $out.txt w]
foreach corner $corners {
    set line [format "%s %s %s setup %.4f hold %.4f" $::env(DESIGN) $mode $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    puts $file $line
    puts $line
}
close $file
