// Coder tile. The load unit fills the two coefficient banks from the load chain, the coder codes one block at a
// time into the output ring and reports its passes to the estimator, whose records sit in the record pool, and
// the readback answers the allocator and the header builder over the request and response chains. The block
// table keeps the blocks in load order and returns credits. The load, coder and estimator groups run on gated
// clocks whose enables include the reset, so they are clocked through the whole synchronous reset.
module t1_tile (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic [2:0]  tile_id,

  // load chain
  input  logic        ld_in_valid,
  input  logic        ld_in_desc,
  input  logic [2:0]  ld_in_tile,
  input  logic [63:0] ld_in_data,
  output logic        ld_out_valid,
  output logic        ld_out_desc,
  output logic [2:0]  ld_out_tile,
  output logic [63:0] ld_out_data,

  // request chain
  input  logic        rq_in_valid,
  input  logic [35:0] rq_in_data,
  output logic        rq_out_valid,
  output logic [35:0] rq_out_data,

  // response chain
  input  logic        rs_in_valid,
  input  logic        rs_in_last,
  input  logic [63:0] rs_in_data,
  output logic        rs_out_valid,
  output logic        rs_out_last,
  output logic [63:0] rs_out_data,

  // status
  output logic        st_credit,
  output logic        st_done,
  output logic        st_cut,
  output logic        st_decision,
  output logic        st_busy,

  // scan
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]  scan_out
);

  // reset and strap registers
  logic       reset_n;
  logic [2:0] tile_number;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
    tile_number <= tile_id;
  end

  // clock gates
  logic load_enable;
  logic code_enable;
  logic est_enable;
  logic load_clk;
  logic code_clk;
  logic est_clk;
  logic load_active;
  logic est_active;
  logic coding;
  logic [1:0] code_linger;

  t1_clock_gate u_load_gate (
    .clk       (core_clk),
    .enable    (load_enable),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  t1_clock_gate u_code_gate (
    .clk       (core_clk),
    .enable    (code_enable),
    .scan_en   (scan_en),
    .gated_clk (code_clk)
  );

  t1_clock_gate u_est_gate (
    .clk       (core_clk),
    .enable    (est_enable),
    .scan_en   (scan_en),
    .gated_clk (est_clk)
  );

  // coder pulses clear on the edge after done, so the gate stays open a little longer
  logic coder_start;
  logic coder_busy;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      code_linger <= '0;
    end else if (coder_start || coding || coder_busy) begin
      code_linger <= 2'd3;
    end else if (code_linger != '0) begin
      code_linger <= code_linger - 2'd1;
    end
  end

  assign load_enable = !reset_n || load_active;
  assign code_enable = !reset_n || coder_start || coding || coder_busy || code_linger != '0;
  assign est_enable = !reset_n || est_active;

  // load
  logic        desc_valid;
  logic [30:0] desc_data;
  logic        desc_bank;
  logic        loaded_valid;
  logic [4:0]  loaded_planes;
  logic        bank_write;
  logic        bank_write_bank;
  logic [7:0]  bank_write_addr;
  logic [63:0] bank_write_data;

  t1_load u_load (
    .clk           (core_clk),
    .load_clk      (load_clk),
    .rst_n         (reset_n),
    .tile_id       (tile_number),
    .ld_in_valid   (ld_in_valid),
    .ld_in_desc    (ld_in_desc),
    .ld_in_tile    (ld_in_tile),
    .ld_in_data    (ld_in_data),
    .ld_out_valid  (ld_out_valid),
    .ld_out_desc   (ld_out_desc),
    .ld_out_tile   (ld_out_tile),
    .ld_out_data   (ld_out_data),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_bank     (desc_bank),
    .loaded_valid  (loaded_valid),
    .loaded_planes (loaded_planes),
    .write_en      (bank_write),
    .write_bank    (bank_write_bank),
    .write_addr    (bank_write_addr),
    .write_data    (bank_write_data),
    .active        (load_active)
  );

  // coefficient buffer
  logic        code_bank;
  logic        rd_en;
  logic [7:0]  rd_addr;
  logic [63:0] rd_data;

  t1_coef_buffer u_coef_buffer (
    .clk        (core_clk),
    .code_clk   (code_clk),
    .rst_n      (reset_n),
    .write_en   (bank_write),
    .write_bank (bank_write_bank),
    .write_addr (bank_write_addr),
    .write_data (bank_write_data),
    .read_bank  (code_bank),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data)
  );

  // coder
  logic [5:0]  start_width;
  logic [5:0]  start_height;
  logic [1:0]  start_band;
  logic [4:0]  start_planes;
  logic        start_parity;
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_ready;
  logic        word_cut;
  logic        pass_valid;
  logic [5:0]  pass_index;
  logic [3:0]  pass_plane;
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0]  pass_kind;
  // verilator lint_on UNUSEDSIGNAL
  logic [10:0] pass_nsig;
  logic [10:0] pass_nref;
  logic [10:0] pass_length;
  logic        coder_done;
  logic        coder_done_cut;
  logic [5:0]  coder_done_kept;
  logic        coder_decision;
  logic        coder_entry;

  t1_coder u_coder (
    .core_clk     (code_clk),
    .rst_n        (reset_n),
    .start        (coder_start),
    .start_width  (start_width),
    .start_height (start_height),
    .start_band   (start_band),
    .start_planes (start_planes),
    .start_parity (start_parity),
    .busy         (coder_busy),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_ready   (word_ready),
    .word_cut     (word_cut),
    .pass_valid   (pass_valid),
    .pass_index   (pass_index),
    .pass_plane   (pass_plane),
    .pass_kind    (pass_kind),
    .pass_nsig    (pass_nsig),
    .pass_nref    (pass_nref),
    .pass_length  (pass_length),
    .done         (coder_done),
    .done_cut     (coder_done_cut),
    .done_kept    (coder_done_kept),
    .st_decision  (coder_decision),
    .st_busy      (coder_entry)
  );

  // output ring
  logic        older_words;
  logic        ring_free;
  logic [8:0]  ring_free_count;
  logic [7:0]  ring_write_pointer;
  logic        word_accept;
  logic        ring_read_req;
  logic [7:0]  ring_read_addr;
  logic        ring_read_grant;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] ring_read_data;
  // verilator lint_on UNUSEDSIGNAL

  t1_output_ring u_ring (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_ready    (word_ready),
    .word_cut      (word_cut),
    .older_words   (older_words),
    .free_valid    (ring_free),
    .free_count    (ring_free_count),
    .write_pointer (ring_write_pointer),
    .word_accept   (word_accept),
    .read_req      (ring_read_req),
    .read_addr     (ring_read_addr),
    .read_grant    (ring_read_grant),
    .read_data     (ring_read_data)
  );

  // block table
  logic        block_end;
  logic [6:0]  code_base;
  logic [7:0]  code_weight;
  logic        close_valid;
  logic        estimate_done;
  logic        est_started;
  logic        est_closed;
  logic [6:0]  est_base;
  logic [5:0]  est_kept;
  logic [5:0]  entry_valid;
  logic [5:0]  entry_ready;
  logic [5:0]  entry_cut;
  logic [5:0]  entry_parity;
  logic [2:0]  entry_slot [6];
  logic [2:0]  entry_number [6];
  logic [4:0]  entry_planes [6];
  logic [5:0]  entry_kept [6];
  logic [5:0]  entry_point [6];
  logic [6:0]  entry_base [6];
  logic [7:0]  entry_ring_start [6];
  logic [8:0]  entry_ring_count [6];
  logic        point_valid;
  logic [2:0]  point_entry;
  logic [5:0]  point_value;
  logic        info_valid;
  logic [2:0]  info_entry;
  logic        release_valid;
  logic [2:0]  release_entry;
  logic        credit;
  logic        block_done;
  logic        block_cut;

  t1_block_table u_table (
    .clk              (core_clk),
    .rst_n            (reset_n),
    .desc_valid       (desc_valid),
    .desc_data        (desc_data),
    .desc_bank        (desc_bank),
    .loaded_valid     (loaded_valid),
    .loaded_planes    (loaded_planes),
    .start            (coder_start),
    .start_width      (start_width),
    .start_height     (start_height),
    .start_band       (start_band),
    .start_planes     (start_planes),
    .start_parity     (start_parity),
    .code_bank        (code_bank),
    .coding           (coding),
    .done             (coder_done),
    .done_cut         (coder_done_cut),
    .done_kept        (coder_done_kept),
    .write_pointer    (ring_write_pointer),
    .word_accept      (word_accept),
    .older_words      (older_words),
    .free_valid       (ring_free),
    .free_count       (ring_free_count),
    .block_end        (block_end),
    .code_base        (code_base),
    .code_weight      (code_weight),
    .close_valid      (close_valid),
    .estimate_done    (estimate_done),
    .est_started      (est_started),
    .est_closed       (est_closed),
    .est_base         (est_base),
    .est_kept         (est_kept),
    .entry_valid      (entry_valid),
    .entry_ready      (entry_ready),
    .entry_cut        (entry_cut),
    .entry_parity     (entry_parity),
    .entry_slot       (entry_slot),
    .entry_number     (entry_number),
    .entry_planes     (entry_planes),
    .entry_kept       (entry_kept),
    .entry_point      (entry_point),
    .entry_base       (entry_base),
    .entry_ring_start (entry_ring_start),
    .entry_ring_count (entry_ring_count),
    .point_valid      (point_valid),
    .point_entry      (point_entry),
    .point_value      (point_value),
    .info_valid       (info_valid),
    .info_entry       (info_entry),
    .release_valid    (release_valid),
    .release_entry    (release_entry),
    .credit           (credit),
    .block_done       (block_done),
    .block_cut        (block_cut)
  );

  // estimator and record pool
  logic        pool_pass_write;
  logic [6:0]  pool_pass_record;
  logic [27:0] pool_pass_data;
  logic        engine_req;
  logic        engine_write;
  logic [6:0]  engine_record;
  logic [27:0] engine_data;
  logic        engine_grant;
  logic        record_read_req;
  logic [6:0]  record_read_record;
  logic        record_read_grant;
  logic [27:0] pool_rdata_even;
  logic [27:0] pool_rdata_odd;

  t1_estimator u_estimator (
    .est_clk       (est_clk),
    .rst_n         (reset_n),
    .pass_valid    (pass_valid),
    .pass_index    (pass_index),
    .pass_plane    (pass_plane),
    .pass_nsig     (pass_nsig),
    .pass_nref     (pass_nref),
    .pass_length   (pass_length),
    .block_end     (block_end),
    .code_base     (code_base),
    .code_weight   (code_weight),
    .entry_started (est_started),
    .entry_closed  (est_closed),
    .entry_base    (est_base),
    .entry_kept    (est_kept),
    .close_valid   (close_valid),
    .estimate_done (estimate_done),
    .pass_write    (pool_pass_write),
    .pass_record   (pool_pass_record),
    .pass_data     (pool_pass_data),
    .engine_req    (engine_req),
    .engine_write  (engine_write),
    .engine_record (engine_record),
    .engine_data   (engine_data),
    .engine_grant  (engine_grant),
    .rdata_even    (pool_rdata_even[26:0]),
    .rdata_odd     (pool_rdata_odd[26:0]),
    .active        (est_active)
  );

  t1_record_pool u_pool (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .pass_write    (pool_pass_write),
    .pass_record   (pool_pass_record),
    .pass_data     (pool_pass_data),
    .engine_req    (engine_req),
    .engine_write  (engine_write),
    .engine_record (engine_record),
    .engine_data   (engine_data),
    .engine_grant  (engine_grant),
    .read_req      (record_read_req),
    .read_record   (record_read_record),
    .read_grant    (record_read_grant),
    .rdata_even    (pool_rdata_even),
    .rdata_odd     (pool_rdata_odd)
  );

  // readback
  t1_readback u_readback (
    .clk              (core_clk),
    .rst_n            (reset_n),
    .tile_id          (tile_number),
    .rq_in_valid      (rq_in_valid),
    .rq_in_data       (rq_in_data),
    .rq_out_valid     (rq_out_valid),
    .rq_out_data      (rq_out_data),
    .rs_in_valid      (rs_in_valid),
    .rs_in_last       (rs_in_last),
    .rs_in_data       (rs_in_data),
    .rs_out_valid     (rs_out_valid),
    .rs_out_last      (rs_out_last),
    .rs_out_data      (rs_out_data),
    .entry_valid      (entry_valid),
    .entry_ready      (entry_ready),
    .entry_cut        (entry_cut),
    .entry_parity     (entry_parity),
    .entry_slot       (entry_slot),
    .entry_number     (entry_number),
    .entry_planes     (entry_planes),
    .entry_kept       (entry_kept),
    .entry_point      (entry_point),
    .entry_base       (entry_base),
    .entry_ring_start (entry_ring_start),
    .entry_ring_count (entry_ring_count),
    .point_valid      (point_valid),
    .point_entry      (point_entry),
    .point_value      (point_value),
    .info_valid       (info_valid),
    .info_entry       (info_entry),
    .release_valid    (release_valid),
    .release_entry    (release_entry),
    .read_req         (record_read_req),
    .read_record      (record_read_record),
    .read_grant       (record_read_grant),
    .rdata_even       (pool_rdata_even),
    .rdata_odd        (pool_rdata_odd),
    .ring_req         (ring_read_req),
    .ring_addr        (ring_read_addr),
    .ring_grant       (ring_read_grant),
    .ring_data        (ring_read_data[62:0])
  );

  // status wires
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      st_credit <= 1'b0;
      st_done <= 1'b0;
      st_cut <= 1'b0;
      st_decision <= 1'b0;
      st_busy <= 1'b0;
    end else begin
      st_credit <= credit;
      st_done <= block_done;
      st_cut <= block_done && block_cut;
      st_decision <= coder_decision;
      st_busy <= coder_entry;
    end
  end

  // scan chains are stitched in the layout
  assign scan_out = '0;

  coder_quiet_when_gated: assert property (@(posedge core_clk) disable iff (!reset_n)
    !code_enable |-> !(coder_decision || coder_entry || coder_done || pass_valid || word_valid || rd_en));

endmodule
