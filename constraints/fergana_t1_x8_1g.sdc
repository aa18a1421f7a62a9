# Fergana-T1 eight-tile cluster top, 1.0 GHz grade, modes func and shift (SIGNOFF_MODE); times in ps, loads in fF
# The top's constraints of the 0.9 GHz builds with the core period at 1000 ps. The port budgets stay in
# absolute time: 722 ps on the west edge, 500 ps on the east, 5 ns on the ring.

source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }

# clocks
if {$mode eq "shift"} { set core_period 10000.0 } else { set core_period 1000.0 }
set ring_period 10000.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 33 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# mode
if {$mode eq "func"} {
    # Scan enable is low in mission mode; shift times every path with scan_en free.
    set_case_analysis 0 [get_ports scan_en]
}

# port electrical
set_load 10 [all_outputs]
# A block view is written without drivers, since the driver's delay would be counted into every arc.
if {![info exists ::block_view] || !$::block_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# core and ring crossings
# Configuration and status cross by request/acknowledge handshakes whose data is held stable
# until the synchronized request is seen, so each word must settle within one core period.
# The bound replaces the timing between unrelated edges, which would be meaningless.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $core_period
# Hold between asynchronous clocks has no meaning; the bounds above stay in force.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# reset pins
# Each reset pin is asynchronous and feeds only the first stage of its own synchronizer, so it is
# bounded to its domain's period instead of being given a budget against a clock.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
# Hold from an asynchronous pin has no meaning; the bounds above stay in force.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
# A zero input delay in the pin's own domain gives the bound above a launching clock, so that
# the synchronizer's first stage counts as constrained; the bound still replaces the period.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# coefficient input, west edge
if {$mode eq "func"} { set coef_delay 722 } else { set coef_delay [expr {0.5 * $core_period}] }
set_input_delay {*}$core_outside -max $coef_delay [get_ports {coef_valid coef_desc coef_last coef_band[*] coef_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {coef_valid coef_desc coef_last coef_band[*] coef_data[*]}]
set_output_delay {*}$core_outside -max $coef_delay [get_ports coef_ready]
set_output_delay {*}$core_outside -min 0 [get_ports coef_ready]

# packet output, east edge
if {$mode eq "func"} { set pkt_delay 500 } else { set pkt_delay [expr {0.5 * $core_period}] }
set_input_delay {*}$core_outside -max $pkt_delay [get_ports pkt_ready]
set_input_delay {*}$core_outside -min 0 [get_ports pkt_ready]
set_output_delay {*}$core_outside -max $pkt_delay [get_ports {pkt_valid pkt_first pkt_last pkt_bytes[*] pkt_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {pkt_valid pkt_first pkt_last pkt_bytes[*] pkt_data[*]}]

# register ring, south edge
set_input_delay {*}$ring_outside -max 5000 [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]

# scan, south edge: the last chain is the ring domain's, the others are core chains
set ring_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_delay [expr {0.5 * $core_period}]
set ring_scan_delay [expr {0.5 * $ring_period}]
set_input_delay {*}$core_outside -max $core_scan_delay [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core_outside -min 0 [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$ring_outside -max $ring_scan_delay -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -max $ring_scan_delay [get_ports "scan_in\[$ring_chain\]"]
set_input_delay {*}$ring_outside -min 0 [get_ports "scan_in\[$ring_chain\]"]
set_output_delay {*}$core_outside -max $core_scan_delay [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_output_delay {*}$ring_outside -max $ring_scan_delay [get_ports "scan_out\[$ring_chain\]"]
set_output_delay {*}$ring_outside -min 0 [get_ports "scan_out\[$ring_chain\]"]
