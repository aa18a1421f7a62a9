// Self-checking testbench of one coder tile, against the reference model's tile case
`timescale 1ns/1ps
`include "fergana_tb_pkg.sv"

module t1_tile_tb;
  import fergana_tb_pkg::*;

  localparam int MAX_BEATS = 1 << 14;
  localparam int MAX_BLOCKS = 64;
  localparam int MAX_PASSES = 2048;
  localparam int MAX_BODY = 1 << 16;
  localparam int MAX_ENTRIES = 1 << 18;
  localparam int MAX_QUERIES = 1024;
  localparam int MAX_JOBS = 128;
  localparam int REPORT_LIMIT = 12;

  // ports
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [2:0] tile_id = 3'd5;
  logic ld_in_valid = 1'b0;
  logic ld_in_desc = 1'b0;
  logic [2:0] ld_in_tile = '0;
  logic [63:0] ld_in_data = '0;
  wire ld_out_valid;
  wire ld_out_desc;
  wire [2:0] ld_out_tile;
  wire [63:0] ld_out_data;
  logic rq_in_valid = 1'b0;
  logic [35:0] rq_in_data = '0;
  wire rq_out_valid;
  wire [35:0] rq_out_data;
  logic rs_in_valid = 1'b0;
  logic rs_in_last = 1'b0;
  logic [63:0] rs_in_data = '0;
  wire rs_out_valid;
  wire rs_out_last;
  wire [63:0] rs_out_data;
  wire st_credit;
  wire st_done;
  wire st_cut;
  wire st_decision;
  wire st_busy;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = '0;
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

  // run settings
  string test_name = "sequence";
  string case_name = "tile_sequence";
  string case_dir;
  int seed = 1;
  int strap = 5;
  int gap_percent = 0;
  int repeats = 4;
  real period_ns = 1.111;
  real timeout_us = 400.0;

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

  logic [67:0] load_beats [MAX_BEATS];
  logic [31:0] block_lines [MAX_BLOCKS];
  logic [15:0] pass_lengths [MAX_PASSES];
  logic [27:0] records [MAX_PASSES];
  logic [7:0] body [MAX_BODY];
  logic [15:0] entries [MAX_ENTRIES];
  logic [55:0] queries [MAX_QUERIES];
  case_summary summary;

  int block_count = 0;
  int query_count = 0;
  longint case_decisions = 0;

  // per block of the case, in load order
  int block_first_beat [MAX_BLOCKS];
  int block_beats [MAX_BLOCKS];
  int block_planes [MAX_BLOCKS];
  int block_passes [MAX_BLOCKS];
  int block_kept [MAX_BLOCKS];
  bit block_cut [MAX_BLOCKS];
  int block_first_pass [MAX_BLOCKS];
  int block_first_record [MAX_BLOCKS];
  int block_first_byte [MAX_BLOCKS];
  int block_bytes [MAX_BLOCKS];
  longint block_decisions [MAX_BLOCKS];
  longint block_entries [MAX_BLOCKS];
  int block_slot [MAX_BLOCKS];
  int block_number [MAX_BLOCKS];
  int block_width [MAX_BLOCKS];
  int block_height [MAX_BLOCKS];

  task automatic load_case();
    int beats;
    int passes;
    int record_count;
    int bytes;
    int entry_count;
    int beat;
    int pass;
    int record;
    int byte_index;
    int entry;
    int ends;
    logic [63:0] descriptor;
    summary = new();
    case_dir = {"tests/cases/", case_name};
    if (!summary.read({case_dir, "/summary.txt"})) begin
      fail($sformatf("cannot read %s/summary.txt", case_dir));
      return;
    end
    block_count = summary.number("blocks");
    beats = summary.number("beats");
    passes = summary.number("passes");
    record_count = summary.number("records");
    bytes = summary.number("body_bytes");
    entry_count = summary.number("entries");
    query_count = summary.number("queries");
    case_decisions = summary.number("decisions");
    if (block_count <= 0 || block_count > MAX_BLOCKS || beats > MAX_BEATS || passes > MAX_PASSES ||
        record_count > MAX_PASSES || bytes > MAX_BODY || entry_count > MAX_ENTRIES || query_count > MAX_QUERIES) begin
      fail($sformatf("case %s is out of the bench's sizes", case_name));
      block_count = 0;
      return;
    end
    $readmemh({case_dir, "/load.hex"}, load_beats, 0, beats - 1);
    $readmemh({case_dir, "/blocks.hex"}, block_lines, 0, block_count - 1);
    if (passes > 0)
      $readmemh({case_dir, "/lengths.hex"}, pass_lengths, 0, passes - 1);
    if (record_count > 0)
      $readmemh({case_dir, "/records.hex"}, records, 0, record_count - 1);
    if (bytes > 0)
      $readmemh({case_dir, "/body.hex"}, body, 0, bytes - 1);
    if (entry_count > 0)
      $readmemh({case_dir, "/entries.hex"}, entries, 0, entry_count - 1);
    if (query_count > 0)
      $readmemh({case_dir, "/thresh.hex"}, queries, 0, query_count - 1);

    // blocks of this tile: descriptor, then its data beats
    beat = 0;
    pass = 0;
    record = 0;
    byte_index = 0;
    entry = 0;
    for (int b = 0; b < block_count; b++) begin
      while (beat < beats && !(load_beats[beat][67] && load_beats[beat][66:64] == 0))
        beat++;
      if (beat >= beats) begin
        fail($sformatf("load.hex holds fewer than %0d blocks", block_count));
        block_count = b;
        break;
      end
      descriptor = load_beats[beat][63:0];
      block_first_beat[b] = beat;
      block_width[b] = descriptor[5:0];
      block_height[b] = descriptor[11:6];
      block_number[b] = descriptor[27:25];
      block_slot[b] = descriptor[30:28];
      block_beats[b] = 1 + block_width[b] * ((block_height[b] + 3) / 4);
      beat += block_beats[b];
      block_planes[b] = block_lines[b][31:24];
      block_passes[b] = block_lines[b][23:16];
      block_kept[b] = block_lines[b][15:8];
      block_cut[b] = block_lines[b][0];
      block_first_pass[b] = pass;
      block_first_record[b] = record;
      block_first_byte[b] = byte_index;
      block_bytes[b] = 0;
      for (int k = 0; k < block_kept[b]; k++)
        block_bytes[b] += pass_lengths[pass + k];
      pass += block_passes[b];
      record += block_kept[b];
      byte_index += block_bytes[b];
      if (block_passes[b] != (block_planes[b] == 0 ? 0 : 3 * block_planes[b] - 2))
        fail($sformatf("case block %0d: %0d passes for %0d planes", b, block_passes[b], block_planes[b]));

      // modeler entries of the block end with its last end-of-pass entry
      block_decisions[b] = 0;
      block_entries[b] = 0;
      ends = 0;
      while (ends < block_passes[b] && entry < entry_count) begin
        if (entries[entry][15])
          ends++;
        else
          block_decisions[b]++;
        block_entries[b]++;
        entry++;
      end
    end
    if (pass != passes || record != record_count || byte_index != bytes || entry != entry_count)
      fail($sformatf("case files disagree: passes %0d/%0d records %0d/%0d bytes %0d/%0d entries %0d/%0d", pass, passes,
                     record, record_count, byte_index, bytes, entry, entry_count));
    note($sformatf("case %s: %0d blocks, %0d queries (%s)", case_name, block_count, query_count,
                   summary.text("description")));
  endtask

  // Truncation point of a case block at a threshold, from its records
  function automatic int truncation(int b, logic [15:0] threshold);
    int point = 0;
    logic [27:0] record;
    for (int k = 0; k < block_kept[b]; k++) begin
      record = records[block_first_record[b] + k];
      if (record[27] && record[15:0] >= threshold)
        point = k + 1;
    end
    return point;
  endfunction

  function automatic int contribution(int b, int point);
    return point == 0 ? 0 : int'(records[block_first_record[b] + point - 1][26:16]);
  endfunction

  function automatic int cumulative(int b, int point);
    int total = 0;
    for (int k = 0; k < point; k++)
      total += pass_lengths[block_first_pass[b] + k];
    return total;
  endfunction

  // -------------------------------------------------------------------------
  // Jobs: blocks of the case as sent to the tile, each in a precinct slot

  int job_block [MAX_JOBS];
  int job_slot [MAX_JOBS];
  int job_group [MAX_JOBS];
  int job_count = 0;
  int group_count = 0;
  int group_slot [MAX_JOBS];

  // the case as the model wrote it: one group for each slot, in order of first load
  task automatic jobs_from_case();
    int group_of_slot [8];
    for (int s = 0; s < 8; s++)
      group_of_slot[s] = -1;
    job_count = 0;
    group_count = 0;
    for (int b = 0; b < block_count; b++) begin
      if (group_of_slot[block_slot[b]] < 0) begin
        group_of_slot[block_slot[b]] = group_count;
        group_slot[group_count] = block_slot[b];
        group_count++;
      end
      job_block[job_count] = b;
      job_slot[job_count] = block_slot[b];
      job_group[job_count] = group_of_slot[block_slot[b]];
      job_count++;
    end
  endtask

  // blocks repeated, each alone in its own slot, so that each is coded as in the case
  task automatic jobs_repeated(int pattern[$], int times);
    job_count = 0;
    group_count = 0;
    for (int r = 0; r < times; r++)
      foreach (pattern[i]) begin
        if (job_count == MAX_JOBS)
          return;
        job_block[job_count] = pattern[i];
        job_slot[job_count] = group_count % 8;
        job_group[job_count] = group_count;
        group_slot[group_count] = group_count % 8;
        group_count++;
        job_count++;
      end
  endtask

  // full-size blocks that are first in their slot and not cut
  function automatic void alone_blocks(output int pattern[$]);
    bit slot_seen [8];
    pattern.delete();
    for (int b = 0; b < block_count; b++) begin
      if (!slot_seen[block_slot[b]] && !block_cut[b] && block_width[b] == 32 && block_height[b] == 32)
        pattern.push_back(b);
      slot_seen[block_slot[b]] = 1;
    end
  endfunction

  // -------------------------------------------------------------------------
  // Clock, with every output sampled just before its edge

  realtime edge_time = 0;
  longint cycle = 0;
  bit clock_run = 0;

  logic ld_in_valid_s;
  logic ld_in_desc_s;
  logic [2:0] ld_in_tile_s;
  logic [63:0] ld_in_data_s;
  logic ld_out_valid_s;
  logic ld_out_desc_s;
  logic [2:0] ld_out_tile_s;
  logic [63:0] ld_out_data_s;
  logic rq_in_valid_s;
  logic [35:0] rq_in_data_s;
  logic rq_out_valid_s;
  logic [35:0] rq_out_data_s;
  logic rs_out_valid_s;
  logic rs_out_last_s;
  logic [63:0] rs_out_data_s;
  logic st_credit_s;
  logic st_done_s;
  logic st_cut_s;
  logic st_decision_s;
  logic st_busy_s;
  logic rst_n_s;

  initial begin : clock
    realtime high;
    realtime low;
    wait (clock_run);
    high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low = period_ns - high;
    #0.3;
    forever begin
      ld_in_valid_s = ld_in_valid;
      ld_in_desc_s = ld_in_desc;
      ld_in_tile_s = ld_in_tile;
      ld_in_data_s = ld_in_data;
      ld_out_valid_s = ld_out_valid;
      ld_out_desc_s = ld_out_desc;
      ld_out_tile_s = ld_out_tile;
      ld_out_data_s = ld_out_data;
      rq_in_valid_s = rq_in_valid;
      rq_in_data_s = rq_in_data;
      rq_out_valid_s = rq_out_valid;
      rq_out_data_s = rq_out_data;
      rs_out_valid_s = rs_out_valid;
      rs_out_last_s = rs_out_last;
      rs_out_data_s = rs_out_data;
      st_credit_s = st_credit;
      st_done_s = st_done;
      st_cut_s = st_cut;
      st_decision_s = st_decision;
      st_busy_s = st_busy;
      rst_n_s = rst_n;
      edge_time = $realtime;
      cycle++;
      core_clk = 1'b1;
      #(high);
      core_clk = 1'b0;
      #(low);
    end
  end

  // -------------------------------------------------------------------------
  // Reset: the tile registers rst_n once more, so its outputs are quiet from the fourth edge
  // with rst_n low until the first edge after it rises

  int low_edges = 0;
  int high_edges = 0;
  bit quiet = 0;
  bit armed = 0;
  int resets = 0;

  always @(posedge core_clk) begin
    if (quiet && (st_credit_s || st_done_s || st_cut_s || st_decision_s || st_busy_s || rs_out_valid_s))
      fail($sformatf("tile in reset but credit %0b done %0b cut %0b decision %0b busy %0b rs_out_valid %0b", st_credit_s,
                     st_done_s, st_cut_s, st_decision_s, st_busy_s, rs_out_valid_s));
    if (!rst_n_s) begin
      if (high_edges > 0 || low_edges == 0)
        low_edges = 0;
      low_edges++;
      high_edges = 0;
    end else if (high_edges < 1_000_000) begin
      high_edges++;
    end
    if (!quiet && low_edges >= 4 && !rst_n_s)
      resets++;
    quiet = low_edges >= 4 && (!rst_n_s || high_edges <= 1);
    if (quiet)
      armed = 1;
  end

  // checks of the chains and status wires run outside reset
  function automatic bit running();
    return armed && rst_n_s && high_edges > 3;
  endfunction

  // Every status output is a flop: it changes only at the clock edge
  always @(st_credit or st_done or st_cut or st_decision or st_busy or rs_out_valid or ld_out_valid or rq_out_valid)
    if (armed && $realtime != edge_time)
      fail("a status or chain output changed between clock edges");

  // -------------------------------------------------------------------------
  // Load and request chains pass every beat on one cycle later

  logic [68:0] ld_in_p;
  logic [36:0] rq_in_p;
  bit chain_p = 0;

  always @(posedge core_clk) begin
    if (running() && chain_p) begin
      if (ld_out_valid_s != ld_in_p[68] || (ld_out_valid_s && {ld_out_desc_s, ld_out_tile_s, ld_out_data_s} != ld_in_p[67:0]))
        fail($sformatf("load chain: out valid %0b %0b %0d %016h, in one cycle before %0b %0b %0d %016h", ld_out_valid_s,
                       ld_out_desc_s, ld_out_tile_s, ld_out_data_s, ld_in_p[68], ld_in_p[67], ld_in_p[66:64], ld_in_p[63:0]));
      if (rq_out_valid_s != rq_in_p[36] || (rq_out_valid_s && rq_out_data_s != rq_in_p[35:0]))
        fail($sformatf("request chain: out valid %0b %09h, in one cycle before %0b %09h", rq_out_valid_s, rq_out_data_s,
                       rq_in_p[36], rq_in_p[35:0]));
    end
    ld_in_p = {ld_in_valid_s, ld_in_desc_s, ld_in_tile_s, ld_in_data_s};
    rq_in_p = {rq_in_valid_s, rq_in_data_s};
    chain_p = running();
  end

  // -------------------------------------------------------------------------
  // Status wires: credits, done pulses in load order, decisions

  int credits = 2;
  int jobs_loaded = 0;
  int jobs_done = 0;
  int blocks_read = 0;
  realtime job_done_time [MAX_JOBS];
  longint job_done_cycle [MAX_JOBS];
  longint decisions_seen = 0;
  longint entries_seen = 0;

  always @(posedge core_clk) begin
    if (running()) begin
      if (st_decision_s)
        decisions_seen++;
      if (st_busy_s)
        entries_seen++;
      if (st_decision_s && !st_busy_s)
        fail("st_decision without st_busy");
      if (st_credit_s) begin
        credits++;
        if (credits > 2)
          fail($sformatf("credit returned with %0d already held: the tile holds no block for it", credits - 1));
        if (credits + jobs_loaded - blocks_read > 6)
          fail($sformatf("credit returned with %0d held and %0d blocks in the tile: no table entry is free", credits - 1,
                         jobs_loaded - blocks_read));
      end
      if (st_cut_s && !st_done_s)
        fail("st_cut without st_done");
      if (st_done_s) begin
        if (jobs_done >= jobs_loaded) begin
          fail($sformatf("done pulse with %0d blocks loaded and %0d done", jobs_loaded, jobs_done));
        end else begin
          if (st_cut_s != block_cut[job_block[jobs_done]])
            fail($sformatf("block %0d (case block %0d, slot %0d): st_cut %0b, the model %s it", jobs_done,
                           job_block[jobs_done], job_slot[jobs_done], st_cut_s,
                           block_cut[job_block[jobs_done]] ? string'("cuts") : string'("does not cut")));
          job_done_time[jobs_done] = $realtime;
          job_done_cycle[jobs_done] = cycle;
        end
        jobs_done++;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Load driver: a block goes out only against a credit; beats of other tiles fill some gaps

  bit load_foreign = 1;
  bit slot_free [8];
  bit abort_jobs = 0;

  always @(posedge core_clk) begin
    #(period_ns * 0.3);
    ld_in_valid = 1'b0;
    ld_in_data = {$urandom(), $urandom()};
    ld_in_desc = $urandom();
    ld_in_tile = $urandom();
  end

  task automatic load_beat(logic desc, logic [2:0] tile, logic [63:0] data);
    @(posedge core_clk);
    #(period_ns * 0.3 + 0.01);
    ld_in_valid = 1'b1;
    ld_in_desc = desc;
    ld_in_tile = tile;
    ld_in_data = data;
  endtask

  task automatic idle_or_foreign();
    logic [2:0] other;
    if (load_foreign && $urandom_range(1) == 0) begin
      other = $urandom();
      if (other == 3'(strap))
        other = other + 3'd1;
      load_beat($urandom(), other, {$urandom(), $urandom()});
    end else begin
      @(posedge core_clk);
    end
  endtask

  task automatic load_jobs();
    int b;
    logic [63:0] descriptor;
    logic [67:0] beat;
    for (int j = 0; j < job_count; j++) begin
      b = job_block[j];
      while (credits == 0 || !slot_free[job_slot[j]] && (j == 0 || job_group[j - 1] != job_group[j])) begin
        if (abort_jobs)
          return;
        idle_or_foreign();
      end
      credits--;
      slot_free[job_slot[j]] = 0;
      descriptor = load_beats[block_first_beat[b]][63:0];
      descriptor[30:28] = 3'(job_slot[j]);
      load_beat(1'b1, 3'(strap), descriptor);
      jobs_loaded++;
      for (int i = 1; i < block_beats[b]; i++) begin
        if (abort_jobs)
          return;
        while ($urandom_range(99) < gap_percent)
          idle_or_foreign();
        beat = load_beats[block_first_beat[b] + i];
        if (beat[67])
          fail($sformatf("case block %0d has a descriptor among its data beats", b));
        load_beat(1'b0, 3'(strap), beat[63:0]);
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Request chain from the east, response chain from the west

  typedef struct {
    logic [63:0] data;
    logic last;
  } response_t;

  response_t rs_seen[$];
  response_t rs_through[$];
  bit response_open = 0;
  int loop_in_sums_length = 0;
  int loop_in_sums_points = 0;
  bit loopback_on = 1;

  always @(posedge core_clk)
    if (running() && rs_out_valid_s) begin
      if (!response_open && !abort_jobs)
        fail($sformatf("response beat %016h with no request open", rs_out_data_s));
      rs_seen.push_back('{rs_out_data_s, rs_out_last_s});
    end

  // The top turns a THRESH or FINAL that leaves the west end into a response on rs_in
  always @(posedge core_clk) begin : loopback
    int delay;
    if (running() && rq_out_valid_s && loopback_on && rq_out_data_s[35:33] inside {OP_THRESH, OP_FINAL}) begin
      delay = $urandom_range(2);
      repeat (delay) @(posedge core_clk);
      #(period_ns * 0.35);
      rs_in_valid = 1'b1;
      rs_in_last = 1'b1;
      rs_in_data = {39'd0, 9'(loop_in_sums_points), 16'(loop_in_sums_length)};
      @(posedge core_clk);
      #(period_ns * 0.35);
      rs_in_valid = 1'b0;
      rs_in_last = $urandom();
      rs_in_data = {$urandom(), $urandom()};
    end
  end

  task automatic send_request(logic [2:0] op, logic [2:0] tile, logic [2:0] slot, logic [2:0] block, bit no_pass,
                              logic [15:0] value);
    @(posedge core_clk);
    #(period_ns * 0.25);
    rq_in_valid = 1'b1;
    rq_in_data = '0;
    rq_in_data[35:33] = op;
    rq_in_data[32:30] = tile;
    rq_in_data[29:27] = slot;
    rq_in_data[26:24] = block;
    rq_in_data[16] = no_pass;
    rq_in_data[15:0] = value;
    @(posedge core_clk);
    #(period_ns * 0.25);
    rq_in_valid = 1'b0;
    rq_in_data = {$urandom(), $urandom()};
  endtask

  task automatic next_response(string what, output response_t beat, output bit ok);
    longint start = cycle;
    ok = 0;
    while (rs_seen.size() == 0) begin
      if (abort_jobs)
        return;
      @(posedge core_clk);
      if (cycle - start > 200000) begin
        fail($sformatf("no response beat for %s after 200000 cycles", what));
        return;
      end
    end
    beat = rs_seen.pop_front();
    ok = 1;
  endtask

  // THRESH or FINAL: one beat carrying the sums of the row
  task automatic sum_request(logic [2:0] op, int slot, bit no_pass, logic [15:0] threshold, int length, int points);
    response_t beat;
    bit ok;
    string what = $sformatf("%s slot %0d threshold %0d%s", op == OP_THRESH ? string'("THRESH") : string'("FINAL"),
                            slot, threshold, no_pass ? string'(" no pass") : string'(""));
    loop_in_sums_length = $urandom_range(3) == 0 ? $urandom_range(4000) : 0;
    loop_in_sums_points = loop_in_sums_length > 0 ? $urandom_range(200) : 0;
    response_open = 1;
    send_request(op, 3'(strap), 3'(slot), 3'd0, no_pass, threshold);
    next_response(what, beat, ok);
    response_open = 0;
    if (!ok)
      return;
    if (!beat.last || beat.data[15:0] != 16'(length + loop_in_sums_length) || beat.data[24:16] != 9'(points + loop_in_sums_points))
      fail($sformatf("%s: expected last, %0d bytes and %0d points over %0d and %0d from the west, seen last %0b, %0d bytes, %0d points",
                     what, length, points, loop_in_sums_length, loop_in_sums_points, beat.last, beat.data[15:0],
                     beat.data[24:16]));
  endtask

  // INFO: planes, truncation point, cut, kept passes, then the lengths of passes 0 to n-1, four a beat
  task automatic info_request(int j, int point);
    int b = job_block[j];
    response_t beat;
    bit ok;
    int beats = 1 + (point + 3) / 4;
    string what = $sformatf("INFO of block %0d (case block %0d, slot %0d, k %0d)", j, b, job_slot[j], block_number[b]);
    response_open = 1;
    send_request(OP_INFO, 3'(strap), 3'(job_slot[j]), 3'(block_number[b]), 1'b0, '0);
    for (int i = 0; i < beats; i++) begin
      next_response(what, beat, ok);
      if (!ok)
        break;
      if (beat.last != (i == beats - 1))
        fail($sformatf("%s beat %0d of %0d: rs_last %0b", what, i, beats, beat.last));
      if (i == 0) begin
        if (beat.data[4:0] != block_planes[b] || beat.data[10:5] != point || beat.data[11] != block_cut[b] ||
            beat.data[17:12] != block_kept[b])
          fail($sformatf("%s: expected P %0d n %0d cut %0b kept %0d, seen P %0d n %0d cut %0b kept %0d", what,
                         block_planes[b], point, block_cut[b], block_kept[b], beat.data[4:0], beat.data[10:5],
                         beat.data[11], beat.data[17:12]));
      end else begin
        for (int f = 0; f < 4; f++)
          if (4 * (i - 1) + f < point && beat.data[16 * f +: 16] != pass_lengths[block_first_pass[b] + 4 * (i - 1) + f])
            fail($sformatf("%s: pass %0d length expected %0d, seen %0d", what, 4 * (i - 1) + f,
                           pass_lengths[block_first_pass[b] + 4 * (i - 1) + f], beat.data[16 * f +: 16]));
      end
      if (beat.last)
        break;
    end
    response_open = 0;
  endtask

  // DATA: the body of passes 0 to n-1, read in requests of one to eight beats
  task automatic data_request(int j, int point);
    int b = job_block[j];
    response_t beat;
    bit ok;
    int expected_bytes = cumulative(b, point);
    int position = 0;
    int count;
    int asked;
    bit finished = 0;
    int requests = 0;
    string what = $sformatf("DATA of block %0d (case block %0d, slot %0d, k %0d)", j, b, job_slot[j], block_number[b]);
    while (!finished && !abort_jobs) begin
      asked = $urandom_range(8, 1);
      requests++;
      response_open = 1;
      send_request(OP_DATA, 3'(strap), 3'(job_slot[j]), 3'(block_number[b]), 1'b0, 16'(asked));
      for (int i = 0; i < asked && !finished; i++) begin
        next_response(what, beat, ok);
        if (!ok) begin
          response_open = 0;
          return;
        end
        count = beat.data[58:56];
        if (count > 7)
          fail($sformatf("%s: byte count %0d", what, count));
        for (int k = 0; k < count && k < 7; k++) begin
          if (position < expected_bytes && beat.data[55 - 8 * k -: 8] != body[block_first_byte[b] + position])
            fail($sformatf("%s: byte %0d of %0d expected %02h, seen %02h", what, position, expected_bytes,
                           body[block_first_byte[b] + position], beat.data[55 - 8 * k -: 8]));
          position++;
        end
        if (expected_bytes == 0 && (count != 0 || !beat.last))
          fail($sformatf("%s: an empty body answers one beat of count 0 with rs_last, seen count %0d last %0b", what,
                         count, beat.last));
        finished = beat.last;
      end
      response_open = 0;
      if (requests > 2000) begin
        fail($sformatf("%s: no rs_last after %0d requests", what, requests));
        return;
      end
    end
    if (position != expected_bytes && !abort_jobs)
      fail($sformatf("%s: body of %0d bytes, expected %0d", what, position, expected_bytes));
  endtask

  // A response of another tile passes through unchanged
  task automatic foreign_response();
    response_t beat;
    response_t expected;
    bit ok;
    int beats = $urandom_range(4, 1);
    logic [2:0] other = 3'(strap) + 3'($urandom_range(7, 1));
    response_open = 1;
    send_request($urandom_range(1) ? OP_INFO : OP_DATA, other, 3'($urandom()), 3'($urandom()), 1'b0, 16'(beats));
    repeat ($urandom_range(3)) @(posedge core_clk);
    for (int i = 0; i < beats; i++) begin
      expected.data = {$urandom(), $urandom()};
      expected.last = i == beats - 1;
      rs_through.push_back(expected);
      @(posedge core_clk);
      #(period_ns * 0.35);
      rs_in_valid = 1'b1;
      rs_in_last = expected.last;
      rs_in_data = expected.data;
      @(posedge core_clk);
      #(period_ns * 0.35);
      rs_in_valid = 1'b0;
    end
    while (rs_through.size() > 0) begin
      next_response("a response of another tile", beat, ok);
      if (!ok)
        break;
      expected = rs_through.pop_front();
      if (beat.data != expected.data || beat.last != expected.last)
        fail($sformatf("response of another tile: sent %016h last %0b, seen %016h last %0b", expected.data,
                       expected.last, beat.data, beat.last));
    end
    repeat (4) @(posedge core_clk);
    response_open = 0;
  endtask

  // -------------------------------------------------------------------------
  // Readback of a group (one precinct slot) once all its blocks are coded

  int queries_used = 0;
  int groups_read = 0;
  bit hold_readback = 0;
  int groups_allowed = MAX_JOBS;
  realtime info_time [MAX_JOBS];
  longint body_read_cycle [MAX_JOBS];
  int body_hold = 0;

  task automatic read_group(int g);
    int slot = group_slot[g];
    int members[$];
    int length;
    int points;
    logic [15:0] threshold;
    logic [15:0] final_threshold;
    logic [15:0] thresholds[$];
    bit no_pass;
    int point [MAX_JOBS];
    int last_job;

    for (int j = 0; j < job_count; j++)
      if (job_group[j] == g)
        members.push_back(j);
    last_job = members[members.size() - 1];
    while (jobs_done <= last_job || hold_readback || g >= groups_allowed) begin
      if (abort_jobs)
        return;
      @(posedge core_clk);
    end

    // the model's threshold queries for this slot, checked against the bench's own sums first
    for (int q = 0; q < query_count && job_count == block_count; q++) begin
      if (queries[q][55:48] != slot)
        continue;
      threshold = queries[q][47:32];
      length = 0;
      points = 0;
      foreach (members[i]) begin
        points += truncation(job_block[members[i]], threshold);
        length += contribution(job_block[members[i]], truncation(job_block[members[i]], threshold));
      end
      if (length != queries[q][15:0] || points != queries[q][31:16])
        fail($sformatf("bench and model disagree on slot %0d at threshold %0d: %0d bytes %0d points against %0d and %0d",
                       slot, threshold, length, points, queries[q][15:0], queries[q][31:16]));
      sum_request(OP_THRESH, slot, 0, threshold, queries[q][15:0], queries[q][31:16]);
      thresholds.push_back(threshold);
      queries_used++;
      if (abort_jobs)
        return;
    end

    // and some of the bench's own
    repeat (2) begin
      threshold = $urandom_range(2) == 0 ? 16'($urandom()) : 16'($urandom_range(4000));
      length = 0;
      points = 0;
      foreach (members[i]) begin
        points += truncation(job_block[members[i]], threshold);
        length += contribution(job_block[members[i]], truncation(job_block[members[i]], threshold));
      end
      sum_request(OP_THRESH, slot, 0, threshold, length, points);
      thresholds.push_back(threshold);
      if (abort_jobs)
        return;
    end

    // the final threshold fixes every block's truncation point; every fifth group keeps no pass
    thresholds.sort();
    final_threshold = thresholds[thresholds.size() / 2];
    no_pass = g % 5 == 3;
    length = 0;
    points = 0;
    foreach (members[i]) begin
      point[members[i]] = no_pass ? 0 : truncation(job_block[members[i]], final_threshold);
      points += point[members[i]];
      length += contribution(job_block[members[i]], point[members[i]]);
      if (contribution(job_block[members[i]], point[members[i]]) != cumulative(job_block[members[i]], point[members[i]]))
        fail($sformatf("case block %0d: record length %0d disagrees with its pass lengths %0d at pass %0d",
                       job_block[members[i]], contribution(job_block[members[i]], point[members[i]]),
                       cumulative(job_block[members[i]], point[members[i]]), point[members[i]]));
    end
    sum_request(OP_FINAL, slot, no_pass, final_threshold, length, points);

    // header builder order: every INFO, then every body
    foreach (members[i]) begin
      if (abort_jobs)
        return;
      info_request(members[i], point[members[i]]);
      info_time[members[i]] = $realtime;
    end
    if (load_foreign && !abort_jobs)
      foreign_response();

    // A held body read keeps the group's records in the pool, so no waiting block may code meanwhile
    if (body_hold > 0) begin
      longint quiet = decisions_seen;
      repeat (body_hold) @(posedge core_clk);
      if (decisions_seen != quiet)
        fail($sformatf("%0d decisions coded while the records in the pool still had their body unread",
                       decisions_seen - quiet));
      body_hold = 0;
    end
    foreach (members[i])
      if (!abort_jobs) begin
        data_request(members[i], point[members[i]]);
        body_read_cycle[members[i]] = cycle;
        blocks_read++;
      end
    if (abort_jobs)
      return;
    slot_free[slot] = 1;
    groups_read++;
  endtask

  task automatic read_all();
    for (int g = 0; g < group_count && !abort_jobs; g++)
      read_group(g);
  endtask

  // -------------------------------------------------------------------------
  // Tests

  task automatic reset_tile(int cycles);
    @(posedge core_clk);
    #(period_ns * 0.6);
    rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(period_ns * 0.6);
    rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    credits = 2;
    jobs_loaded = 0;
    jobs_done = 0;
    blocks_read = 0;
    queries_used = 0;
    groups_read = 0;
    decisions_seen = 0;
    entries_seen = 0;
    for (int s = 0; s < 8; s++)
      slot_free[s] = 1;
  endtask

  // Decisions and entries of the coder add up to the model's, exactly when no block is cut
  task automatic check_counts();
    longint decisions_uncut = 0;
    longint decisions_all = 0;
    longint entries_uncut = 0;
    longint entries_all = 0;
    bit any_cut = 0;
    for (int j = 0; j < job_count; j++) begin
      decisions_all += block_decisions[job_block[j]];
      entries_all += block_entries[job_block[j]];
      if (block_cut[job_block[j]])
        any_cut = 1;
      else begin
        decisions_uncut += block_decisions[job_block[j]];
        entries_uncut += block_entries[job_block[j]];
      end
    end
    if (!any_cut && (decisions_seen != decisions_all || entries_seen != entries_all))
      fail($sformatf("coder took %0d decisions in %0d entries, the model's blocks have %0d in %0d", decisions_seen,
                     entries_seen, decisions_all, entries_all));
    if (any_cut && (decisions_seen < decisions_uncut || decisions_seen > decisions_all || entries_seen < entries_uncut ||
                    entries_seen > entries_all))
      fail($sformatf("coder took %0d decisions in %0d entries, outside %0d to %0d decisions and %0d to %0d entries",
                     decisions_seen, entries_seen, decisions_uncut, decisions_all, entries_uncut, entries_all));
    if (job_count == block_count && decisions_all != case_decisions)
      fail($sformatf("case summary gives %0d decisions, its entries %0d", case_decisions, decisions_all));
    note($sformatf("%0d blocks, %0d decisions in %0d entries (model %0d to %0d)", job_count, decisions_seen,
                   entries_seen, decisions_uncut, decisions_all));
  endtask

  task automatic finish_jobs();
    longint start = cycle;
    while (jobs_done < job_count || groups_read < group_count) begin
      @(posedge core_clk);
      if (cycle - start > 2_000_000) begin
        fail($sformatf("stalled with %0d of %0d blocks loaded, %0d done, %0d of %0d groups read, %0d credits",
                       jobs_loaded, job_count, jobs_done, groups_read, group_count, credits));
        return;
      end
    end
    repeat (20) @(posedge core_clk);
    if (credits != 2)
      fail($sformatf("%0d credits held after every block left the tile, expected 2", credits));
  endtask

  task automatic run_jobs();
    fork
      load_jobs();
      read_all();
    join
    finish_jobs();
    check_counts();
  endtask

  // The whole case, blocks in their own slots
  task automatic test_sequence();
    load_case();
    jobs_from_case();
    reset_tile(6);
    run_jobs();
  endtask

  // A reset while blocks are coded and read back, then the whole case again
  task automatic test_reset();
    load_case();
    jobs_from_case();
    reset_tile(6);
    fork
      load_jobs();
      read_all();
      begin
        wait (jobs_done >= 3 && decisions_seen > 0);
        repeat ($urandom_range(200, 20)) @(posedge core_clk);
        abort_jobs = 1;
      end
    join
    repeat (4) @(posedge core_clk);
    rs_in_valid = 1'b0;
    rq_in_valid = 1'b0;
    note($sformatf("reset with %0d blocks loaded and %0d done", jobs_loaded, jobs_done));
    reset_tile(9);
    rs_seen.delete();
    response_open = 0;
    abort_jobs = 0;
    run_jobs();
    if (resets < 2)
      fail("the tile saw no reset in mid-traffic");
  endtask

  // Six all-refinement blocks held unread: the sixth waits for records until the first block's body is read
  task automatic test_records();
    int pattern[$];
    int b = -1;
    longint quiet_from;
    load_case();
    for (int i = 0; i < block_count; i++)
      if (b < 0 && block_planes[i] >= 8 && block_bytes[i] < 64 && !block_cut[i])
        b = i;
    if (b < 0) begin
      fail("the case has no deep block with a short body for the record test");
      return;
    end
    for (int i = 0; i < 6; i++)
      pattern.push_back(b);
    jobs_repeated(pattern, 1);
    note($sformatf("six copies of case block %0d, %0d records each", b, block_passes[b]));
    if (6 * block_passes[b] <= 128 || 5 * block_passes[b] > 128)
      fail($sformatf("%0d records a block do not make the sixth block wait", block_passes[b]));
    reset_tile(6);
    hold_readback = 1;
    fork
      load_jobs();
      read_all();
      begin
        wait (jobs_done == 5 && jobs_loaded == 6);
        quiet_from = decisions_seen;
        repeat (3000) @(posedge core_clk);
        if (decisions_seen != quiet_from || jobs_done != 5)
          fail($sformatf("the sixth block coded %0d decisions while its records were not free",
                         decisions_seen - quiet_from));
        body_hold = 2000;
        hold_readback = 0;
      end
    join
    finish_jobs();
    check_counts();
    if (job_done_time[5] < info_time[0])
      fail("the sixth block finished before the first block's records were freed");
    if (body_hold != 0)
      fail("the first block's body read was never held");
  endtask

  // Ring words of a case block that is not cut, seven bytes a word and a partial word at the end of each pass
  function automatic int ring_words(int b);
    int words = 0;
    for (int k = 0; k < block_passes[b]; k++)
      words += (pass_lengths[block_first_pass[b] + k] + 6) / 7;
    return words;
  endfunction

  // The largest block seven times, each in its own slot, and each slot read back only once the next block has
  // found the ring full of its words. Every block but the first must wait for the body before it to be read,
  // not be cut, and the older block takes each of the six table entries once.
  task automatic test_wait();
    int pattern[$];
    int candidates[$];
    int b = -1;
    longint quiet_from;
    longint entries_before;
    load_case();
    alone_blocks(candidates);
    foreach (candidates[i])
      if (b < 0 || ring_words(candidates[i]) > ring_words(b))
        b = candidates[i];
    if (b < 0 || 2 * ring_words(b) <= 256) begin
      fail("the case has no block large enough to fill the ring twice over");
      return;
    end
    for (int i = 0; i < 7; i++)
      pattern.push_back(b);
    jobs_repeated(pattern, 1);
    note($sformatf("case block %0d seven times, %0d ring words each", b, ring_words(b)));
    reset_tile(6);
    groups_allowed = 0;
    fork
      load_jobs();
      read_all();
      begin
        for (int j = 1; j < job_count; j++) begin
          wait (jobs_done == j && jobs_loaded > j);
          quiet_from = cycle;
          entries_before = entries_seen;
          while (cycle - quiet_from < 2000 && jobs_done == j) begin
            @(posedge core_clk);
            if (entries_seen != entries_before) begin
              entries_before = entries_seen;
              quiet_from = cycle;
            end
          end
          if (jobs_done != j)
            fail($sformatf("block %0d finished while the words of block %0d filled the ring", j, j - 1));
          groups_allowed = j;
        end
        groups_allowed = MAX_JOBS;
      end
    join
    finish_jobs();
    check_counts();
    for (int j = 1; j < job_count; j++)
      if (job_done_cycle[j] <= body_read_cycle[j - 1])
        fail($sformatf("block %0d was done before the body of block %0d had been read", j, j - 1));
  endtask

  // Full-size blocks repeated with the coder kept busy; decisions a cycle from the first to the second-to-last done
  task automatic test_workload();
    int pattern[$];
    longint from_cycle;
    longint to_cycle;
    longint from_decisions;
    longint to_decisions;
    real rate;
    load_case();
    alone_blocks(pattern);
    if (pattern.size() == 0) begin
      fail("the case has no full-size block alone in its slot");
      return;
    end
    jobs_repeated(pattern, repeats);
    reset_tile(6);
    load_foreign = 0;
    fork
      load_jobs();
      read_all();
      begin
        wait (jobs_done >= 1);
        from_cycle = cycle;
        from_decisions = decisions_seen;
        wait (jobs_done >= job_count - 1);
        to_cycle = cycle;
        to_decisions = decisions_seen;
      end
    join
    finish_jobs();
    check_counts();
    rate = real'(to_decisions - from_decisions) / real'(to_cycle - from_cycle);
    $display("FIGURE decisions_per_cycle %.4f", rate);
    $display("FIGURE tiles 1");
    $display("FIGURE window_cycles %0d", to_cycle - from_cycle);
    note($sformatf("%0d blocks, %0d decisions over %0d cycles", job_count - 2, to_decisions - from_decisions,
                   to_cycle - from_cycle));
  endtask

  // -------------------------------------------------------------------------
  // Main

  initial begin : main
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("tile_id=%d", strap));
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("repeat=%d", repeats));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("timeout_us=%f", timeout_us));
    void'($urandom(seed));
    tile_id = 3'(strap);
    for (int s = 0; s < 8; s++)
      slot_free[s] = 1;
    note($sformatf("test %s, case %s, tile %0d, %.3f ns, seed %0d", test_name, case_name, strap, period_ns, seed));
    clock_run = 1;

    case (test_name)
      "sequence": test_sequence();
      "reset": test_reset();
      "records": test_records();
      "wait": test_wait();
      "workload": test_workload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin : watchdog
    #1;
    #(timeout_us * 1000.0);
    fail($sformatf("watchdog: no verdict after %.0f us (%0d of %0d blocks loaded, %0d done, %0d groups read)", timeout_us,
                   jobs_loaded, job_count, jobs_done, groups_read));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
