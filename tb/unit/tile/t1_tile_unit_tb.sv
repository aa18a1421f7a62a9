// Unit bench of t1_tile against a tile case of the reference model: loads the case's blocks through the load
// chain against credits, reads every precinct slot back with THRESH, FINAL, INFO and DATA once its blocks are
// done, and checks ring words, pass lengths, records, status pulses and every response.
`timescale 1ns/1ps

module t1_tile_unit_tb;

  localparam int MAX_BEATS = 1 << 14;
  localparam int MAX_BLOCKS = 64;
  localparam int MAX_PASSES = 1 << 12;
  localparam int MAX_WORDS = 1 << 14;
  localparam int MAX_BYTES = 1 << 17;
  localparam int MAX_QUERIES = 1 << 11;

  localparam logic [2:0] OP_THRESH = 3'd1;
  localparam logic [2:0] OP_FINAL = 3'd2;
  localparam logic [2:0] OP_INFO = 3'd3;
  localparam logic [2:0] OP_DATA = 3'd4;

  // case files
  logic [67:0] load_beats [MAX_BEATS];
  logic [31:0] block_lines [MAX_BLOCKS];
  logic [15:0] pass_lengths [MAX_PASSES];
  logic [27:0] records [MAX_PASSES];
  logic [63:0] ring_words [MAX_WORDS];
  logic [7:0]  body_bytes [MAX_BYTES];
  logic [55:0] queries [MAX_QUERIES];

  int n_blocks;
  int n_beats;
  int n_passes;
  int n_records;
  int n_words;
  int n_body;
  int n_queries;

  // per block, in load order
  int block_slot [MAX_BLOCKS];
  int block_number [MAX_BLOCKS];
  int block_planes [MAX_BLOCKS];
  int block_coded [MAX_BLOCKS];
  int block_kept [MAX_BLOCKS];
  int block_cut [MAX_BLOCKS];
  int block_pass_first [MAX_BLOCKS];
  int block_record_first [MAX_BLOCKS];
  int block_body_first [MAX_BLOCKS];
  int block_body_bytes [MAX_BLOCKS];

  // DUT
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ld_in_valid = 1'b0;
  logic        ld_in_desc = 1'b0;
  logic [2:0]  ld_in_tile = '0;
  logic [63:0] ld_in_data = '0;
  logic        ld_out_valid;
  logic        ld_out_desc;
  logic [2:0]  ld_out_tile;
  logic [63:0] ld_out_data;
  logic        rq_in_valid = 1'b0;
  logic [35:0] rq_in_data = '0;
  logic        rq_out_valid;
  logic [35:0] rq_out_data;
  logic        rs_in_valid;
  logic        rs_in_last;
  logic [63:0] rs_in_data;
  logic        rs_out_valid;
  logic        rs_out_last;
  logic [63:0] rs_out_data;
  logic        st_credit;
  logic        st_done;
  logic        st_cut;
  logic        st_decision;
  logic        st_busy;
  logic [1:0]  scan_out;

  t1_tile dut (
    .core_clk     (clk),
    .rst_n        (rst_n),
    .tile_id      (3'd0),
    .ld_in_valid  (ld_in_valid),
    .ld_in_desc   (ld_in_desc),
    .ld_in_tile   (ld_in_tile),
    .ld_in_data   (ld_in_data),
    .ld_out_valid (ld_out_valid),
    .ld_out_desc  (ld_out_desc),
    .ld_out_tile  (ld_out_tile),
    .ld_out_data  (ld_out_data),
    .rq_in_valid  (rq_in_valid),
    .rq_in_data   (rq_in_data),
    .rq_out_valid (rq_out_valid),
    .rq_out_data  (rq_out_data),
    .rs_in_valid  (rs_in_valid),
    .rs_in_last   (rs_in_last),
    .rs_in_data   (rs_in_data),
    .rs_out_valid (rs_out_valid),
    .rs_out_last  (rs_out_last),
    .rs_out_data  (rs_out_data),
    .st_credit    (st_credit),
    .st_done      (st_done),
    .st_cut       (st_cut),
    .st_decision  (st_decision),
    .st_busy      (st_busy),
    .scan_en      (1'b0),
    .scan_in      (2'b0),
    .scan_out     (scan_out)
  );

  always #1 clk = !clk;

  // options
  string case_dir;
  int    seed;
  int    load_gaps;
  int    loopback_delay;
  int    check_pass_order;
  int    cycle_limit;
  int    foreign;
  int    read_delay;
  int    errors = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic int summary_value(input string key);
    int    handle;
    string line;
    string name;
    int    value;
    handle = $fopen({case_dir, "/summary.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/summary.txt", case_dir);
    end
    while (!$feof(handle)) begin
      void'($fgets(line, handle));
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] == "=") begin
          name = line.substr(0, i - 1);
          if (name == key) begin
            value = line.substr(i + 1, line.len() - 1).atoi();
            $fclose(handle);
            return value;
          end
        end
      end
    end
    $fclose(handle);
    $fatal(1, "summary has no %s", key);
    return 0;
  endfunction

  // case set-up
  initial begin
    int pass_first;
    int record_first;
    int body_first;
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/tile_sequence";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("gaps=%d", load_gaps)) begin
      load_gaps = 0;
    end
    if (!$value$plusargs("loopback=%d", loopback_delay)) begin
      loopback_delay = 1;
    end
    if (!$value$plusargs("pass_order=%d", check_pass_order)) begin
      check_pass_order = 1;
    end
    if (!$value$plusargs("cycles=%d", cycle_limit)) begin
      cycle_limit = 4_000_000;
    end
    if (!$value$plusargs("foreign=%d", foreign)) begin
      foreign = 0;
    end
    if (!$value$plusargs("read_delay=%d", read_delay)) begin
      read_delay = 0;
    end
    void'($urandom(seed));
    n_blocks = summary_value("blocks");
    n_beats = summary_value("beats");
    n_passes = summary_value("passes");
    n_records = summary_value("records");
    n_words = summary_value("words");
    n_body = summary_value("body_bytes");
    n_queries = summary_value("queries");
    $readmemh({case_dir, "/load.hex"}, load_beats, 0, n_beats - 1);
    $readmemh({case_dir, "/blocks.hex"}, block_lines, 0, n_blocks - 1);
    $readmemh({case_dir, "/lengths.hex"}, pass_lengths, 0, n_passes - 1);
    $readmemh({case_dir, "/records.hex"}, records, 0, n_records - 1);
    $readmemh({case_dir, "/words.hex"}, ring_words, 0, n_words - 1);
    $readmemh({case_dir, "/body.hex"}, body_bytes, 0, n_body - 1);
    $readmemh({case_dir, "/thresh.hex"}, queries, 0, n_queries - 1);

    pass_first = 0;
    record_first = 0;
    body_first = 0;
    for (int b = 0, beat = 0; b < n_blocks; b++) begin
      while (!load_beats[beat][67]) begin
        beat++;
      end
      block_number[b] = int'(load_beats[beat][27:25]);
      block_slot[b] = int'(load_beats[beat][30:28]);
      beat++;
      block_planes[b] = int'(block_lines[b][31:24]);
      block_coded[b] = int'(block_lines[b][23:16]);
      block_kept[b] = int'(block_lines[b][15:8]);
      block_cut[b] = int'(block_lines[b][0]);
      block_pass_first[b] = pass_first;
      block_record_first[b] = record_first;
      block_body_first[b] = body_first;
      block_body_bytes[b] = 0;
      for (int p = 0; p < block_kept[b]; p++) begin
        block_body_bytes[b] += int'(pass_lengths[pass_first + p]);
      end
      pass_first += block_coded[b];
      record_first += block_kept[b];
      body_first += block_body_bytes[b];
    end
    if (pass_first != n_passes || record_first != n_records || body_first != n_body) begin
      $fatal(1, "case files disagree with the summary");
    end
  end

  // reset and cycle count
  initial begin
    repeat (6) @(posedge clk);
    rst_n <= 1'b1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > cycle_limit) begin
      $fatal(1, "time-out after %0d cycles", cycle);
    end
  end

  // load driver, one beat a cycle against the distributor's credits, with beats of other tiles in between
  int credits = 2;
  int next_beat = 0;

  always @(posedge clk) begin
    int available;
    available = credits + (rst_n && st_credit === 1'b1 ? 1 : 0);
    ld_in_valid <= 1'b0;
    if (rst_n && foreign != 0 && $urandom_range(99) < foreign) begin
      ld_in_valid <= 1'b1;
      ld_in_desc <= 1'($urandom);
      ld_in_tile <= 3'(1 + $urandom_range(6));
      ld_in_data <= {$urandom, $urandom};
    end else if (rst_n && next_beat < n_beats && !(load_gaps != 0 && $urandom_range(99) < load_gaps)) begin
      if (!load_beats[next_beat][67] || available > 0) begin
        ld_in_valid <= 1'b1;
        ld_in_desc <= load_beats[next_beat][67];
        ld_in_tile <= load_beats[next_beat][66:64];
        ld_in_data <= load_beats[next_beat][63:0];
        if (load_beats[next_beat][67]) begin
          available--;
        end
        next_beat <= next_beat + 1;
      end
    end
    credits <= available;
  end

  // load chain passes every beat one cycle later
  logic        chain_valid = 1'b0;
  logic [67:0] chain_beat;

  always @(posedge clk) begin
    chain_valid <= ld_in_valid;
    chain_beat <= {ld_in_desc, ld_in_tile, ld_in_data};
    if (rst_n && chain_valid !== ld_out_valid) begin
      fail("load chain valid");
    end else if (rst_n && chain_valid && chain_beat !== {ld_out_desc, ld_out_tile, ld_out_data}) begin
      fail("load chain beat");
    end
  end

  // request chain passes every request one cycle later
  logic        request_valid = 1'b0;
  logic [35:0] request_data;

  always @(posedge clk) begin
    request_valid <= rq_in_valid;
    request_data <= rq_in_data;
    if (rst_n && request_valid !== rq_out_valid) begin
      fail("request chain valid");
    end else if (rst_n && request_valid && request_data !== rq_out_data) begin
      fail("request chain data");
    end
  end

  // table occupancy and ring waits
  int     entries_most = 0;
  longint ring_waits = 0;
  longint ring_reads = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      entries_most = int'(dut.u_table.entries_used) > entries_most ? int'(dut.u_table.entries_used) : entries_most;
      ring_waits += (dut.u_ring.word_valid && !dut.u_ring.word_ready && !dut.u_ring.word_cut) ? 1 : 0;
      ring_reads += dut.u_ring.read_grant ? 1 : 0;
    end
  end

  // clock gate activity
  longint load_open = 0;
  longint code_open = 0;
  longint est_open = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      load_open += dut.load_enable ? 1 : 0;
      code_open += dut.code_enable ? 1 : 0;
      est_open += dut.est_enable ? 1 : 0;
    end
  end

  // block starts, passes and ring words
  int started = 0;
  int coding_block = -1;
  int passes_seen = 0;
  int words_seen = 0;
  int order_errors = 0;

  always @(posedge clk) begin
    if (rst_n && dut.u_coder.start) begin
      // blocks without planes never reach the coder
      while (started < n_blocks && block_planes[started] == 0) begin
        started++;
      end
      coding_block = started;
      started++;
      passes_seen = 0;
    end
    if (rst_n && dut.u_coder.pass_valid) begin
      int index;
      index = int'(dut.u_coder.pass_index);
      if (coding_block < 0 || passes_seen >= block_coded[coding_block] || index >= block_coded[coding_block]) begin
        fail("pass event outside a block");
      end else begin
        if (index != passes_seen) begin
          order_errors++;
          if (check_pass_order) begin
            fail($sformatf("block %0d pass event %0d is pass %0d", coding_block, passes_seen, index));
          end
        end
        if (dut.u_coder.pass_length !== 11'(pass_lengths[block_pass_first[coding_block] + index])) begin
          fail($sformatf("block %0d pass %0d length %0d, model %0d", coding_block, index,
                         dut.u_coder.pass_length, pass_lengths[block_pass_first[coding_block] + index]));
        end
      end
      passes_seen++;
    end
    if (rst_n && dut.u_ring.word_accept) begin
      if (words_seen >= n_words) begin
        fail("more ring words than the model");
      end else if (dut.u_ring.word_data !== ring_words[words_seen]) begin
        fail($sformatf("ring word %0d is %h, model %h", words_seen, dut.u_ring.word_data, ring_words[words_seen]));
      end
      words_seen++;
    end
  end

  // done pulses and records
  int done_count = 0;
  int records_checked = 0;
  longint decisions = 0;
  longint busy_cycles = 0;
  longint coding_cycles = 0;

  function automatic logic [27:0] pool_record(input int record);
    int address;
    address = (record % 128) / 2;
    if (record % 2 == 0) begin
      return dut.u_pool.g_macro[0].u_records.u_macro.memory[address];
    end
    return dut.u_pool.g_macro[1].u_records.u_macro.memory[address];
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      decisions += st_decision ? 1 : 0;
      busy_cycles += st_busy ? 1 : 0;
      coding_cycles += dut.coding ? 1 : 0;
    end
    if (rst_n && st_cut && !st_done) begin
      fail("st_cut without st_done");
    end
    if (rst_n && st_done) begin
      if (done_count >= n_blocks) begin
        fail("more done pulses than blocks");
      end else begin
        int base;
        base = int'(dut.u_table.entry_base[done_count % 6]);
        if (int'(st_cut) != block_cut[done_count]) begin
          fail($sformatf("block %0d cut %0d, model %0d", done_count, st_cut, block_cut[done_count]));
        end
        for (int p = 0; p < block_kept[done_count]; p++) begin
          logic [27:0] got;
          logic [27:0] want;
          got = pool_record(base + p);
          want = records[block_record_first[done_count] + p];
          if (got[27:16] !== want[27:16] || (want[27] && got[15:0] !== want[15:0])) begin
            fail($sformatf("block %0d record %0d is %h, model %h", done_count, p, got, want));
          end
          records_checked++;
        end
      end
      done_count++;
    end
  end

  // west end: THRESH and FINAL come back as a response with zero sums, in the same cycle or some cycles later
  logic       turn;
  logic [3:0] turn_delayed = '0;
  logic       loop_valid;

  assign turn = rq_out_valid && (rq_out_data[35:33] == OP_THRESH || rq_out_data[35:33] == OP_FINAL);
  assign loop_valid = loopback_delay == 0 ? turn : turn_delayed[loopback_delay - 1];
  assign rs_in_valid = loop_valid;
  assign rs_in_last = 1'b1;
  assign rs_in_data = '0;

  always @(posedge clk) begin
    turn_delayed <= {turn_delayed[2:0], turn};
  end

  // responses from the east end
  logic [64:0] responses [$];

  always @(posedge clk) begin
    if (rst_n && rs_out_valid) begin
      responses.push_back({rs_out_last, rs_out_data});
    end
  end

  task automatic send_request_to(input int tile, input logic [2:0] op, input int slot, input int number,
                                 input logic none, input int argument);
    @(posedge clk);
    rq_in_valid <= 1'b1;
    rq_in_data <= {op, 3'(tile), 3'(slot), 3'(number), 7'd0, none, 16'(argument)};
    @(posedge clk);
    rq_in_valid <= 1'b0;
  endtask

  task automatic send_request(input logic [2:0] op, input int slot, input int number, input logic none,
                              input int argument);
    send_request_to(0, op, slot, number, none, argument);
  endtask

  task automatic next_response(output logic last, output logic [63:0] data);
    int waited;
    waited = 0;
    while (responses.size() == 0) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        $fatal(1, "no response");
      end
    end
    {last, data} = responses.pop_front();
  endtask

  // readback, slot by slot
  int queries_checked = 0;
  int body_checked = 0;
  int data_requests = 0;
  bit finished = 1'b0;

  initial begin
    logic        last;
    logic [63:0] data;
    wait (rst_n);
    for (int first = 0; first < n_blocks; ) begin
      int slot;
      int after;
      slot = block_slot[first];
      after = first;
      while (after < n_blocks && block_slot[after] == slot) begin
        after++;
      end
      wait (done_count >= after);
      repeat ($urandom_range(3) + read_delay) @(posedge clk);

      // threshold queries
      for (int q = 0; q < n_queries; q++) begin
        if (int'(queries[q][55:48]) == slot) begin
          send_request(OP_THRESH, slot, 0, 1'b0, int'(queries[q][47:32]));
          next_response(last, data);
          if (!last || data[24:16] !== 9'(queries[q][31:16]) || data[15:0] !== queries[q][15:0]) begin
            fail($sformatf("slot %0d THRESH %0d gave points %0d bytes %0d, model %0d and %0d", slot,
                           queries[q][47:32], data[24:16], data[15:0], queries[q][31:16], queries[q][15:0]));
          end
          queries_checked++;
        end
      end

      // every kept pass is on the hull at threshold 0
      send_request(OP_FINAL, slot, 0, 1'b0, 0);
      next_response(last, data);
      if (!last) begin
        fail("FINAL answer without rs_last");
      end

      for (int b = first; b < after; b++) begin
        int n;
        int lengths_seen;
        n = block_kept[b];
        send_request(OP_INFO, slot, block_number[b], 1'b0, 0);
        next_response(last, data);
        if (data[4:0] !== 5'(block_planes[b]) || data[10:5] !== 6'(n) || data[11] !== block_cut[b][0]
            || data[17:12] !== 6'(block_kept[b]) || last !== (n == 0)) begin
          fail($sformatf("block %0d INFO %h last %0d", b, data, last));
        end
        lengths_seen = 0;
        while (lengths_seen < n) begin
          next_response(last, data);
          for (int l = 0; l < 4; l++) begin
            int expected;
            expected = lengths_seen < n ? int'(pass_lengths[block_pass_first[b] + lengths_seen]) : 0;
            if (int'(data[16*l +: 16]) != expected) begin
              fail($sformatf("block %0d INFO length %0d is %0d, model %0d", b, lengths_seen,
                             data[16*l +: 16], expected));
            end
            lengths_seen++;
          end
          if (last !== (lengths_seen >= n)) begin
            fail($sformatf("block %0d INFO rs_last", b));
          end
        end
      end

      for (int b = first; b < after; b++) begin
        int got;
        bit body_end;
        got = 0;
        body_end = 1'b0;
        while (!body_end) begin
          int asked;
          asked = 1 + $urandom_range(7);
          data_requests++;
          send_request(OP_DATA, slot, block_number[b], 1'b0, asked);
          for (int beat = 0; beat < asked && !body_end; beat++) begin
            int count;
            next_response(last, data);
            count = int'(data[58:56]);
            if (count > 7 || (count == 0 && !(last && got == 0 && block_body_bytes[b] == 0))) begin
              fail($sformatf("block %0d DATA beat count %0d", b, count));
            end
            for (int i = 0; i < count; i++) begin
              logic [7:0] byte_value;
              byte_value = data[55 - 8*i -: 8];
              if (got >= block_body_bytes[b]) begin
                fail($sformatf("block %0d body longer than the model", b));
              end else if (byte_value !== body_bytes[block_body_first[b] + got]) begin
                fail($sformatf("block %0d body byte %0d is %h, model %h", b, got, byte_value,
                               body_bytes[block_body_first[b] + got]));
              end
              got++;
            end
            body_end = last;
          end
        end
        if (got != block_body_bytes[b]) begin
          fail($sformatf("block %0d body has %0d bytes, model %0d", b, got, block_body_bytes[b]));
        end
        body_checked += got;
      end
      first = after;
    end

    // responses of a tile further west pass through unchanged
    send_request_to(5, OP_INFO, 2, 1, 1'b0, 0);
    begin
      logic [64:0] beats [4];
      for (int i = 0; i < 4; i++) begin
        beats[i] = {i == 3, $urandom, $urandom};
      end
      force rs_in_valid = 1'b0;
      repeat (3) @(posedge clk);
      for (int i = 0; i < 4; i++) begin
        force rs_in_valid = 1'b1;
        force rs_in_last = beats[i][64];
        force rs_in_data = beats[i][63:0];
        @(posedge clk);
      end
      release rs_in_valid;
      release rs_in_last;
      release rs_in_data;
      repeat (3) @(posedge clk);
      for (int i = 0; i < 4; i++) begin
        next_response(last, data);
        if ({last, data} !== beats[i]) begin
          fail($sformatf("passing beat %0d is %h, sent %h", i, {last, data}, beats[i]));
        end
      end
      if (responses.size() != 0) begin
        fail("extra beats on the response chain");
      end
    end

    // every entry retires and its credit comes back
    repeat (50) @(posedge clk);
    finished = 1'b1;
    if (words_seen != n_words) begin
      fail($sformatf("%0d ring words, model %0d", words_seen, n_words));
    end
    if (records_checked != n_records) begin
      fail($sformatf("%0d records checked, model %0d", records_checked, n_records));
    end
    if (body_checked != n_body) begin
      fail($sformatf("%0d body bytes, model %0d", body_checked, n_body));
    end
    if (queries_checked != n_queries) begin
      fail($sformatf("%0d queries, model %0d", queries_checked, n_queries));
    end
    if (done_count != n_blocks) begin
      fail($sformatf("%0d done pulses, model %0d blocks", done_count, n_blocks));
    end
    if (credits != 2 || dut.u_ring.used != 0 || dut.u_table.entry_valid != '0) begin
      fail($sformatf("at the end the distributor holds %0d credits and the ring %0d words", credits,
                     dut.u_ring.used));
    end
    $display("FIGURE tile_pass_events_out_of_order %0d", order_errors);
    $display("FIGURE tile_blocks %0d", done_count);
    $display("FIGURE tile_ring_words %0d", words_seen);
    $display("FIGURE tile_records %0d", records_checked);
    $display("FIGURE tile_body_bytes %0d", body_checked);
    $display("FIGURE tile_queries %0d", queries_checked);
    $display("FIGURE tile_data_requests %0d", data_requests);
    $display("FIGURE tile_decisions %0d", decisions);
    $display("FIGURE tile_coding_cycles %0d", coding_cycles);
    $display("FIGURE tile_entries_per_coding_cycle %0.4f",
             coding_cycles == 0 ? 0.0 : real'(busy_cycles) / real'(coding_cycles));
    $display("FIGURE tile_cycles %0d", cycle);
    $display("FIGURE tile_entries_most %0d", entries_most);
    $display("FIGURE tile_ring_wait_cycles %0d", ring_waits);
    $display("FIGURE tile_ring_reads %0d", ring_reads);
    $display("FIGURE tile_gate_open_load %0.3f", real'(load_open) / real'(cycle));
    $display("FIGURE tile_gate_open_code %0.3f", real'(code_open) / real'(cycle));
    $display("FIGURE tile_gate_open_estimator %0.3f", real'(est_open) / real'(cycle));
    if (errors != 0) begin
      $fatal(1, "FAIL t1_tile %s: %0d errors", case_dir, errors);
    end
    $display("PASS t1_tile %s", case_dir);
    $finish;
  end

endmodule
