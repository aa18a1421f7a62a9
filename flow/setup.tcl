# Views and wire values for one level, at one corner or at several (LAYOUT_CORNER holds their
# names; with several, CELL_LIBS_<corner> and MACRO_LIBS_<corner> give each corner's views)

suppress_message STA 1212
source $::env(LAYOUT_HOOKS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
set ::layout_corners $::env(LAYOUT_CORNER)
if {[llength $::layout_corners] > 1} {
    define_corners {*}$::layout_corners
    foreach corner $::layout_corners {
        foreach lib [concat $::env(CELL_LIBS_$corner) $::env(MACRO_LIBS_$corner)] { read_liberty -corner $corner $lib }
    }
} else {
    foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
}

set_dont_use $::env(LAYOUT_DONT_USE)
unset_dont_use $::env(LAYOUT_MAY_USE)

source $::env(PLATFORM_DIR)/setRC.tcl
# The kit's estimate gives clock wires 51 ohm/um; the tree is routed on M5 and above, which has 19.
set_wire_rc -clock -layer M5

# Constraints of one mode: func, or shift with the scan enable free. The SDC reads the mode from
# SIGNOFF_MODE, as the sign-off does; case analysis from an earlier mode is taken off first.
proc load_mode {mode} {
    set ::env(SIGNOFF_MODE) $mode
    catch {unset_case_analysis [get_ports scan_en]}
    read_sdc $::env(SDC)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }
    # A level may keep its ports' timing to a reference's, in the mission mode behind the tree.
    if {$mode eq "func" && [info exists ::clock_tree_built] && $::clock_tree_built && [info exists ::env(PORT_TARGETS)]} {
        read_sdc $::env(PORT_TARGETS)
    }
}

# Hold repair of the shift mode. It cannot see the mission mode's setup, so with HOLD_MISSED_ONLY
# it pads no end that already meets the margin.
proc repair_shift_hold {} {
    if {[info exists ::env(HOLD_MISSED_ONLY)] && $::env(HOLD_MISSED_ONLY)} {
        repair_hold_missed $::env(HOLD_MARGIN)
    } else {
        repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    }
}

# Design repair keeps DESIGN_SLEW_MARGIN percent of each slew limit in hand where a level gives it,
# for the sign-off's extraction, which reads long nets slower than the flow's.
proc design_margins {} {
    if {[info exists ::env(DESIGN_SLEW_MARGIN)]} { return [list -slew_margin $::env(DESIGN_SLEW_MARGIN)] }
    return {}
}
