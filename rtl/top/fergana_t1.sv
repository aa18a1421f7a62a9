// Fergana-T1 cluster top. The tiles stand in two rows, each with its load chain from the distributor on the west
// and its request and response chains to the chain master on the east. At the west end of each row a THRESH or
// FINAL request that leaves the westmost tile comes back into its response input as a beat with zero sums.
// Configuration and status cross between the ring node (ring_clk) and the core units by handshakes.
`include "ft_tiles.svh"

module fergana_t1 #(
  parameter int         N_TILES = `FT_N_TILES,
  parameter logic [5:0] NODE_ID = 6'd1
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,

  // coefficients, west
  input  logic                  coef_valid,
  output logic                  coef_ready,
  input  logic                  coef_desc,
  input  logic [1:0]            coef_band,
  input  logic                  coef_last,
  input  logic [63:0]           coef_data,

  // packets, east
  output logic                  pkt_valid,
  input  logic                  pkt_ready,
  output logic [63:0]           pkt_data,
  output logic                  pkt_first,
  output logic                  pkt_last,
  output logic [2:0]            pkt_bytes,

  // register ring, south
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  ring_in_valid,
  output logic                  ring_in_ready,
  input  logic [47:0]           ring_in_data,
  output logic                  ring_out_valid,
  input  logic                  ring_out_ready,
  output logic [47:0]           ring_out_data,

  // scan
  input  logic                  scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2*N_TILES+1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [2*N_TILES+1:0]  scan_out
);

  localparam int ROW0_TILES = N_TILES / 2;
  localparam int CFG_W = N_TILES + 440;
  localparam logic [2:0] OP_THRESH = 3'd1;
  localparam logic [2:0] OP_FINAL = 3'd2;

  // resets
  logic core_handshake_rst_n;
  logic core_logic_rst_n;
  logic ring_handshake_rst_n;
  logic ring_logic_rst_n;

  t1_reset_sync u_core_reset (
    .clk             (core_clk),
    .rst_pin_n       (core_rst_n),
    .handshake_rst_n (core_handshake_rst_n),
    .logic_rst_n     (core_logic_rst_n)
  );

  // Each unit in a strip takes its logic reset from its own copy of the third stage, fed by the second stage as
  // the third stage is, so that the reset crosses the die between two flops and each reset tree starts beside
  // its unit. The configuration and the status counters stand beside the synchronizer, and every tile
  // registers its reset at its port.
  logic distributor_rst_n;
  logic allocator_rst_n;
  logic header_builder_rst_n;
  logic chain_master_rst_n;

  ft_reset_stage u_distributor_reset (
    .clk         (core_clk),
    .synced_n    (core_handshake_rst_n),
    .logic_rst_n (distributor_rst_n)
  );

  ft_reset_stage u_allocator_reset (
    .clk         (core_clk),
    .synced_n    (core_handshake_rst_n),
    .logic_rst_n (allocator_rst_n)
  );

  ft_reset_stage u_header_builder_reset (
    .clk         (core_clk),
    .synced_n    (core_handshake_rst_n),
    .logic_rst_n (header_builder_rst_n)
  );

  ft_reset_stage u_chain_master_reset (
    .clk         (core_clk),
    .synced_n    (core_handshake_rst_n),
    .logic_rst_n (chain_master_rst_n)
  );

  t1_reset_sync u_ring_reset (
    .clk             (ring_clk),
    .rst_pin_n       (ring_rst_n),
    .handshake_rst_n (ring_handshake_rst_n),
    .logic_rst_n     (ring_logic_rst_n)
  );

  // tile wiring
  logic [N_TILES-1:0]        ld_in_valid;
  logic [N_TILES-1:0]        ld_in_desc;
  logic [N_TILES-1:0][2:0]   ld_in_tile;
  logic [N_TILES-1:0][63:0]  ld_in_data;
  // the load chain ends at the eastmost tile of each row
  // verilator lint_off UNUSEDSIGNAL
  logic [N_TILES-1:0]        ld_out_valid;
  logic [N_TILES-1:0]        ld_out_desc;
  logic [N_TILES-1:0][2:0]   ld_out_tile;
  logic [N_TILES-1:0][63:0]  ld_out_data;
  // verilator lint_on UNUSEDSIGNAL
  logic [N_TILES-1:0]        rq_in_valid;
  logic [N_TILES-1:0][35:0]  rq_in_data;
  logic [N_TILES-1:0]        rq_out_valid;
  logic [N_TILES-1:0][35:0]  rq_out_data;
  logic [N_TILES-1:0]        rs_in_valid;
  logic [N_TILES-1:0]        rs_in_last;
  logic [N_TILES-1:0][63:0]  rs_in_data;
  logic [N_TILES-1:0]        rs_out_valid;
  logic [N_TILES-1:0]        rs_out_last;
  logic [N_TILES-1:0][63:0]  rs_out_data;
  logic [N_TILES-1:0]        tile_credit;
  logic [N_TILES-1:0]        tile_done;
  logic [N_TILES-1:0]        tile_cut;
  logic [N_TILES-1:0]        tile_decision;
  logic [N_TILES-1:0]        tile_busy;

  // row ends
  logic [1:0]                row_ld_valid;
  logic [1:0]                row_ld_desc;
  logic [1:0][2:0]           row_ld_tile;
  logic [1:0][63:0]          row_ld_data;
  logic [1:0]                row_rq_valid;
  logic [1:0][35:0]          row_rq_data;
  logic [1:0]                row_rs_valid;
  logic [1:0]                row_rs_last;
  logic [1:0][63:0]          row_rs_data;

  for (genvar t = 0; t < N_TILES; t++) begin : g_tile
    localparam int ROW = (t < ROW0_TILES) ? 0 : 1;
    localparam bit WEST = (t == 0) || (t == ROW0_TILES);
    localparam bit EAST = (t == ROW0_TILES - 1) || (t == N_TILES - 1);

    // load chain from the west
    if (WEST) begin : g_west
      assign ld_in_valid[t] = row_ld_valid[ROW];
      assign ld_in_desc[t] = row_ld_desc[ROW];
      assign ld_in_tile[t] = row_ld_tile[ROW];
      assign ld_in_data[t] = row_ld_data[ROW];

      // THRESH and FINAL turn round with zero sums
      assign rs_in_valid[t] = rq_out_valid[t] && (rq_out_data[t][35:33] == OP_THRESH || rq_out_data[t][35:33] == OP_FINAL);
      assign rs_in_last[t] = 1'b1;
      assign rs_in_data[t] = '0;
    end else begin : g_chain
      assign ld_in_valid[t] = ld_out_valid[t-1];
      assign ld_in_desc[t] = ld_out_desc[t-1];
      assign ld_in_tile[t] = ld_out_tile[t-1];
      assign ld_in_data[t] = ld_out_data[t-1];
      assign rs_in_valid[t] = rs_out_valid[t-1];
      assign rs_in_last[t] = rs_out_last[t-1];
      assign rs_in_data[t] = rs_out_data[t-1];
    end

    // request chain from the east
    if (EAST) begin : g_east
      assign rq_in_valid[t] = row_rq_valid[ROW];
      assign rq_in_data[t] = row_rq_data[ROW];
      assign row_rs_valid[ROW] = rs_out_valid[t];
      assign row_rs_last[ROW] = rs_out_last[t];
      assign row_rs_data[ROW] = rs_out_data[t];
    end else begin : g_inner
      assign rq_in_valid[t] = rq_out_valid[t+1];
      assign rq_in_data[t] = rq_out_data[t+1];
    end

    t1_tile u_tile (
      .core_clk     (core_clk),
      .rst_n        (core_logic_rst_n),
      .tile_id      (3'(t)),
      .ld_in_valid  (ld_in_valid[t]),
      .ld_in_desc   (ld_in_desc[t]),
      .ld_in_tile   (ld_in_tile[t]),
      .ld_in_data   (ld_in_data[t]),
      .ld_out_valid (ld_out_valid[t]),
      .ld_out_desc  (ld_out_desc[t]),
      .ld_out_tile  (ld_out_tile[t]),
      .ld_out_data  (ld_out_data[t]),
      .rq_in_valid  (rq_in_valid[t]),
      .rq_in_data   (rq_in_data[t]),
      .rq_out_valid (rq_out_valid[t]),
      .rq_out_data  (rq_out_data[t]),
      .rs_in_valid  (rs_in_valid[t]),
      .rs_in_last   (rs_in_last[t]),
      .rs_in_data   (rs_in_data[t]),
      .rs_out_valid (rs_out_valid[t]),
      .rs_out_last  (rs_out_last[t]),
      .rs_out_data  (rs_out_data[t]),
      .st_credit    (tile_credit[t]),
      .st_done      (tile_done[t]),
      .st_cut       (tile_cut[t]),
      .st_decision  (tile_decision[t]),
      .st_busy      (tile_busy[t]),
      .scan_en      (scan_en),
      .scan_in      (scan_in[2*t +: 2]),
      .scan_out     (scan_out[2*t +: 2])
    );
  end

  // The top's own chains are stitched in the layout.
  assign scan_out[2*N_TILES +: 2] = 2'b00;

  // status wires, one register stage in the channel
  logic [N_TILES-1:0] st_credit;
  logic [N_TILES-1:0] st_done;
  logic [N_TILES-1:0] st_cut;
  logic [N_TILES-1:0] st_decision;
  logic [N_TILES-1:0] st_busy;

  always_ff @(posedge core_clk) begin
    if (!core_logic_rst_n) begin
      st_credit <= '0;
      st_done <= '0;
      st_cut <= '0;
      st_decision <= '0;
      st_busy <= '0;
    end else begin
      st_credit <= tile_credit;
      st_done <= tile_done;
      st_cut <= tile_cut;
      st_decision <= tile_decision;
      st_busy <= tile_busy;
    end
  end

  // configuration
  logic               update_req;
  logic [CFG_W-1:0]   update_data;
  logic               update_ack;
  logic               reload_req;
  logic               cfg_loaded;
  logic               cfg_active;
  logic [N_TILES-1:0] cfg_tile_enable;
  logic [191:0]       cfg_weight;
  logic [127:0]       cfg_budget_0;
  logic [127:0]       cfg_budget_1;
  logic [119:0]       cfg_mb_0;
  logic [119:0]       cfg_mb_1;
  logic               tag_valid;
  logic               tag_set;
  logic               emitted_valid;
  logic               emitted_set;

  ft_config #(.N_TILES(N_TILES)) u_config (
    .clk           (core_clk),
    .rst_n         (core_logic_rst_n),
    .update_req    (update_req),
    .update_data   (update_data),
    .update_ack    (update_ack),
    .reload_req    (reload_req),
    .tag_valid     (tag_valid),
    .tag_set       (tag_set),
    .emitted_valid (emitted_valid),
    .emitted_set   (emitted_set),
    .loaded        (cfg_loaded),
    .active        (cfg_active),
    .tile_enable   (cfg_tile_enable),
    .weight        (cfg_weight),
    .budget_0      (cfg_budget_0),
    .budget_1      (cfg_budget_1),
    .mb_0          (cfg_mb_0),
    .mb_1          (cfg_mb_1)
  );

  // distributor
  logic        prec_valid;
  logic        prec_ready;
  logic [2:0]  prec_slot;
  logic [2:0]  prec_level;
  logic        prec_set;
  logic [5:0]  prec_blocks;
  logic [17:0] prec_tile;
  logic        beat_dropped;
  logic        format_error;

  ft_distributor #(.N_TILES(N_TILES)) u_distributor (
    .clk             (core_clk),
    .rst_n           (distributor_rst_n),
    .handshake_rst_n (core_handshake_rst_n),
    .coef_valid      (coef_valid),
    .coef_desc       (coef_desc),
    .coef_last       (coef_last),
    .coef_band       (coef_band),
    .coef_data       (coef_data),
    .coef_ready      (coef_ready),
    .cfg_loaded      (cfg_loaded),
    .cfg_active      (cfg_active),
    .cfg_tile_enable (cfg_tile_enable),
    .cfg_weight      (cfg_weight),
    .credit          (st_credit),
    .ld_valid        (row_ld_valid),
    .ld_desc         (row_ld_desc),
    .ld_tile         (row_ld_tile),
    .ld_data         (row_ld_data),
    .prec_valid      (prec_valid),
    .prec_ready      (prec_ready),
    .prec_slot       (prec_slot),
    .prec_level      (prec_level),
    .prec_set        (prec_set),
    .prec_blocks     (prec_blocks),
    .prec_tile       (prec_tile),
    .tag_valid       (tag_valid),
    .tag_set         (tag_set),
    .emitted_valid   (emitted_valid),
    .beat_dropped    (beat_dropped),
    .format_error    (format_error)
  );

  // rate allocation
  logic             search_req;
  logic [35:0]      search_rq;
  logic             search_grant;
  logic [1:0]       search_rs_valid;
  logic [1:0][24:0] search_rs_sum;
  logic             build_valid;
  logic [2:0]       build_slot;
  logic [2:0]       build_level;
  logic             build_set;
  logic [5:0]       build_blocks;
  logic [17:0]      build_tile;
  logic             build_taken;

  ft_allocator #(.N_TILES(N_TILES)) u_allocator (
    .clk             (core_clk),
    .rst_n           (allocator_rst_n),
    .prec_valid      (prec_valid),
    .prec_ready      (prec_ready),
    .prec_slot       (prec_slot),
    .prec_level      (prec_level),
    .prec_set        (prec_set),
    .prec_blocks     (prec_blocks),
    .prec_tile       (prec_tile),
    .st_done         (st_done),
    .cfg_budget_0    (cfg_budget_0),
    .cfg_budget_1    (cfg_budget_1),
    .search_req      (search_req),
    .search_rq       (search_rq),
    .search_grant    (search_grant),
    .search_rs_valid (search_rs_valid),
    .search_rs_sum   (search_rs_sum),
    .build_valid     (build_valid),
    .build_slot      (build_slot),
    .build_level     (build_level),
    .build_set       (build_set),
    .build_blocks    (build_blocks),
    .build_tile      (build_tile),
    .build_taken     (build_taken),
    .emitted_valid   (emitted_valid)
  );

  // packets
  logic        read_req;
  logic        read_row;
  logic [35:0] read_rq;
  logic        read_grant;
  logic        read_rs_valid;
  logic        read_rs_last;
  logic        read_rs_done;
  logic [63:0] read_rs_data;
  logic        error_mb;

  ft_header_builder #(.N_TILES(N_TILES)) u_header_builder (
    .clk             (core_clk),
    .rst_n           (header_builder_rst_n),
    .handshake_rst_n (core_handshake_rst_n),
    .build_valid     (build_valid),
    .build_slot      (build_slot),
    .build_level     (build_level),
    .build_set       (build_set),
    .build_blocks    (build_blocks),
    .build_tile      (build_tile),
    .build_taken     (build_taken),
    .cfg_mb_0        (cfg_mb_0),
    .cfg_mb_1        (cfg_mb_1),
    .read_req        (read_req),
    .read_row        (read_row),
    .read_rq         (read_rq),
    .read_grant      (read_grant),
    .read_rs_valid   (read_rs_valid),
    .read_rs_last    (read_rs_last),
    .read_rs_done    (read_rs_done),
    .read_rs_data    (read_rs_data),
    .pkt_valid       (pkt_valid),
    .pkt_ready       (pkt_ready),
    .pkt_data        (pkt_data),
    .pkt_first       (pkt_first),
    .pkt_last        (pkt_last),
    .pkt_bytes       (pkt_bytes),
    .emitted_valid   (emitted_valid),
    .emitted_set     (emitted_set),
    .error_mb        (error_mb)
  );

  // request and response chains
  ft_chain_master u_chain_master (
    .clk             (core_clk),
    .rst_n           (chain_master_rst_n),
    .search_req      (search_req),
    .search_rq       (search_rq),
    .search_grant    (search_grant),
    .search_rs_valid (search_rs_valid),
    .search_rs_sum   (search_rs_sum),
    .read_req        (read_req),
    .read_row        (read_row),
    .read_rq         (read_rq),
    .read_grant      (read_grant),
    .read_rs_valid   (read_rs_valid),
    .read_rs_last    (read_rs_last),
    .read_rs_done    (read_rs_done),
    .read_rs_data    (read_rs_data),
    .rq_valid        (row_rq_valid),
    .rq_data         (row_rq_data),
    .rs_valid        (row_rs_valid),
    .rs_last         (row_rs_last),
    .rs_data         (row_rs_data)
  );

  // status
  logic        stat_req;
  logic [7:0]  stat_addr;
  logic        stat_ack;
  logic [31:0] stat_data;
  logic [1:0]  error_req;
  logic [1:0]  error_ack;

  ft_status #(.N_TILES(N_TILES)) u_status (
    .clk          (core_clk),
    .rst_n        (core_logic_rst_n),
    .st_done      (st_done),
    .st_cut       (st_cut),
    .st_decision  (st_decision),
    .st_busy      (st_busy),
    .beat_dropped (beat_dropped),
    .emitted      (emitted_valid),
    .format_error (format_error),
    .mb_error     (error_mb),
    .stat_req     (stat_req),
    .stat_addr    (stat_addr),
    .stat_ack     (stat_ack),
    .stat_data    (stat_data),
    .error_req    (error_req),
    .error_ack    (error_ack)
  );

  // ring node
  ft_ring_node #(.N_TILES(N_TILES), .NODE_ID(NODE_ID)) u_ring_node (
    .clk             (ring_clk),
    .rst_n           (ring_logic_rst_n),
    .handshake_rst_n (ring_handshake_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_ready  (ring_out_ready),
    .ring_out_data   (ring_out_data),
    .update_req      (update_req),
    .update_data     (update_data),
    .update_ack      (update_ack),
    .reload_req      (reload_req),
    .stat_req        (stat_req),
    .stat_addr       (stat_addr),
    .stat_ack        (stat_ack),
    .stat_data       (stat_data),
    .error_req       (error_req),
    .error_ack       (error_ack)
  );

endmodule
