# Hand-off views of a final level that only its session can write: the constraints of each mode
# as the final stage applies them, and the netlist without physical-only cells

source flow/setup.tcl

read_db $::env(FINAL).odb
set ::clock_tree_built 1
set design [[ord::get_db_block] getName]
file mkdir $::env(OUT)

# The extracted wires go in before the constraints, since the port delays count from the clock
# arrival at a register that the constraints choose when they are read.
read_spef $::env(FINAL).spef

# constraints of each mode, with the clocks propagated and the reference pins fixed
foreach mode {func shift} {
    load_mode $mode
    set sdc $::env(OUT)/$design.$mode.sdc
    write_sdc -digits 4 $sdc

    # The driving cell goes without the library that write_sdc names, the slow corner's, so that
    # the file reads at any corner.
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set channel [open $sdc w]
    puts -nonewline $channel [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
    close $channel

    foreach corner $::layout_corners {
        puts [format "hand-off %s %s %s: setup %.4f ps, hold %.4f ps" $design $mode $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
}

# Fillers, decaps, taps and end caps carry no logic; the netlist for timing and simulation leaves
# them out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}
set left_out [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $physical} { dict incr left_out $name }
}
write_verilog -remove_cells $physical $::env(OUT)/$design.v
puts "hand-off $design: [llength [[ord::get_db_block] getInsts]] instances, physical-only left out: $left_out"
