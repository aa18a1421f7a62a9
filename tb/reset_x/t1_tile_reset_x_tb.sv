// Four-state reset run of the tile netlist: control outputs must be known from the fourth edge of reset on
`timescale 1ps/1ps

module t1_tile_reset_x_tb;

  localparam int HALF_LOW = 556;
  localparam int HALF_HIGH = 555;
  localparam int RESET_CYCLES = 16;
  localparam int AFTER_CYCLES = 200;
  localparam int CHECK_FROM = 4;
  localparam int CONTROLS = 10;

  localparam string NAMES [CONTROLS] = '{
    "ld_out_valid", "ld_out_desc", "rq_out_valid", "rs_out_valid", "rs_out_last",
    "st_credit", "st_done", "st_cut", "st_decision", "st_busy"
  };

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;

  // idle inputs
  logic [2:0] tile_id = 3'd2;
  logic ld_in_valid = 1'b0;
  logic ld_in_desc = 1'b0;
  logic [2:0] ld_in_tile = '0;
  logic [63:0] ld_in_data = '0;
  logic rq_in_valid = 1'b0;
  logic [35:0] rq_in_data = '0;
  logic rs_in_valid = 1'b0;
  logic rs_in_last = 1'b0;
  logic [63:0] rs_in_data = '0;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = '0;

  wire ld_out_valid;
  wire ld_out_desc;
  wire [2:0] ld_out_tile;
  wire [63:0] ld_out_data;
  wire rq_out_valid;
  wire [35:0] rq_out_data;
  wire rs_out_valid;
  wire rs_out_last;
  wire [63:0] rs_out_data;
  wire st_credit;
  wire st_done;
  wire st_cut;
  wire st_decision;
  wire st_busy;
  wire [1:0] scan_out;

  t1_tile dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .tile_id(tile_id),
    .ld_in_valid(ld_in_valid),
    .ld_in_desc(ld_in_desc),
    .ld_in_tile(ld_in_tile),
    .ld_in_data(ld_in_data),
    .ld_out_valid(ld_out_valid),
    .ld_out_desc(ld_out_desc),
    .ld_out_tile(ld_out_tile),
    .ld_out_data(ld_out_data),
    .rq_in_valid(rq_in_valid),
    .rq_in_data(rq_in_data),
    .rq_out_valid(rq_out_valid),
    .rq_out_data(rq_out_data),
    .rs_in_valid(rs_in_valid),
    .rs_in_last(rs_in_last),
    .rs_in_data(rs_in_data),
    .rs_out_valid(rs_out_valid),
    .rs_out_last(rs_out_last),
    .rs_out_data(rs_out_data),
    .st_credit(st_credit),
    .st_done(st_done),
    .st_cut(st_cut),
    .st_decision(st_decision),
    .st_busy(st_busy),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  reset_x_start_state start_state ();

  wire [CONTROLS-1:0] controls = {
    st_busy, st_decision, st_cut, st_done, st_credit,
    rs_out_last, rs_out_valid, rq_out_valid, ld_out_desc, ld_out_valid
  };

  int cycle = 0;
  int release_cycle = -1;
  int last_cycle = RESET_CYCLES + AFTER_CYCLES;
  int errors = 0;
  int unknown_samples [CONTROLS];
  int last_unknown [CONTROLS];
  int high_in_reset [CONTROLS];

  initial begin : clock
    forever begin
      #HALF_HIGH core_clk = 1'b1;
      cycle++;
      #HALF_LOW core_clk = 1'b0;
    end
  end

  // Outputs are sampled mid-cycle, after rising edge number `cycle`, and once before the first edge
  function automatic void sample();
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[index])) begin
        last_unknown[index] = cycle;
        if (cycle >= CHECK_FROM) begin
          if (unknown_samples[index] == 0)
            $display("ERROR cycle %0d: %s is %b", cycle, NAMES[index], controls[index]);
          unknown_samples[index]++;
          errors++;
        end
      end else if (controls[index] && cycle >= CHECK_FROM && (release_cycle < 0 || cycle <= release_cycle + 1)) begin
        if (high_in_reset[index] == 0)
          $display("ERROR cycle %0d: %s is high in reset", cycle, NAMES[index]);
        high_in_reset[index]++;
        errors++;
      end
    end
  endfunction

  always @(negedge core_clk)
    sample();

  function automatic int unknown_bits(logic [63:0] value, int width);
    int count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++)
      count += int'($isunknown(value[bit_index]));
    return count;
  endfunction

  initial begin : run
    for (int index = 0; index < CONTROLS; index++)
      last_unknown[index] = -1;

    // start state, before the first edge
    #1;
    sample();
    $display("START clock gate latches unknown: %0d of %0d", start_state.LATCHES - start_state.known_latches(),
             start_state.LATCHES);
    $display("START gated flops unknown: %0d of %0d", start_state.FLOPS - start_state.known_flops(),
             start_state.FLOPS);
    if (start_state.LATCHES == 0 || start_state.FLOPS == 0 || start_state.known_latches() != 0
        || start_state.known_flops() != 0) begin
      $display("ERROR the gated groups do not start unknown");
      errors++;
    end

    // reset held, then released a third of a cycle after an edge
    wait (cycle == RESET_CYCLES);
    #(HALF_HIGH / 2);
    rst_n = 1'b1;
    release_cycle = cycle;

    wait (cycle == last_cycle);
    @(negedge core_clk);
    #1;

    for (int index = 0; index < CONTROLS; index++)
      if (last_unknown[index] == last_cycle)
        $display("FIGURE %s known_from_cycle never", NAMES[index]);
      else
        $display("FIGURE %s known_from_cycle %0d", NAMES[index], last_unknown[index] + 1);
    $write("NOTE unchecked data outputs, unknown bits at the end: ld_out_tile %0d/3, ld_out_data %0d/64, ",
           unknown_bits(64'(ld_out_tile), 3), unknown_bits(ld_out_data, 64));
    $display("rq_out_data %0d/36, rs_out_data %0d/64, scan_out %0d/2", unknown_bits(64'(rq_out_data), 36),
             unknown_bits(rs_out_data, 64), unknown_bits(64'(scan_out), 2));
    $display("CHECKED %0d control outputs on cycles %0d to %0d (%0d cycles), reset released after edge %0d",
             CONTROLS, CHECK_FROM, last_cycle, last_cycle - CHECK_FROM + 1, release_cycle);
    if (errors == 0) begin
      $display("RESET-X PASS");
    end else begin
      for (int index = 0; index < CONTROLS; index++)
        if (unknown_samples[index] != 0 || high_in_reset[index] != 0)
          $display("FAILED %s: %0d unknown samples, %0d high in reset", NAMES[index], unknown_samples[index],
                   high_in_reset[index]);
      $display("RESET-X FAIL");
      $error("%0d failed samples", errors);
    end
    $finish;
  end

endmodule
