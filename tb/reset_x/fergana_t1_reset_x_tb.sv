// Four-state reset run of the cluster netlist: control outputs of both domains known through and after reset
`timescale 1ps/1ps
`include "ft_tiles.svh"

module fergana_t1_reset_x_tb;

  localparam int N_TILES = `FT_N_TILES;
  localparam int SCAN_WIDTH = 2 * N_TILES + 2;
  localparam int CORE_HIGH = 555;
  localparam int CORE_LOW = 556;
  localparam int RING_HIGH = 5018;
  localparam int RING_LOW = 5019;
  localparam int RESET_RING_CYCLES = 16;
  localparam int AFTER_RING_CYCLES = 80;

  // The handshake outputs are cleared by the second synchronizer stage, so they are known and low from the third
  // edge after the pin falls until the second edge after it rises. The other outputs follow the third stage.
  localparam int CORE_CONTROLS = 4;
  localparam string CORE_NAMES [CORE_CONTROLS] = '{"coef_ready", "pkt_valid", "pkt_first", "pkt_last"};
  localparam int CORE_FROM [CORE_CONTROLS] = '{3, 3, 4, 4};
  localparam bit CORE_HANDSHAKE [CORE_CONTROLS] = '{1, 1, 0, 0};
  localparam int RING_CONTROLS = 2;
  localparam string RING_NAMES [RING_CONTROLS] = '{"ring_in_ready", "ring_out_valid"};
  localparam int RING_FROM [RING_CONTROLS] = '{3, 3};
  localparam bit RING_HANDSHAKE [RING_CONTROLS] = '{1, 1};

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // idle inputs, with both receivers ready
  logic coef_valid = 1'b0;
  logic coef_desc = 1'b0;
  logic [1:0] coef_band = '0;
  logic coef_last = 1'b0;
  logic [63:0] coef_data = '0;
  logic pkt_ready = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic ring_out_ready = 1'b1;
  logic scan_en = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;

  wire coef_ready;
  wire pkt_valid;
  wire [63:0] pkt_data;
  wire pkt_first;
  wire pkt_last;
  wire [2:0] pkt_bytes;
  wire ring_in_ready;
  wire ring_out_valid;
  wire [47:0] ring_out_data;
  wire [SCAN_WIDTH-1:0] scan_out;

  fergana_t1 dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .coef_desc(coef_desc),
    .coef_band(coef_band),
    .coef_last(coef_last),
    .coef_data(coef_data),
    .pkt_valid(pkt_valid),
    .pkt_ready(pkt_ready),
    .pkt_data(pkt_data),
    .pkt_first(pkt_first),
    .pkt_last(pkt_last),
    .pkt_bytes(pkt_bytes),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  reset_x_start_state start_state ();

  wire [CORE_CONTROLS-1:0] core_controls = {pkt_last, pkt_first, pkt_valid, coef_ready};
  wire [RING_CONTROLS-1:0] ring_controls = {ring_out_valid, ring_in_ready};

  int core_cycle = 0;
  int ring_cycle = 0;
  int core_release = -1;
  int ring_release = -1;
  int core_last = -1;
  int ring_last = RESET_RING_CYCLES + AFTER_RING_CYCLES;
  int coef_ready_rise = -1;
  int errors = 0;
  int core_unknown [CORE_CONTROLS];
  int core_known_from [CORE_CONTROLS];
  int core_high [CORE_CONTROLS];
  int ring_unknown [RING_CONTROLS];
  int ring_known_from [RING_CONTROLS];
  int ring_high [RING_CONTROLS];

  initial begin : core_clock
    forever begin
      #CORE_LOW core_clk = 1'b1;
      core_cycle++;
      #CORE_HIGH core_clk = 1'b0;
    end
  end

  initial begin : ring_clock
    forever begin
      #RING_LOW ring_clk = 1'b1;
      ring_cycle++;
      #RING_HIGH ring_clk = 1'b0;
    end
  end

  // One output sampled mid-cycle, after rising edge number `cycle` of its clock
  function automatic void check(string domain, string name, logic value, int cycle, int from, bit handshake,
                                int release_cycle, ref int unknown, ref int known_from, ref int high);
    if ($isunknown(value)) begin
      known_from = cycle + 1;
      if (cycle >= from) begin
        if (unknown == 0)
          $display("ERROR %s cycle %0d: %s is %b", domain, cycle, name, value);
        unknown++;
        errors++;
      end
    end else if (value && handshake && cycle >= from && (release_cycle < 0 || cycle <= release_cycle + 1)) begin
      if (high == 0)
        $display("ERROR %s cycle %0d: %s is high in reset", domain, cycle, name);
      high++;
      errors++;
    end
  endfunction

  function automatic void sample_core();
    for (int index = 0; index < CORE_CONTROLS; index++)
      check("core", CORE_NAMES[index], core_controls[index], core_cycle, CORE_FROM[index], CORE_HANDSHAKE[index],
            core_release, core_unknown[index], core_known_from[index], core_high[index]);
    if (core_release >= 0 && coef_ready_rise < 0 && coef_ready === 1'b1)
      coef_ready_rise = core_cycle - core_release;
  endfunction

  function automatic void sample_ring();
    for (int index = 0; index < RING_CONTROLS; index++)
      check("ring", RING_NAMES[index], ring_controls[index], ring_cycle, RING_FROM[index], RING_HANDSHAKE[index],
            ring_release, ring_unknown[index], ring_known_from[index], ring_high[index]);
  endfunction

  always @(negedge core_clk)
    if (core_last < 0 || core_cycle <= core_last)
      sample_core();

  always @(negedge ring_clk)
    if (ring_cycle <= ring_last)
      sample_ring();

  function automatic int unknown_bits(logic [63:0] value, int width);
    int count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++)
      count += int'($isunknown(value[bit_index]));
    return count;
  endfunction

  function automatic string cycle_text(int cycle, int last);
    return cycle > last ? "never" : $sformatf("%0d", cycle);
  endfunction

  initial begin : run
    // start state, before the first edge of either clock
    #1;
    sample_core();
    sample_ring();
    $display("START tiles: %0d", start_state.TILES);
    $display("START clock gate latches unknown: %0d of %0d", start_state.LATCHES - start_state.known_latches(),
             start_state.LATCHES);
    $display("START gated flops unknown: %0d of %0d", start_state.FLOPS - start_state.known_flops(),
             start_state.FLOPS);
    if (start_state.TILES != N_TILES) begin
      $display("ERROR the netlist has %0d tiles, the bench %0d", start_state.TILES, N_TILES);
      errors++;
    end
    if (start_state.LATCHES == 0 || start_state.FLOPS == 0 || start_state.known_latches() != 0
        || start_state.known_flops() != 0) begin
      $display("ERROR the gated groups do not start unknown");
      errors++;
    end

    // Both pins held for RESET_RING_CYCLES ring cycles, then released together a third of a core cycle after a core
    // edge, where no ring edge falls.
    wait (ring_cycle == RESET_RING_CYCLES);
    @(posedge core_clk);
    #(CORE_HIGH * 2 / 3);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_release = core_cycle;
    ring_release = ring_cycle;

    wait (ring_cycle == ring_last);
    core_last = core_cycle;
    @(negedge ring_clk);
    #1;

    for (int index = 0; index < CORE_CONTROLS; index++)
      $display("FIGURE %s known_from_core_cycle %s", CORE_NAMES[index], cycle_text(core_known_from[index], core_last));
    for (int index = 0; index < RING_CONTROLS; index++)
      $display("FIGURE %s known_from_ring_cycle %s", RING_NAMES[index], cycle_text(ring_known_from[index], ring_last));
    $display("FIGURE coef_ready_rise_core_cycles_after_release %0d", coef_ready_rise);
    $write("NOTE unchecked data outputs, unknown bits at the end: pkt_data %0d/64, pkt_bytes %0d/3, ",
           unknown_bits(pkt_data, 64), unknown_bits(64'(pkt_bytes), 3));
    $display("ring_out_data %0d/48, scan_out %0d/%0d", unknown_bits(64'(ring_out_data), 48),
             unknown_bits(64'(scan_out), SCAN_WIDTH), SCAN_WIDTH);
    $display("CHECKED %0d core outputs on core cycles 3 or 4 to %0d, reset released after core edge %0d",
             CORE_CONTROLS, core_last, core_release);
    $display("CHECKED %0d ring outputs on ring cycles 3 to %0d (%0d cycles), reset released after ring edge %0d",
             RING_CONTROLS, ring_last, ring_last - 2, ring_release);
    if (errors == 0) begin
      $display("RESET-X PASS");
    end else begin
      for (int index = 0; index < CORE_CONTROLS; index++)
        if (core_unknown[index] != 0 || core_high[index] != 0)
          $display("FAILED %s: %0d unknown samples, %0d high in reset", CORE_NAMES[index], core_unknown[index],
                   core_high[index]);
      for (int index = 0; index < RING_CONTROLS; index++)
        if (ring_unknown[index] != 0 || ring_high[index] != 0)
          $display("FAILED %s: %0d unknown samples, %0d high in reset", RING_NAMES[index], ring_unknown[index],
                   ring_high[index]);
      $display("RESET-X FAIL");
      $error("%0d failed samples", errors);
    end
    $finish;
  end

endmodule
