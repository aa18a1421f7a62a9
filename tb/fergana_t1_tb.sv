// Self-checking testbench of the cluster top, against the reference model's cases
`timescale 1ns/1ps
`include "fergana_tb_pkg.sv"
`include "ft_tiles.svh"

module fergana_t1_tb;
  import fergana_tb_pkg::*;

  localparam int TILES = `FT_N_TILES;
  localparam int SCAN_BITS = 2 * TILES + 2;
  localparam logic [5:0] NODE = 6'd1;
  localparam int MAX_BEATS = 1 << 16;
  localparam int MAX_WORDS = 1 << 15;
  localparam int MAX_WRITES = 512;
  localparam int MAX_STATUS = 64;
  localparam int MAX_PRECINCTS = 2048;
  localparam int REPORT_LIMIT = 12;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic coef_valid = 1'b0;
  logic coef_desc = 1'b0;
  logic [1:0] coef_band = '0;
  logic coef_last = 1'b0;
  logic [63:0] coef_data = '0;
  wire coef_ready;
  wire pkt_valid;
  logic pkt_ready = 1'b0;
  wire [63:0] pkt_data;
  wire pkt_first;
  wire pkt_last;
  wire [2:0] pkt_bytes;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  wire ring_in_ready;
  logic [47:0] ring_in_data = '0;
  wire ring_out_valid;
  logic ring_out_ready = 1'b0;
  wire [47:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [SCAN_BITS-1:0] scan_in = '0;
  wire [SCAN_BITS-1:0] scan_out;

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

  // run settings
  string test_name = "workload";
  string case_name = "";
  string case_dir = "";
  int seed = 1;
  real core_period_ns = 1.111;
  real ring_period_ns = 10.037;
  real timeout_us = 400.0;
  int ready_percent = 100;
  int gap_percent = 0;
  int ring_ready_percent = 100;
  int stall_cycles = 0;
  int reset_left = 300;
  int hold_cycles = 0;
  int reset_precinct = -1;
  int burst_gap = 0;
  string loads = "";

  int errors = 0;
  int reported = 0;

  function automatic void fail(string message);
    errors++;
    if (reported < REPORT_LIMIT)
      $display("ERROR %0t: %s", $realtime, message);
    else if (reported == REPORT_LIMIT)
      $display("ERROR further errors not shown");
    reported++;
  endfunction

  function automatic void note(string message);
    $display("%0t: %s", $realtime, message);
  endfunction

  // -------------------------------------------------------------------------
  // Case files

  logic [67:0] input_beats [MAX_BEATS];
  logic [63:0] ring_writes [MAX_WRITES];
  logic [68:0] packet_words [MAX_WORDS];
  logic [39:0] status_values [MAX_STATUS];
  case_summary summary;

  int beat_count = 0;
  int write_count = 0;
  int word_count = 0;
  int status_count = 0;
  int precinct_count = 0;
  longint case_decisions = -1;
  longint case_decisions_max = -1;

  int precinct_of_beat[int];                // descriptor beat -> precinct
  int precinct_first_beat [MAX_PRECINCTS];
  int precinct_blocks_of [MAX_PRECINCTS];
  int packet_first_word [MAX_PRECINCTS];
  int packet_length [MAX_PRECINCTS];       // words
  int precinct_budget [MAX_PRECINCTS];     // in effect at its descriptor

  task automatic load_case();
    int packets = 0;
    summary = new();
    if (case_name == "") begin
      fail("no +case given");
      return;
    end
    // The cases of the six-tile build stand in tests/cases, those of another tile count in tests/cases/tilesN.
    case_dir = (TILES == 6) ? {"tests/cases/", case_name} : $sformatf("tests/cases/tiles%0d/%s", TILES, case_name);
    if (!summary.read({case_dir, "/summary.txt"})) begin
      fail($sformatf("cannot read %s/summary.txt", case_dir));
      return;
    end
    beat_count = summary.number("beats");
    write_count = summary.number("ring_writes");
    word_count = summary.number("packet_words");
    status_count = summary.number("status_reads");
    case_decisions = summary.number("decisions");
    case_decisions_max = summary.number("decisions_max");
    if (summary.number("n_tiles") != TILES)
      fail($sformatf("case %s is for %0d tiles, the bench drives %0d", case_name, summary.number("n_tiles"), TILES));
    if (beat_count <= 0 || beat_count > MAX_BEATS || write_count < 0 || write_count > MAX_WRITES ||
        word_count <= 0 || word_count > MAX_WORDS || status_count < 0 || status_count > MAX_STATUS) begin
      fail($sformatf("case %s is out of the bench's sizes", case_name));
      beat_count = 0;
      return;
    end
    for (int i = 0; i < beat_count; i++)
      input_beats[i] = {68{1'b1}};
    for (int i = 0; i < word_count; i++)
      packet_words[i] = {69{1'b1}};
    $readmemh({case_dir, "/input.hex"}, input_beats, 0, beat_count - 1);
    if (write_count > 0)
      $readmemh({case_dir, "/ring.hex"}, ring_writes, 0, write_count - 1);
    $readmemh({case_dir, "/packets.hex"}, packet_words, 0, word_count - 1);
    if (status_count > 0)
      $readmemh({case_dir, "/status.hex"}, status_values, 0, status_count - 1);

    // precincts in descriptor order
    for (int i = 0; i < beat_count; i++) begin
      if (input_beats[i] === {68{1'b1}}) begin
        fail($sformatf("%s/input.hex has fewer than %0d beats", case_dir, beat_count));
        beat_count = i;
        break;
      end
      if (input_beats[i][67]) begin
        if (precinct_count == MAX_PRECINCTS) begin
          fail("too many precincts for the bench");
          break;
        end
        precinct_of_beat[i] = precinct_count;
        precinct_first_beat[precinct_count] = i;
        precinct_blocks_of[precinct_count] = precinct_blocks(input_beats[i][63:0]);
        precinct_count++;
      end
    end

    // packets in order, one a precinct
    for (int i = 0; i < word_count; i++) begin
      if (packet_words[i] === {69{1'b1}}) begin
        fail($sformatf("%s/packets.hex has fewer than %0d words", case_dir, word_count));
        word_count = i;
        break;
      end
      if (packet_words[i][68]) begin
        if (packets < MAX_PRECINCTS)
          packet_first_word[packets] = i;
        packets++;
      end
    end
    for (int p = 0; p < packets && p < MAX_PRECINCTS; p++)
      packet_length[p] = ((p + 1 < packets) ? packet_first_word[p + 1] : word_count) - packet_first_word[p];
    if (packets != precinct_count || summary.number("precincts") != precinct_count)
      fail($sformatf("case %s: %0d descriptors, %0d packets, summary %0d precincts", case_name, precinct_count, packets,
                     summary.number("precincts")));
    note($sformatf("case %s: %0d beats, %0d precincts, %0d packet words, %0d ring writes (%s)", case_name, beat_count,
                   precinct_count, word_count, write_count, summary.text("description")));
  endtask

  // -------------------------------------------------------------------------
  // Clocks, with every output sampled just before its edge

  realtime core_edge_time = 0;
  realtime ring_edge_time = 0;
  longint core_cycle = 0;
  longint ring_cycle = 0;

  logic coef_ready_s;
  logic coef_valid_s;
  logic coef_desc_s;
  logic pkt_valid_s;
  logic pkt_ready_s;
  logic [63:0] pkt_data_s;
  logic pkt_first_s;
  logic pkt_last_s;
  logic [2:0] pkt_bytes_s;
  logic core_rst_n_s;
  logic ring_in_valid_s;
  logic ring_in_ready_s;
  logic [47:0] ring_in_data_s;
  logic ring_out_valid_s;
  logic ring_out_ready_s;
  logic [47:0] ring_out_data_s;
  logic ring_rst_n_s;
  bit clocks_run = 0;

  // reset state of each domain as the bench saw it at the last edge; transfers are judged by the state before
  // their edge, so the order of the edge's processes does not matter
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_in_reset = 0;
  bit core_in_reset_s = 0;
  bit core_checks = 0;
  int core_reset_count = 0;
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  bit ring_in_reset = 0;
  bit ring_in_reset_s = 0;
  bit ring_checks = 0;

  initial begin : core_clock
    realtime high;
    realtime low;
    wait (clocks_run);
    high = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    low = core_period_ns - high;
    #0.217;
    forever begin
      coef_ready_s = coef_ready;
      coef_valid_s = coef_valid;
      coef_desc_s = coef_desc;
      pkt_valid_s = pkt_valid;
      pkt_ready_s = pkt_ready;
      pkt_data_s = pkt_data;
      pkt_first_s = pkt_first;
      pkt_last_s = pkt_last;
      pkt_bytes_s = pkt_bytes;
      core_rst_n_s = core_rst_n;
      core_in_reset_s = core_in_reset;
      core_edge_time = $realtime;
      core_cycle++;
      core_clk = 1'b1;
      #(high);
      core_clk = 1'b0;
      #(low);
    end
  end

  initial begin : ring_clock
    realtime high;
    realtime low;
    wait (clocks_run);
    high = $floor(ring_period_ns * 500.0 + 0.5) / 1000.0;
    low = ring_period_ns - high;
    #3.331;
    forever begin
      ring_in_valid_s = ring_in_valid;
      ring_in_ready_s = ring_in_ready;
      ring_in_data_s = ring_in_data;
      ring_out_valid_s = ring_out_valid;
      ring_out_ready_s = ring_out_ready;
      ring_out_data_s = ring_out_data;
      ring_rst_n_s = ring_rst_n;
      ring_in_reset_s = ring_in_reset;
      ring_edge_time = $realtime;
      ring_cycle++;
      ring_clk = 1'b1;
      #(high);
      ring_clk = 1'b0;
      #(low);
    end
  end

  // -------------------------------------------------------------------------
  // Resets: outputs behind a reset are low from the third edge after the pin falls
  // until the second edge after it rises

  always @(posedge core_clk) begin
    if (core_in_reset && (coef_ready_s || pkt_valid_s))
      fail($sformatf("core logic in reset (edge %0d after the pin fell) but coef_ready %0b pkt_valid %0b",
                     core_low_edges, coef_ready_s, pkt_valid_s));
    if (!core_rst_n_s) begin
      if (core_high_edges > 0 || core_low_edges == 0)
        core_low_edges = 0;
      core_low_edges++;
      core_high_edges = 0;
    end else if (core_high_edges < 1_000_000) begin
      core_high_edges++;
    end
    if (!core_in_reset && core_low_edges >= 3 && (!core_rst_n_s || core_high_edges <= 2))
      core_reset_count++;
    // The outputs sampled at the edge after the reset first acts are the first defined ones
    if (core_in_reset)
      core_checks = 1;
    core_in_reset = core_low_edges >= 3 && (!core_rst_n_s || core_high_edges <= 2);
  end

  always @(posedge ring_clk) begin
    if (ring_in_reset && (ring_in_ready_s || ring_out_valid_s))
      fail($sformatf("ring node in reset (edge %0d after the pin fell) but ring_in_ready %0b ring_out_valid %0b",
                     ring_low_edges, ring_in_ready_s, ring_out_valid_s));
    if (!ring_rst_n_s) begin
      if (ring_high_edges > 0 || ring_low_edges == 0)
        ring_low_edges = 0;
      ring_low_edges++;
      ring_high_edges = 0;
    end else if (ring_high_edges < 1_000_000) begin
      ring_high_edges++;
    end
    if (ring_in_reset)
      ring_checks = 1;
    ring_in_reset = ring_low_edges >= 3 && (!ring_rst_n_s || ring_high_edges <= 2);
  end

  // Handshake outputs come from flops: they change only at their own clock's edge
  always @(coef_ready or pkt_valid)
    if (core_checks && $realtime != core_edge_time)
      fail($sformatf("core handshake changed between edges (coef_ready %0b pkt_valid %0b, last edge at %0t)",
                     coef_ready, pkt_valid, core_edge_time));

  always @(ring_in_ready or ring_out_valid)
    if (ring_checks && $realtime != ring_edge_time)
      fail($sformatf("ring handshake changed between edges (ring_in_ready %0b ring_out_valid %0b, last edge at %0t)",
                     ring_in_ready, ring_out_valid, ring_edge_time));

  // -------------------------------------------------------------------------
  // Ring register view, updated as the node takes each message

  logic [31:0] reg_tile_enable;
  logic [31:0] reg_error;
  logic [31:0] reg_budget [8];
  logic [31:0] reg_mb [8];
  logic [31:0] reg_weight [8];
  bit error_bits_free = 0;    // core error bits may be set in this run

  function automatic void registers_reset();
    reg_tile_enable = (32'd1 << TILES) - 1;
    reg_error = '0;
    for (int l = 0; l < 8; l++) begin
      reg_budget[l] = BUDGET_RESET;
      reg_mb[l] = MB_RESET;
      reg_weight[l] = WEIGHT_RESET;
    end
  endfunction

  // Expected response data of a message to this node; mask bits that cannot be foreseen
  function automatic void register_access(logic [1:0] kind, logic [7:0] address, logic [31:0] data,
                                          output logic [31:0] value, output logic [31:0] mask);
    bit write = kind == RING_WRITE;
    mask = '1;
    value = '0;
    if (address == REG_ID) begin
      value = ID_VALUE;
    end else if (address == REG_TILE_ENABLE) begin
      if (write) begin
        if (count_ones(data & ((32'd1 << TILES) - 1)) >= 3)
          reg_tile_enable = data;
        else
          reg_error[0] = 1'b1;
      end
      value = reg_tile_enable;
    end else if (address == REG_ERROR) begin
      if (write)
        reg_error = reg_error & ~data;
      value = reg_error;
      if (error_bits_free)
        mask = 32'hFFFF_FFF9;
    end else if (address == REG_EPOCH) begin
      mask = '0;
    end else if (address >= REG_BUDGET && address < REG_BUDGET + 8) begin
      if (write)
        reg_budget[address - REG_BUDGET] = data;
      value = reg_budget[address - REG_BUDGET];
    end else if (address >= REG_MB && address < REG_MB + 8) begin
      if (write)
        reg_mb[address - REG_MB] = data;
      value = reg_mb[address - REG_MB];
    end else if (address >= REG_WEIGHT && address < REG_WEIGHT + 8) begin
      if (write)
        reg_weight[address - REG_WEIGHT] = data;
      value = reg_weight[address - REG_WEIGHT];
    end else if (address >= REG_DECISIONS && address <= REG_PRECINCTS) begin
      mask = '0;
    end
  endfunction

  // -------------------------------------------------------------------------
  // Ring driver: one message at a time offered upstream, responses collected downstream

  typedef struct {
    logic [47:0] message;
    int id;
  } ring_send_t;

  typedef struct {
    logic [47:0] expected;
    logic [47:0] mask;
    int id;
  } ring_expect_t;

  ring_send_t ring_send_q[$];
  ring_expect_t ring_expect_q[$];
  logic [47:0] ring_replies[int];
  bit ring_lost[int];
  int ring_next_id = 1;
  int ring_offered_id = 0;
  longint ring_messages_out = 0;

  always @(posedge ring_clk) begin : ring_taker
    ring_expect_t expect_entry;
    logic [31:0] value;
    logic [31:0] mask;
    if (ring_in_valid_s && ring_in_ready_s) begin
      expect_entry.id = ring_offered_id;
      if (ring_in_reset_s) begin
        fail($sformatf("ring node took %s while in reset", ring_text(ring_in_data_s)));
        ring_lost[ring_offered_id] = 1;
      end else begin
        if (ring_in_data_s[45:40] == NODE && ring_in_data_s[47:46] inside {RING_WRITE, RING_READ}) begin
          register_access(ring_in_data_s[47:46], ring_in_data_s[39:32], ring_in_data_s[31:0], value, mask);
          expect_entry.expected = {RING_RESPONSE, NODE, ring_in_data_s[39:32], value};
          expect_entry.mask = {16'hFFFF, mask};
        end else begin
          expect_entry.expected = ring_in_data_s;
          expect_entry.mask = '1;
        end
        ring_expect_q.push_back(expect_entry);
      end
      ring_offered_id = 0;
      #(ring_period_ns * 0.37);
      ring_in_valid = 1'b0;
      ring_in_data = $urandom();
    end
  end

  // Offers the next message a third of a period after an edge, holding it until it is taken
  initial begin : ring_offer
    ring_send_t next;
    wait (clocks_run);
    forever begin
      @(posedge ring_clk);
      #(ring_period_ns * 0.37 + 0.001);
      if (!ring_in_valid && ring_send_q.size() > 0) begin
        next = ring_send_q.pop_front();
        ring_in_data = next.message;
        ring_in_valid = 1'b1;
        ring_offered_id = next.id;
      end
    end
  end

  // Outputs are undefined at power-up until the reset has acted (ring_checks)
  always @(posedge ring_clk) begin : ring_collector
    ring_expect_t head;
    if (ring_checks && ring_out_valid_s && ring_out_ready_s) begin
      ring_messages_out++;
      if (ring_expect_q.size() == 0) begin
        fail($sformatf("unexpected ring message %s", ring_text(ring_out_data_s)));
      end else begin
        head = ring_expect_q.pop_front();
        if (((ring_out_data_s ^ head.expected) & head.mask) != 0)
          fail($sformatf("ring message: expected %s, seen %s", ring_text(head.expected), ring_text(ring_out_data_s)));
        if (head.id != 0)
          ring_replies[head.id] = ring_out_data_s;
      end
    end
  end

  // Messages taken before a ring reset are lost with the node's state
  always @(posedge ring_clk)
    if (ring_in_reset_s && ring_expect_q.size() > 0) begin
      foreach (ring_expect_q[i])
        if (ring_expect_q[i].id != 0)
          ring_lost[ring_expect_q[i].id] = 1;
      ring_expect_q.delete();
    end

  // Downstream node
  always @(posedge ring_clk) begin
    #(ring_period_ns * 0.29);
    ring_out_ready = ($urandom_range(99) < ring_ready_percent);
  end

  // Held output until taken
  logic ring_out_valid_p = 0;
  logic ring_out_ready_p = 0;
  logic [47:0] ring_out_data_p;
  always @(posedge ring_clk) begin
    if (ring_checks && ring_rst_n_s && ring_high_edges > 3 && ring_out_valid_p && !ring_out_ready_p &&
        (!ring_out_valid_s || ring_out_data_s != ring_out_data_p))
      fail($sformatf("ring_out dropped or changed a message before it was taken: %s, then valid %0b %s",
                     ring_text(ring_out_data_p), ring_out_valid_s, ring_text(ring_out_data_s)));
    ring_out_valid_p = ring_out_valid_s;
    ring_out_ready_p = ring_out_ready_s;
    ring_out_data_p = ring_out_data_s;
  end

  task automatic ring_post(logic [47:0] message, output int id);
    ring_send_t entry;
    id = ring_next_id++;
    entry.message = message;
    entry.id = id;
    ring_send_q.push_back(entry);
  endtask

  // Waits for the reply to a posted message; ok is 0 when it was lost or never came
  task automatic ring_wait(int id, output logic [47:0] reply, output bit ok);
    longint start = ring_cycle;
    ok = 0;
    reply = '0;
    while (!ring_replies.exists(id) && !ring_lost.exists(id)) begin
      @(posedge ring_clk);
      if (ring_cycle - start > 20000) begin
        fail($sformatf("no ring reply to message %0d after 20000 ring cycles", id));
        return;
      end
    end
    if (ring_replies.exists(id)) begin
      reply = ring_replies[id];
      ring_replies.delete(id);
      ok = 1;
    end else begin
      ring_lost.delete(id);
    end
  endtask

  task automatic ring_access(logic [1:0] kind, logic [7:0] address, logic [31:0] data, output logic [31:0] value);
    int id;
    logic [47:0] reply;
    bit ok;
    ring_post(ring_message(kind, NODE, address, data), id);
    ring_wait(id, reply, ok);
    value = reply[31:0];
    if (!ok)
      fail($sformatf("ring access to 0x%02h lost", address));
  endtask

  task automatic ring_read(logic [7:0] address, output logic [31:0] value);
    ring_access(RING_READ, address, '0, value);
  endtask

  // Waits until EPOCH reads the same for the given number of ring cycles
  task automatic epoch_settle(int quiet_cycles, output logic [31:0] epoch);
    logic [31:0] value;
    longint since;
    ring_read(REG_EPOCH, epoch);
    since = ring_cycle;
    while (ring_cycle - since < quiet_cycles) begin
      ring_read(REG_EPOCH, value);
      if (value != epoch) begin
        epoch = value;
        since = ring_cycle;
      end
    end
  endtask

  // One configuration write, then EPOCH polled until the update has been taken
  bit config_lock = 0;
  int epoch_wait_cycles = 0;

  task automatic config_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] epoch_old;
    logic [31:0] epoch_new;
    logic [31:0] reply;
    longint start;
    ring_read(REG_EPOCH, epoch_old);
    ring_access(RING_WRITE, address, data, reply);
    start = ring_cycle;
    epoch_new = epoch_old;
    while (epoch_new == epoch_old) begin
      ring_read(REG_EPOCH, epoch_new);
      if (ring_cycle - start > 100000) begin
        fail($sformatf("EPOCH stayed at %0d after the write of 0x%08h to 0x%02h", epoch_old, data, address));
        return;
      end
    end
    epoch_wait_cycles += int'(ring_cycle - start);
    if (epoch_new[7:0] != epoch_old[7:0] + 8'd1 || epoch_new[31:8] != 0)
      fail($sformatf("EPOCH went from %0d to %0d for one write", epoch_old, epoch_new));
  endtask

  task automatic lock_config();
    while (config_lock)
      @(posedge ring_clk);
    config_lock = 1;
  endtask

  // -------------------------------------------------------------------------
  // Coefficient driver: beats in case order, each held until taken

  int next_beat = 0;            // next beat to offer
  int beat_limit = 0;           // beats below this index may be offered
  int beat_cap = MAX_BEATS;     // and below this one, where a test parks the input
  int offered_beat = -1;
  bit hold_descriptors = 0;
  int beats_accepted = 0;
  int precincts_accepted = 0;
  int expect_q[$];              // precincts accepted and not yet emitted
  bit precinct_after_reset [MAX_PRECINCTS];
  realtime first_beat_time = 0;
  realtime last_word_time = 0;

  // core reset bookkeeping
  bit dropping = 0;             // data beats are dropped until the next descriptor
  int dropped_expected = 0;
  int lost_precincts = 0;

  // extra beats that the bench makes itself, offered after the case
  logic [67:0] extra_beats[$];
  int extra_offered = 0;
  bit extra_current = 0;

  always @(posedge core_clk) begin : coef_driver
    int p;
    bit taken;
    taken = core_checks && coef_valid_s && coef_ready_s;
    if (taken) begin
      if (core_in_reset_s)
        fail($sformatf("coef beat taken while the core is in reset (edge %0d after the pin fell, %0d after it rose)",
                       core_low_edges, core_high_edges));
      if (beats_accepted == 0)
        first_beat_time = $realtime;
      beats_accepted++;
      if (extra_current) begin
        extra_offered++;
      end else if (offered_beat >= 0) begin
        if (input_beats[offered_beat][67]) begin
          p = precinct_of_beat[offered_beat];
          precinct_budget[p] = reg_budget[input_beats[offered_beat][18:16]][15:0];
          expect_q.push_back(p);
          precincts_accepted++;
          dropping = 0;
        end else if (dropping) begin
          dropped_expected++;
        end
        next_beat = offered_beat + 1;
      end
    end
    #(core_period_ns * 0.31);
    if (taken)
      coef_valid = 1'b0;
    if (!coef_valid) begin
      if (next_beat < beat_limit && next_beat < beat_cap && next_beat < beat_count && $urandom_range(99) >= gap_percent &&
          !(hold_descriptors && input_beats[next_beat][67])) begin
        {coef_desc, coef_band, coef_last, coef_data} = input_beats[next_beat];
        offered_beat = next_beat;
        extra_current = 0;
        coef_valid = 1'b1;
      end else if (next_beat >= beat_count && extra_offered < extra_beats.size()) begin
        {coef_desc, coef_band, coef_last, coef_data} = extra_beats[extra_offered];
        offered_beat = -1;
        extra_current = 1;
        coef_valid = 1'b1;
      end else begin
        coef_data = {$urandom(), $urandom()};
        coef_desc = $urandom();
        coef_last = $urandom();
        coef_band = $urandom();
      end
    end
  end

  // -------------------------------------------------------------------------
  // Packet sink: pkt_ready pattern, held words, framing and comparison with the model

  int packets_seen = 0;
  int packets_checked = 0;
  longint words_seen = 0;
  bit in_packet = 0;
  int packet_precinct = -1;
  int packet_word = 0;
  int packet_bytes_seen = 0;
  bit packet_mismatch = 0;
  bit packets_free = 0;       // after a format error the output is undefined
  int stall_left = 0;
  bit force_ready = 0;
  bit hold_ready = 0;
  int burst_words = 0;
  int burst_pause = 0;

  // In burst mode pkt_ready is high until one to eight words are taken, then low for burst_gap cycles, so the header
  // builder sizes its next DATA request against a packet queue that does not drain.
  always @(posedge core_clk) begin : pkt_ready_driver
    #(core_period_ns * 0.43);
    if (burst_words > 0 && core_checks && pkt_valid_s && pkt_ready_s) begin
      burst_words--;
      if (burst_words == 0)
        burst_pause = burst_gap;
    end
    if (hold_ready) begin
      pkt_ready = 1'b0;
    end else if (force_ready) begin
      pkt_ready = 1'b1;
    end else if (burst_gap > 0) begin
      if (burst_words == 0 && burst_pause > 0)
        burst_pause--;
      else if (burst_words == 0)
        burst_words = $urandom_range(8, 1);
      pkt_ready = burst_words > 0;
    end else if (stall_cycles > 0) begin
      if (stall_left > 0) begin
        stall_left--;
        pkt_ready = 1'b0;
      end else if ($urandom_range(2999) == 0) begin
        stall_left = $urandom_range(stall_cycles, stall_cycles / 2);
        pkt_ready = 1'b0;
      end else begin
        pkt_ready = ($urandom_range(99) < ready_percent);
      end
    end else begin
      pkt_ready = ($urandom_range(99) < ready_percent);
    end
  end

  logic pkt_valid_p = 0;
  logic pkt_ready_p = 0;
  logic [63:0] pkt_data_p;
  logic [4:0] pkt_flags_p;

  always @(posedge core_clk) begin : pkt_hold_check
    if (core_checks && core_rst_n_s && core_high_edges > 3 && pkt_valid_p && !pkt_ready_p &&
        (!pkt_valid_s || pkt_data_s != pkt_data_p || {pkt_first_s, pkt_last_s, pkt_bytes_s} != pkt_flags_p))
      fail($sformatf("packet word dropped or changed before it was taken: valid %0b data %016h flags %05b, was %016h %05b",
                     pkt_valid_s, pkt_data_s, {pkt_first_s, pkt_last_s, pkt_bytes_s}, pkt_data_p, pkt_flags_p));
    pkt_valid_p = pkt_valid_s;
    pkt_ready_p = pkt_ready_s;
    pkt_data_p = pkt_data_s;
    pkt_flags_p = {pkt_first_s, pkt_last_s, pkt_bytes_s};
  end

  function automatic string precinct_name(int p);
    return $sformatf("precinct %0d (sequence %0d)", p, input_beats[precinct_first_beat[p]][15:0]);
  endfunction

  always @(posedge core_clk) begin : pkt_monitor
    logic [68:0] expected;
    int valid_bytes;
    logic [63:0] byte_mask;
    if (core_checks && pkt_valid_s && pkt_ready_s) begin
      words_seen++;
      last_word_time = $realtime;
      if (core_in_reset_s)
        fail($sformatf("packet word taken while the core is in reset (edge %0d after the pin fell, %0d after it rose)",
                       core_low_edges, core_high_edges));
      if (!pkt_last_s && pkt_bytes_s != 0)
        fail($sformatf("pkt_bytes %0d on a word without pkt_last", pkt_bytes_s));
      if (pkt_first_s && in_packet)
        fail($sformatf("pkt_first inside the packet of %s, at word %0d", precinct_name(packet_precinct), packet_word));
      if (!pkt_first_s && !in_packet)
        fail("packet word without pkt_first outside a packet");
      if (pkt_first_s) begin
        in_packet = 1;
        packet_word = 0;
        packet_bytes_seen = 0;
        packet_mismatch = 0;
        if (expect_q.size() == 0) begin
          if (!packets_free)
            fail("packet with no precinct in the cluster");
          packet_precinct = -1;
        end else begin
          packet_precinct = expect_q[0];
        end
      end
      valid_bytes = pkt_last_s ? (pkt_bytes_s == 0 ? 8 : pkt_bytes_s) : 8;
      packet_bytes_seen += valid_bytes;
      if (packet_precinct >= 0 && in_packet) begin
        if (packet_word >= packet_length[packet_precinct]) begin
          if (!packet_mismatch)
            fail($sformatf("%s: packet longer than the model's %0d words", precinct_name(packet_precinct),
                           packet_length[packet_precinct]));
          packet_mismatch = 1;
        end else begin
          expected = packet_words[packet_first_word[packet_precinct] + packet_word];
          byte_mask = '1;
          if (expected[67])
            byte_mask = ~(64'hFFFF_FFFF_FFFF_FFFF >> (8 * ((expected[66:64] == 0) ? 8 : expected[66:64])));
          if (expected[68:64] != {pkt_first_s, pkt_last_s, pkt_bytes_s} || ((expected[63:0] ^ pkt_data_s) & byte_mask) != 0) begin
            if (!packet_mismatch)
              fail($sformatf("%s word %0d of %0d: expected first %0b last %0b bytes %0d data %016h, seen first %0b last %0b bytes %0d data %016h",
                             precinct_name(packet_precinct), packet_word, packet_length[packet_precinct], expected[68],
                             expected[67], expected[66:64], expected[63:0], pkt_first_s, pkt_last_s, pkt_bytes_s,
                             pkt_data_s));
            packet_mismatch = 1;
          end
        end
      end
      packet_word++;
      if (pkt_last_s && in_packet) begin
        if (packet_precinct >= 0) begin
          if (packet_word < packet_length[packet_precinct] && !packet_mismatch)
            fail($sformatf("%s: packet of %0d words, the model's has %0d", precinct_name(packet_precinct), packet_word,
                           packet_length[packet_precinct]));
          if (packet_bytes_seen > precinct_budget[packet_precinct] && packet_bytes_seen > 1)
            fail($sformatf("%s: packet of %0d bytes over its budget of %0d", precinct_name(packet_precinct),
                           packet_bytes_seen, precinct_budget[packet_precinct]));
          packets_checked++;
          void'(expect_q.pop_front());
        end
        packets_seen++;
        in_packet = 0;
      end
    end
  end

  // A core reset loses every precinct in the cluster and any packet cut short
  always @(posedge core_clk)
    if (core_in_reset_s) begin
      if (expect_q.size() > 0) begin
        lost_precincts += expect_q.size();
        expect_q.delete();
      end
      in_packet = 0;
      dropping = 1;
    end

  // -------------------------------------------------------------------------
  // Stream of the case: ring writes go in before the beat they are tagged with

  int writes_done = 0;

  task automatic apply_write(int index);
    lock_config();
    config_write(ring_writes[index][39:32], ring_writes[index][31:0]);
    writes_done = index + 1;
    config_lock = 0;
  endtask

  task automatic initial_configuration();
    logic [31:0] epoch;
    epoch_settle(100, epoch);
    if (epoch == 0)
      fail("EPOCH is still 0 after reset: no configuration update was taken");
    while (writes_done < write_count && ring_writes[writes_done][63:48] == 0)
      apply_write(writes_done);
    ring_read(REG_EPOCH, epoch);
    note($sformatf("configured with %0d writes, EPOCH %0d", writes_done, epoch));
  endtask

  task automatic stream_case();
    int tag;
    while (writes_done < write_count || next_beat < beat_count) begin
      tag = (writes_done < write_count) ? int'(ring_writes[writes_done][63:48]) : beat_count;
      beat_limit = tag;
      while (next_beat < tag && next_beat < beat_count)
        @(posedge core_clk);
      if (writes_done < write_count)
        apply_write(writes_done);
    end
    beat_limit = beat_count;
  endtask

  // Waits until every accepted precinct has left as a packet
  task automatic drain(int limit_cycles);
    longint start = core_cycle;
    while (expect_q.size() > 0 || in_packet || coef_valid || next_beat < beat_count ||
           extra_offered < extra_beats.size()) begin
      @(posedge core_clk);
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("stream stalled: beat %0d of %0d offered (valid %0b ready %0b), %0d precincts waiting for packets, %0d packets seen",
                       next_beat, beat_count, coef_valid, coef_ready, expect_q.size(), packets_seen));
        return;
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Status registers

  task automatic read_tiles(logic [7:0] base, output longint values [TILES], output realtime times [TILES]);
    logic [31:0] value;
    for (int t = 0; t < TILES; t++) begin
      ring_read(base + 8'(t), value);
      values[t] = value;
      times[t] = $realtime;
    end
  endtask

  task automatic check_status(longint blocks, longint cuts, longint dropped, longint precincts);
    logic [31:0] value;
    ring_read(REG_BLOCKS, value);
    if (blocks >= 0 && value != blocks)
      fail($sformatf("BLOCKS reads %0d, expected %0d", value, blocks));
    ring_read(REG_CUTS, value);
    if (cuts >= 0 && value != cuts)
      fail($sformatf("CUTS reads %0d, expected %0d", value, cuts));
    ring_read(REG_DROPPED, value);
    if (dropped >= 0 && value != dropped)
      fail($sformatf("DROPPED reads %0d, expected %0d", value, dropped));
    ring_read(REG_PRECINCTS, value);
    if (precincts >= 0 && value != precincts)
      fail($sformatf("PRECINCTS reads %0d, expected %0d", value, precincts));
  endtask

  // Counts before the case, for a case that follows another in the same run
  logic [31:0] status_base [MAX_STATUS] = '{default: '0};
  longint decisions_base [TILES] = '{default: 0};
  longint busy_base [TILES] = '{default: 0};

  // Values of status.hex, as the model gives them for the whole case
  task automatic check_case_status();
    logic [31:0] value;
    for (int i = 0; i < status_count; i++) begin
      ring_read(status_values[i][39:32], value);
      value -= status_base[i];
      if (value != status_values[i][31:0])
        fail($sformatf("register 0x%02h reads %0d, the model expects %0d", status_values[i][39:32], value,
                       status_values[i][31:0]));
    end
  endtask

  // Decision and entry counters of every tile; the decisions must add up to the model's
  // A cut block counts the decisions its coder took before it was stopped, which lie between those before the entry
  // whose word found the ring full and all the decisions of the block.
  task automatic check_decisions(longint expected_total, logic [31:0] enabled);
    longint decisions [TILES];
    longint busy [TILES];
    realtime times [TILES];
    longint total = 0;
    read_tiles(REG_DECISIONS, decisions, times);
    read_tiles(REG_BUSY, busy, times);
    for (int t = 0; t < TILES; t++) begin
      decisions[t] -= decisions_base[t];
      busy[t] -= busy_base[t];
      total += decisions[t];
      if (busy[t] < decisions[t])
        fail($sformatf("tile %0d: BUSY %0d below DECISIONS %0d", t, busy[t], decisions[t]));
      if (!enabled[t] && (decisions[t] != 0 || busy[t] != 0))
        fail($sformatf("tile %0d is disabled but coded %0d decisions in %0d entries", t, decisions[t], busy[t]));
    end
    if (expected_total >= 0 && (total < expected_total || total > case_decisions_max))
      fail($sformatf("DECISIONS add up to %0d, the model's blocks have %0d to %0d", total, expected_total,
                     case_decisions_max));
    note($sformatf("decisions %0d over %0d tiles", total, count_ones(enabled)));
  endtask

  // -------------------------------------------------------------------------
  // Start-up: both resets from time zero, ring node released first

  task automatic power_up();
    registers_reset();
    clocks_run = 1;
    // Runs on netlists start from random register values, and until the held core reset has crossed its
    // synchronizers into every tile the tiles' state is undefined, so the design's assertions wait for it.
    fork
      begin
        repeat (16) @(posedge core_clk);
        $asserton(0, dut);
      end
    join_none
    #(ring_period_ns * 4.3);
    ring_rst_n = 1'b1;
    #(ring_period_ns * 2.7);
    core_rst_n = 1'b1;
    force_ready = 0;
    repeat (6) @(posedge ring_clk);
  endtask

  // -------------------------------------------------------------------------
  // Tests

  // input link use inside the steady window
  bit in_window = 0;
  longint window_stalled = 0;
  longint window_taken = 0;
  longint window_cycles_seen = 0;

  always @(posedge core_clk)
    if (in_window) begin
      window_cycles_seen++;
      if (coef_valid_s && !coef_ready_s)
        window_stalled++;
      if (coef_valid_s && coef_ready_s)
        window_taken++;
    end

  // Steady window: tile counters at the descriptor of the opening precinct and at that of the last one
  typedef struct {
    longint decisions [TILES];
    longint busy [TILES];
    realtime decision_times [TILES];
    realtime busy_times [TILES];
  } tile_counts_t;

  task automatic read_counts(output tile_counts_t counts);
    read_tiles(REG_DECISIONS, counts.decisions, counts.decision_times);
    read_tiles(REG_BUSY, counts.busy, counts.busy_times);
  endtask

  // The first precinct after two blocks for every enabled tile, or -1
  function automatic int window_opening(int tiles);
    int blocks_before = 0;
    for (int p = 0; p < precinct_count; p++) begin
      if (blocks_before >= 2 * tiles)
        return p;
      blocks_before += precinct_blocks_of[p];
    end
    return -1;
  endfunction

  task automatic steady_window(int open_precinct, output tile_counts_t first, output tile_counts_t last,
                               output realtime from_ns, output realtime to_ns);
    wait (precincts_accepted > open_precinct);
    in_window = 1;
    from_ns = $realtime;
    read_counts(first);
    wait (precincts_accepted == precinct_count);
    in_window = 0;
    to_ns = $realtime;
    read_counts(last);
  endtask

  // Each enabled tile's rates over the core cycles between the replies to its own two reads
  task automatic window_rates(tile_counts_t first, tile_counts_t last, logic [31:0] enabled, output real rate,
                              output real entry_rate, output real window);
    real cycles;
    real busy_cycles;
    rate = 0;
    entry_rate = 0;
    window = 0;
    for (int t = 0; t < TILES; t++) begin
      if (!enabled[t])
        continue;
      cycles = (last.decision_times[t] - first.decision_times[t]) / core_period_ns;
      busy_cycles = (last.busy_times[t] - first.busy_times[t]) / core_period_ns;
      rate += (last.decisions[t] - first.decisions[t]) / cycles;
      entry_rate += (last.busy[t] - first.busy[t]) / busy_cycles;
      window += cycles / count_ones(enabled[TILES-1:0]);
      note($sformatf("tile %0d: %.4f decisions and %.4f entries a cycle", t,
                     (last.decisions[t] - first.decisions[t]) / cycles, (last.busy[t] - first.busy[t]) / busy_cycles));
    end
  endtask

  // Sustained workload with a steady window measured from the tiles' counters
  task automatic test_workload();
    int open_precinct;
    tile_counts_t first;
    tile_counts_t last;
    real rate;
    real entry_rate;
    real window;
    realtime from_ns;
    realtime to_ns;
    int enabled;

    load_case();
    power_up();
    initial_configuration();
    enabled = count_ones(reg_tile_enable & ((32'd1 << TILES) - 1));

    open_precinct = window_opening(TILES);
    if (open_precinct < 0 || open_precinct >= precinct_count - 2) begin
      fail("the workload case is too short for a steady window");
      open_precinct = precinct_count - 1;
    end

    fork
      stream_case();
      steady_window(open_precinct, first, last, from_ns, to_ns);
    join
    drain(2_000_000);

    window_rates(first, last, reg_tile_enable, rate, entry_rate, window);
    $display("FIGURE decisions_per_cycle %.4f", rate);
    $display("FIGURE tiles %0d", enabled);
    $display("FIGURE entries_per_cycle %.4f", entry_rate);
    $display("FIGURE window_cycles %.0f", window);
    $display("FIGURE steady_from_ns %.1f", from_ns);
    $display("FIGURE steady_to_ns %.1f", to_ns);
    if (last_word_time > first_beat_time)
      $display("FIGURE decisions_per_cycle_whole_run %.4f",
               case_decisions / ((last_word_time - first_beat_time) / core_period_ns));
    note($sformatf("steady window of %.0f cycles from precinct %0d: %.4f decisions a cycle, %.4f a tile", window,
                   open_precinct, rate, rate / enabled));
    note($sformatf("input in the window: %0d beats taken, %0d cycles held back by coef_ready, %0d idle", window_taken,
                   window_stalled, window_cycles_seen - window_taken - window_stalled));

    check_case_status();
    check_decisions(case_decisions, reg_tile_enable);
    check_error_register(0);
  endtask

  // A further case after the run's own, with pkt_ready held high and a steady window of its own. Such a case writes
  // every register that its precincts use, so the configuration that the run leaves behind does not matter.
  task automatic stream_load(string name);
    tile_counts_t first;
    tile_counts_t last;
    realtime times [TILES];
    realtime from_ns;
    realtime to_ns;
    real rate;
    real entry_rate;
    real window;
    int open_precinct;
    int tiles;
    string prefix;

    // bench state of the case before
    beat_limit = 0;
    next_beat = 0;
    offered_beat = -1;
    writes_done = 0;
    precincts_accepted = 0;
    precinct_count = 0;
    precinct_of_beat.delete();
    window_taken = 0;
    window_stalled = 0;
    window_cycles_seen = 0;
    case_name = name;
    load_case();

    // counts so far
    for (int i = 0; i < status_count; i++)
      ring_read(status_values[i][39:32], status_base[i]);
    read_tiles(REG_DECISIONS, decisions_base, times);
    read_tiles(REG_BUSY, busy_base, times);

    force_ready = 1;
    while (writes_done < write_count && ring_writes[writes_done][63:48] == 0)
      apply_write(writes_done);
    tiles = count_ones(reg_tile_enable & ((32'd1 << TILES) - 1));
    open_precinct = window_opening(tiles);
    if (open_precinct < 0 || open_precinct >= precinct_count - 2) begin
      fail($sformatf("case %s is too short for a steady window", name));
      open_precinct = precinct_count - 1;
    end

    fork
      stream_case();
      steady_window(open_precinct, first, last, from_ns, to_ns);
    join
    drain(2_000_000);

    window_rates(first, last, reg_tile_enable, rate, entry_rate, window);
    prefix = (name.substr(0, 3) == "top_") ? name.substr(4, name.len() - 1) : name;
    $display("FIGURE %s_decisions_per_cycle %.4f", prefix, rate);
    $display("FIGURE %s_tiles %0d", prefix, tiles);
    $display("FIGURE %s_decisions_per_tile_cycle %.4f", prefix, rate / tiles);
    $display("FIGURE %s_window_cycles %.0f", prefix, window);
    note($sformatf("%s: steady window of %.0f cycles from precinct %0d, %.4f decisions a cycle over %0d tiles", name,
                   window, open_precinct, rate, tiles));
    note($sformatf("input in the window: %0d beats taken, %0d cycles held back by coef_ready, %0d idle", window_taken,
                   window_stalled, window_cycles_seen - window_taken - window_stalled));

    check_case_status();
    check_decisions(case_decisions, reg_tile_enable);
    check_error_register(0);
  endtask

  // cases named in +loads, separated by commas
  task automatic stream_loads(string names);
    int from = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names.getc(i) == ",") begin
        if (i > from)
          stream_load(names.substr(from, i - 1));
        from = i + 1;
      end
  endtask

  // Plain stream of a case, with the sink's pattern set by plusargs
  task automatic test_stream();
    load_case();
    power_up();
    initial_configuration();
    stream_case();
    drain(2_000_000);
    check_case_status();
    check_decisions(case_decisions, reg_tile_enable);
    check_error_register(0);
  endtask

  // Blocks of the precincts whose descriptors were taken
  function automatic longint blocks_accepted();
    longint blocks = 0;
    for (int p = 0; p < precincts_accepted; p++)
      blocks += precinct_blocks_of[p];
    return blocks;
  endfunction

  // pkt_ready low from the start until hold_cycles after the first packet word is offered. The first bodies stay
  // in the rings, so a tile's block of a newer precinct finds its ring full and must wait for them, not be cut.
  task automatic test_ring_wait();
    logic [31:0] blocks_before;
    logic [31:0] blocks_after;
    longint busy_before [TILES];
    longint busy_after [TILES];
    realtime times [TILES];
    longint moved = 0;
    longint waiting;

    load_case();
    hold_ready = 1;
    power_up();
    initial_configuration();
    fork
      stream_case();
      begin
        wait (pkt_valid_s);
        repeat (hold_cycles) @(posedge core_clk);

        // every coder has stopped with blocks left to code
        ring_read(REG_BLOCKS, blocks_before);
        read_tiles(REG_BUSY, busy_before, times);
        repeat (1000) @(posedge core_clk);
        read_tiles(REG_BUSY, busy_after, times);
        ring_read(REG_BLOCKS, blocks_after);
        for (int t = 0; t < TILES; t++)
          moved += busy_after[t] - busy_before[t];
        waiting = blocks_accepted() - blocks_after;
        note($sformatf("end of the hold: %0d of %0d accepted blocks coded, %0d entries taken in the last 1000 cycles",
                       blocks_after, blocks_accepted(), moved));
        if (moved != 0 || blocks_after != blocks_before || waiting <= 0)
          fail($sformatf("no tile waits for ring space at the end of the hold (%0d blocks not coded, %0d entries taken)",
                         waiting, moved));
        hold_ready = 0;
      end
    join
    drain(2_000_000);
    check_case_status();
    check_decisions(case_decisions, reg_tile_enable);
    check_error_register(0);
  endtask

  task automatic check_error_register(logic [31:0] expected);
    logic [31:0] value;
    ring_read(REG_ERROR, value);
    if (value != expected)
      fail($sformatf("ERROR reads 0x%08h, expected 0x%08h", value, expected));
  endtask

  // Waits until the driver is inside a precinct with enough data beats left, returns that precinct
  task automatic wait_mid_precinct(int min_left, output int p);
    p = -1;
    while (p < 0) begin
      @(posedge core_clk);
      if (next_beat >= beat_count) begin
        fail($sformatf("the case has no precinct with %0d data beats left after a packet", min_left));
        return;
      end
      if (precincts_accepted > 0 && next_beat < beat_count && !input_beats[next_beat][67]) begin
        p = expect_q.size() > 0 ? expect_q[expect_q.size() - 1] : -1;
        if (p >= 0 && (p + 1 < precinct_count ? precinct_first_beat[p + 1] : beat_count) - next_beat < min_left)
          p = -1;
        if (p >= 0 && (packets_seen == 0 || p + 1 == precinct_count))
          p = -1;
      end
    end
  endtask

  // Parks the input in the middle of the data beats of precinct p
  task automatic park_input(int p);
    int first;
    int last;
    if (p >= precinct_count) begin
      fail($sformatf("the case has no precinct %0d to park the input in", p));
      return;
    end
    first = precinct_first_beat[p];
    last = (p + 1 < precinct_count) ? precinct_first_beat[p + 1] : beat_count;
    beat_cap = first + (last - first) / 2;
  endtask

  // Waits until the packet of precinct p is offered, then holds pkt_ready low so that the header builder stops
  // inside that precinct's header, whose bytes outlast the packet queue
  task automatic wait_inside_header(output int p);
    longint start = core_cycle;
    p = reset_precinct;
    while (!(pkt_valid_s && pkt_first_s && !in_packet && expect_q.size() > 0 && expect_q[0] == reset_precinct)) begin
      @(posedge core_clk);
      if (core_cycle - start > 400000 || packets_checked > reset_precinct) begin
        fail($sformatf("the packet of %s was never offered first in line", precinct_name(reset_precinct)));
        return;
      end
    end
    hold_ready = 1;
    repeat (300) @(posedge core_clk);
    if (next_beat != beat_cap)
      fail($sformatf("input at beat %0d instead of its parking place %0d", next_beat, beat_cap));
  endtask

  // Core reset alone in mid-traffic, with every port offering a transfer in the first cycle after release
  task automatic test_core_reset();
    int p;
    int id;
    logic [47:0] reply;
    bit ok;
    logic [31:0] epoch_before;
    logic [31:0] epoch_after;
    int first_after;
    longint blocks_after = 0;
    int packets_before;

    load_case();
    power_up();
    initial_configuration();
    if (reset_precinct >= 0)
      park_input(reset_precinct + 2);
    fork
      stream_case();
      begin
        if (reset_precinct >= 0)
          wait_inside_header(p);
        else
          wait_mid_precinct(reset_left, p);
        lock_config();
        ring_read(REG_EPOCH, epoch_before);
        packets_before = packets_checked;
        note($sformatf("core reset inside %s, %0d packets out", precinct_name(p), packets_before));
        force_ready = 1;

        // pin falls between edges and stays low for eleven cycles
        @(posedge core_clk);
        #(core_period_ns * 0.62);
        core_rst_n = 1'b0;
        hold_ready = 0;
        beat_cap = MAX_BEATS;
        repeat (11) @(posedge core_clk);

        // release just after the ring offer point, so that a status read is up at the next ring edge
        @(posedge ring_clk);
        #(ring_period_ns * 0.37 - 0.05);
        ring_post(ring_message(RING_READ, NODE, REG_BLOCKS, '0), id);
        #(0.06 + ring_period_ns * 0.5);
        core_rst_n = 1'b1;
        if (!coef_valid)
          fail("no coefficient beat was offered at the core release");
        ring_wait(id, reply, ok);
        if (!ok)
          fail("status read offered at the core release got no reply");
        else if (reply[31:0] != 0)
          fail($sformatf("BLOCKS reads %0d right after the core reset", reply[31:0]));
        force_ready = 0;

        // the reload after release is one update
        epoch_settle(200, epoch_after);
        if (epoch_after == epoch_before)
          fail("no configuration reload was taken after the core reset");
        config_lock = 0;
      end
    join
    drain(2_000_000);

    // counters restart at the release
    first_after = -1;
    for (int q = 0; q < precinct_count; q++)
      if (precinct_after_reset[q]) begin
        blocks_after += precinct_blocks_of[q];
        if (first_after < 0)
          first_after = q;
      end
    note($sformatf("%0d precincts lost, %0d beats dropped, first precinct after release %0d", lost_precincts,
                   dropped_expected, first_after));
    if (dropped_expected == 0)
      fail("the core reset dropped no beat, so the drop path went untested");
    check_status(blocks_after, -1, dropped_expected, packets_checked - packets_before);
    check_decisions(-1, reg_tile_enable);
    check_error_register(0);
  endtask

  // precincts whose descriptors were taken after a mid-traffic core reset
  always @(posedge core_clk)
    if (coef_valid_s && coef_ready_s && coef_desc_s && core_reset_count > 1 && !extra_current && offered_beat >= 0)
      precinct_after_reset[precinct_of_beat[offered_beat]] = 1;

  // Ring reset alone in mid-traffic: registers return to reset values, the core keeps coding
  task automatic test_ring_reset();
    int p;
    int id;
    logic [47:0] reply;
    bit ok;
    logic [31:0] value;
    logic [31:0] epoch;
    logic [7:0] probe_address;
    logic [31:0] probe_reset;
    int rewrites;

    load_case();
    power_up();
    initial_configuration();

    // a register that the case changed, read back at the release
    probe_address = REG_BUDGET;
    probe_reset = BUDGET_RESET;
    for (int w = 0; w < writes_done; w++)
      if (ring_writes[w][39:32] >= REG_BUDGET && ring_writes[w][39:32] < REG_WEIGHT + 8) begin
        probe_address = ring_writes[w][39:32];
        probe_reset = (probe_address < REG_MB) ? BUDGET_RESET : (probe_address < REG_WEIGHT) ? MB_RESET : WEIGHT_RESET;
      end

    // ERROR bit 0 set before the reset must be cleared by it
    ring_access(RING_WRITE, REG_TILE_ENABLE, 32'h3, value);
    check_error_register(1);
    ring_read(REG_TILE_ENABLE, value);
    epoch_settle(100, epoch);

    fork
      stream_case();
      begin
        wait_mid_precinct(reset_left, p);
        lock_config();
        hold_descriptors = 1;
        note($sformatf("ring reset inside %s", precinct_name(p)));
        force_ready = 1;
        @(posedge ring_clk);
        #(ring_period_ns * 0.55);
        ring_rst_n = 1'b0;
        repeat (5) @(posedge ring_clk);
        #(ring_period_ns * 0.2);
        ring_post(ring_message(RING_READ, NODE, probe_address, '0), id);
        registers_reset();
        #(ring_period_ns * 0.5);
        ring_rst_n = 1'b1;
        if (!coef_valid)
          fail("no coefficient beat was offered at the ring release");
        ring_wait(id, reply, ok);
        force_ready = 0;
        if (!ok)
          fail("read offered at the ring release got no reply");
        else if (reply[31:0] != probe_reset)
          fail($sformatf("register 0x%02h reads 0x%08h after the ring reset, expected its reset value 0x%08h",
                         probe_address, reply[31:0], probe_reset));
        check_error_register(0);

        // the node sends its reset configuration as one update
        epoch = 0;
        for (int i = 0; i < 20000 && epoch == 0; i++)
          ring_read(REG_EPOCH, epoch);
        epoch_settle(200, epoch);
        if (epoch != 1)
          fail($sformatf("EPOCH reads %0d after the ring reset, expected the one update of its release", epoch));

        // the configuration of the case again, before the next descriptor
        rewrites = writes_done;
        for (int w = 0; w < rewrites; w++)
          config_write(ring_writes[w][39:32], ring_writes[w][31:0]);
        hold_descriptors = 0;
        config_lock = 0;
      end
    join
    drain(2_000_000);
    check_case_status();
    check_decisions(case_decisions, reg_tile_enable);
    check_error_register(0);
  endtask

  // Three enabled tiles, the refused two-tile enable, and the register map
  task automatic test_three_tiles();
    logic [31:0] value;
    logic [31:0] kept;
    int id;
    int ids[$];
    logic [47:0] reply;
    logic [47:0] foreign[$];
    bit ok;

    load_case();
    power_up();
    check_status(0, 0, 0, 0);

    // reset values
    ring_read(REG_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID reads 0x%08h", value));
    for (int a = 0; a < 32; a++)
      if (a != REG_EPOCH)
        ring_read(8'(a), value);
    ring_read(8'h04, value);
    ring_read(8'h34, value);
    ring_read(8'hFF, value);

    // writes to read-only and unmapped addresses change nothing
    ring_access(RING_WRITE, REG_ID, 32'h1234_5678, value);
    ring_access(RING_WRITE, 8'h05, 32'hFFFF_FFFF, value);
    ring_read(8'h05, value);

    // other nodes' messages and other message types pass unchanged and in order
    foreign.push_back(ring_message(RING_WRITE, 6'd2, REG_BUDGET, 32'h0000_0100));
    foreign.push_back(ring_message(RING_READ, 6'd0, REG_ID, 32'hDEAD_BEEF));
    foreign.push_back(ring_message(RING_RESPONSE, NODE, REG_BUDGET, 32'h0000_0042));
    foreign.push_back(ring_message(RING_OTHER, NODE, 8'h77, 32'h0BAD_F00D));
    foreign.push_back(ring_message(RING_READ, 6'd63, REG_TILE_ENABLE, 32'h0));
    foreach (foreign[i]) begin
      ring_post(foreign[i], id);
      ids.push_back(id);
      ring_post(ring_message(RING_READ, NODE, REG_BUDGET + 8'(i), '0), id);
      ids.push_back(id);
    end
    foreach (ids[i]) begin
      ring_wait(ids[i], reply, ok);
      if (!ok)
        fail("a message of the pass-through burst was lost");
    end

    initial_configuration();
    kept = reg_tile_enable;

    // refused enable of two tiles: flag set, value kept
    ring_access(RING_WRITE, REG_TILE_ENABLE, 32'h0000_0011, value);
    if (value != kept)
      fail($sformatf("refused TILE_ENABLE write answered 0x%08h, expected the kept 0x%08h", value, kept));
    ring_read(REG_TILE_ENABLE, value);
    check_error_register(1);
    ring_access(RING_WRITE, REG_ERROR, 32'h0000_0001, value);
    check_error_register(0);
    ring_access(RING_WRITE, REG_TILE_ENABLE, 32'h0000_0000, value);
    check_error_register(1);
    ring_access(RING_WRITE, REG_ERROR, 32'h0000_0001, value);
    check_error_register(0);
    ring_read(REG_TILE_ENABLE, value);
    epoch_settle(100, value);

    stream_case();
    drain(2_000_000);
    check_case_status();
    check_decisions(case_decisions, reg_tile_enable);
    check_error_register(0);
  endtask

  // Error flags of the core: a block deeper than its M_b, then a precinct whose beats disagree with the descriptor
  task automatic error_tail();
    logic [63:0] descriptor;
    logic [31:0] value;
    int level = -1;
    int packets;
    longint start;

    for (int l = 0; l < 8 && level < 0; l++)
      if (reg_mb[l][4:0] < 15)
        level = l;
    if (level < 0) begin
      fail("no level with M_b below 15 for the error tail");
      return;
    end
    error_bits_free = 1;
    packets_free = 1;

    // LL slot of 4x4, one coefficient of fifteen planes
    descriptor = '0;
    descriptor[15:0] = 16'hE001;
    descriptor[18:16] = 0;
    descriptor[25:19] = 7'd4;
    descriptor[31:26] = 6'd4;
    if (level != 0)
      descriptor = {6'd0, 6'd4, 7'd4, 6'd4, 7'd4, 6'd4, 7'd4, 3'(level), 16'hE001};
    extra_beats.push_back({1'b1, 2'd0, 1'b0, descriptor});
    if (level == 0) begin
      extra_beats.push_back({1'b0, 2'd0, 1'b0, 64'h0000_0000_0000_7FFF});
      for (int x = 1; x < 4; x++)
        extra_beats.push_back({1'b0, 2'd0, x == 3, 64'h0000_0000_0000_0001});
    end else begin
      for (int s = 0; s < 3; s++)
        for (int x = 0; x < 4; x++)
          extra_beats.push_back({1'b0, 2'(s + 1), s == 2 && x == 3, (s == 0 && x == 0) ? 64'h0000_0000_0000_7FFF :
                                 64'h0000_0000_0000_0001});
    end
    start = core_cycle;
    packets = packets_seen;
    while (packets_seen == packets && core_cycle - start < 400000)
      @(posedge core_clk);
    if (packets_seen == packets)
      fail("no packet for the precinct with a block deeper than its M_b");
    ring_read(REG_ERROR, value);
    if (value[2] != 1'b1)
      fail($sformatf("ERROR reads 0x%08h after a 15-plane block at M_b %0d, bit 2 expected", value, reg_mb[level][4:0]));

    // one LL column of four rows, whose single beat lacks coef_last
    descriptor = '0;
    descriptor[25:19] = 7'd1;
    descriptor[31:26] = 6'd4;
    extra_beats.push_back({1'b1, 2'd0, 1'b0, descriptor});
    extra_beats.push_back({1'b0, 2'd0, 1'b0, 64'h0001_0001_0001_0001});
    extra_beats.push_back({1'b1, 2'd0, 1'b0, descriptor});
    extra_beats.push_back({1'b0, 2'd0, 1'b1, 64'h0001_0001_0001_0001});
    start = core_cycle;
    while (extra_offered < extra_beats.size() && core_cycle - start < 100000)
      @(posedge core_clk);
    repeat (200) @(posedge core_clk);
    ring_read(REG_ERROR, value);
    if (value[1] != 1'b1)
      fail($sformatf("ERROR reads 0x%08h after a precinct without its coef_last, bit 1 expected", value));
  endtask

  // Edge blocks, zero blocks, deep blocks and cuts, then the error flags
  task automatic test_edges();
    test_stream();
    error_tail();
  endtask

  // -------------------------------------------------------------------------
  // Main

  initial begin : main
    $assertoff(0, dut);
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("ring_ns=%f", ring_period_ns));
    void'($value$plusargs("timeout_us=%f", timeout_us));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("ring_ready=%d", ring_ready_percent));
    void'($value$plusargs("stall=%d", stall_cycles));
    void'($value$plusargs("reset_left=%d", reset_left));
    void'($value$plusargs("hold=%d", hold_cycles));
    void'($value$plusargs("reset_precinct=%d", reset_precinct));
    void'($value$plusargs("burst_gap=%d", burst_gap));
    void'($value$plusargs("loads=%s", loads));
    void'($urandom(seed));
    note($sformatf("test %s, case %s, core %.3f ns, ring %.3f ns, seed %0d", test_name, case_name, core_period_ns,
                   ring_period_ns, seed));

    case (test_name)
      "workload": test_workload();
      "config_change", "backpressure", "review", "corners", "stream": test_stream();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "ring_wait": test_ring_wait();
      "three_tiles": test_three_tiles();
      "edges": test_edges();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (loads != "" && errors == 0)
      stream_loads(loads);

    if (ring_expect_q.size() > 0)
      fail($sformatf("%0d ring messages never came back", ring_expect_q.size()));
    note($sformatf("%0d beats, %0d precincts, %0d packets checked, %0d ring messages, %0d core cycles",
                   beats_accepted, precincts_accepted, packets_checked, ring_messages_out, core_cycle));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin : watchdog
    #1;
    #(timeout_us * 1000.0);
    fail($sformatf("watchdog: no verdict after %.0f us (beat %0d of %0d, %0d packets)", timeout_us, next_beat,
                   beat_count, packets_seen));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
