# Path classes of each level, by the name of the design in $design

proc ports {patterns} { get_ports $patterns }
proc cells {patterns} { get_cells $patterns }
proc pins {patterns} { get_pins $patterns }

# class name, mode, and the report_checks arguments that pick its paths
if {$design eq "t1_tile"} {
    set classes {
        {MQ coder byte stage} func {-to [cells u_coder.u_mq.u_bytes.*]}
        {bank-select read from the banks} func {-from [cells u_coef_buffer.g_bank*.u_bank.u_macro]}
        {output ring read} func {-from [cells u_ring.u_ring.u_macro]}
        {record read} func {-from [get_cells -filter "ref_name == fakeram7_64x28"]}
        {memory inputs} func {-to [get_cells -filter "ref_name =~ fakeram*"]}
        {read register into the modeler} func {-from [cells u_coef_buffer.*] -to [cells u_coder.u_modeler.*]}
        {modeler} func {-to [cells u_coder.u_modeler.*]}
        {MQ coder entry stage} func {-to [cells {u_coder.u_mq.h_* u_coder.u_mq.significant_count* u_coder.u_mq.refined_count*}]}
        {decision FIFO} func {-to [cells u_coder.u_fifo.*]}
        {estimator} func {-to [cells u_estimator.*]}
        {packer} func {-to [cells u_coder.u_packer.*]}
        {inputs} func {-from [all_inputs -no_clocks]}
        {outputs} func {-to [all_outputs]}
        {scan inputs} shift {-from [ports {scan_in[*]}]}
        {scan outputs} shift {-to [ports {scan_out[*]}]}
        {scan enable} shift {-from [ports scan_en]}
        {all} func {}
    }
} else {
    set tiles [get_cells -filter "ref_name == t1_tile"]
    set tile_inputs [expr {[llength $tiles] ? [get_pins -of_objects $tiles -filter "direction == input"] : {}}]
    set tile_outputs [expr {[llength $tiles] ? [get_pins -of_objects $tiles -filter "direction == output"] : {}}]
    set classes {
        {coef_* inputs} func {-from [ports {coef_valid coef_desc coef_last coef_band[*] coef_data[*]}]}
        {coef_ready} func {-to [ports coef_ready]}
        {pkt_ready} func {-from [ports pkt_ready]}
        {pkt_* outputs} func {-to [ports {pkt_valid pkt_first pkt_last pkt_bytes[*] pkt_data[*]}]}
        {ring inputs} func {-from [ports {ring_in_valid ring_in_data[*] ring_out_ready}]}
        {ring outputs} func {-to [ports {ring_in_ready ring_out_valid ring_out_data[*]}]}
        {scan inputs} shift {-from [ports {scan_en scan_in[*]}]}
        {scan outputs} shift {-to [ports {scan_out[*]}]}
        {distributor fan-out} func {-from [cells u_distributor/*] -to [pins {*/ld_in_*}]}
        {status chain} func {-from [pins {*/st_*}]}
        {readback chain} func {-from [cells u_chain_master/*] -to [pins {*/rq_in_*}]}
        {readback return} func {-from [pins {*/rs_out_*}]}
        {allocator} func {-to [cells u_allocator/*]}
        {header builder} func {-to [cells u_header_builder/*]}
        {distributor} func {-to [cells u_distributor/*]}
        {into the tiles} func {-to $tile_inputs}
        {out of the tiles} func {-from $tile_outputs}
        {all} func {}
    }
}
