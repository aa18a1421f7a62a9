# Views and wire values for one level at one corner

suppress_message STA 1212

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }

set_dont_use $::env(LAYOUT_DONT_USE)
unset_dont_use $::env(LAYOUT_MAY_USE)

source $::env(PLATFORM_DIR)/setRC.tcl
