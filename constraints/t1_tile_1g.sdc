# Fergana-T1 coder tile, 1.0 GHz grade, modes func and shift (SIGNOFF_MODE); times in ps, loads in fF
# The tile's constraints of the 0.9 GHz builds with the core period at 1000 ps; nothing else differs.

source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }

# core clock
if {$mode eq "shift"} { set period 10000.0 } else { set period 1000.0 }
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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
# The memories have a typical view only, so they get twice the derate.
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Every port is registered inside the tile and each chain is one hop across a channel to the
# next tile or to a top strip. The hop leaves 40% of the period to each tile and 20% to the
# channel wire and the skew between tiles, so ports arrive or are due at 60% of the period.
set outside [at_mean_arrival core_clk]
set inside_share 0.40
set port_delay [expr {(1.0 - $inside_share) * $period}]

# load chain, west to east
set_input_delay {*}$outside -max $port_delay [get_ports {ld_in_*}]
set_input_delay {*}$outside -min 0 [get_ports {ld_in_*}]
set_output_delay {*}$outside -max $port_delay [get_ports {ld_out_*}]
set_output_delay {*}$outside -min 0 [get_ports {ld_out_*}]

# request chain, east to west
set_input_delay {*}$outside -max $port_delay [get_ports {rq_in_*}]
set_input_delay {*}$outside -min 0 [get_ports {rq_in_*}]
set_output_delay {*}$outside -max $port_delay [get_ports {rq_out_*}]
set_output_delay {*}$outside -min 0 [get_ports {rq_out_*}]

# response chain, west to east
set_input_delay {*}$outside -max $port_delay [get_ports {rs_in_*}]
set_input_delay {*}$outside -min 0 [get_ports {rs_in_*}]
set_output_delay {*}$outside -max $port_delay [get_ports {rs_out_*}]
set_output_delay {*}$outside -min 0 [get_ports {rs_out_*}]

# channel edge: reset, strap, status
set_input_delay {*}$outside -max $port_delay [get_ports {rst_n tile_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n tile_id[*]}]
set_output_delay {*}$outside -max $port_delay [get_ports {st_*}]
set_output_delay {*}$outside -min 0 [get_ports {st_*}]

# scan
set_input_delay {*}$outside -max $port_delay [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $port_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
