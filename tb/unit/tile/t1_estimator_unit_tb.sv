// Unit bench of the estimator and record pool: random pass events, some out of order and some back to back,
// against the records of the reference model, with readback reads competing for the pool.
`timescale 1ns/1ps

module t1_estimator_unit_tb;

  localparam int MAX_EVENTS = 1 << 16;
  localparam int MAX_BLOCKS = 1 << 12;

  logic [63:0] events [MAX_EVENTS];
  logic [27:0] expected [MAX_EVENTS];
  int n_events;
  int n_records;
  int n_blocks;
  string vector_dir;
  int seed;
  int errors = 0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pass_valid = 1'b0;
  logic [5:0]  pass_index = '0;
  logic [3:0]  pass_plane = '0;
  logic [10:0] pass_nsig = '0;
  logic [10:0] pass_nref = '0;
  logic [10:0] pass_length = '0;
  logic        block_end = 1'b0;
  logic [6:0]  code_base = '0;
  logic [7:0]  code_weight = '0;
  logic        entry_started;
  logic        entry_closed;
  logic [6:0]  entry_base;
  logic [5:0]  entry_kept;
  logic        close_valid;
  logic        estimate_done;
  logic        pass_write;
  logic [6:0]  pass_record;
  logic [27:0] pass_data;
  logic        engine_req;
  logic        engine_write;
  logic [6:0]  engine_record;
  logic [27:0] engine_data;
  logic        engine_grant;
  logic        read_req = 1'b0;
  logic [6:0]  read_record = '0;
  logic        read_grant;
  logic [27:0] rdata_even;
  logic [27:0] rdata_odd;
  logic        active;

  always #1 clk = !clk;

  t1_estimator dut (
    .est_clk       (clk),
    .rst_n         (rst_n),
    .pass_valid    (pass_valid),
    .pass_index    (pass_index),
    .pass_plane    (pass_plane),
    .pass_nsig     (pass_nsig),
    .pass_nref     (pass_nref),
    .pass_length   (pass_length),
    .block_end     (block_end),
    .code_base     (code_base),
    .code_weight   (code_weight),
    .entry_started (entry_started),
    .entry_closed  (entry_closed),
    .entry_base    (entry_base),
    .entry_kept    (entry_kept),
    .close_valid   (close_valid),
    .estimate_done (estimate_done),
    .pass_write    (pass_write),
    .pass_record   (pass_record),
    .pass_data     (pass_data),
    .engine_req    (engine_req),
    .engine_write  (engine_write),
    .engine_record (engine_record),
    .engine_data   (engine_data),
    .engine_grant  (engine_grant),
    .rdata_even    (rdata_even[26:0]),
    .rdata_odd     (rdata_odd[26:0]),
    .active        (active)
  );

  t1_record_pool pool (
    .clk           (clk),
    .rst_n         (rst_n),
    .pass_write    (pass_write),
    .pass_record   (pass_record),
    .pass_data     (pass_data),
    .engine_req    (engine_req),
    .engine_write  (engine_write),
    .engine_record (engine_record),
    .engine_data   (engine_data),
    .engine_grant  (engine_grant),
    .read_req      (read_req),
    .read_record   (read_record),
    .read_grant    (read_grant),
    .rdata_even    (rdata_even),
    .rdata_odd     (rdata_odd)
  );

  function automatic logic [27:0] pool_record(input int record);
    int address;
    address = (record % 128) / 2;
    if (record % 2 == 0) begin
      return pool.g_macro[0].u_records.u_macro.memory[address];
    end
    return pool.g_macro[1].u_records.u_macro.memory[address];
  endfunction

  function automatic int summary_value(input string key);
    int    handle;
    string line;
    handle = $fopen({vector_dir, "/summary.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/summary.txt", vector_dir);
    end
    while (!$feof(handle)) begin
      void'($fgets(line, handle));
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] == "=" && line.substr(0, i - 1) == key) begin
          $fclose(handle);
          return line.substr(i + 1, line.len() - 1).atoi();
        end
      end
    end
    $fclose(handle);
    $fatal(1, "summary has no %s", key);
    return 0;
  endfunction

  // blocks as the table sees them
  int block_base [MAX_BLOCKS];
  int block_passes [MAX_BLOCKS];
  int block_first_record [MAX_BLOCKS];
  bit block_closed [MAX_BLOCKS];
  int started = 0;
  int closed_count = 0;
  int estimated = 0;
  int records_used = 0;
  int records_checked = 0;
  int cycles = 0;

  assign entry_started = estimated < started;
  assign entry_closed = block_closed[estimated];
  assign entry_base = 7'(block_base[estimated]);
  assign entry_kept = 6'(block_passes[estimated]);

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (rst_n && close_valid) begin
      block_closed[closed_count] = 1'b1;
      closed_count++;
    end
    if (rst_n && estimate_done) begin
      for (int p = 0; p < block_passes[estimated]; p++) begin
        logic [27:0] got;
        logic [27:0] want;
        got = pool_record(block_base[estimated] + p);
        want = expected[block_first_record[estimated] + p];
        if (got[27:16] !== want[27:16] || (want[27] && got[15:0] !== want[15:0])) begin
          errors++;
          if (errors < 20) begin
            $display("ERROR block %0d record %0d is %h, model %h", estimated, p, got, want);
          end
        end
        records_checked++;
      end
      records_used -= block_passes[estimated];
      estimated++;
    end
  end

  // competing readback reads
  always @(posedge clk) begin
    if (read_req && read_grant || !read_req) begin
      read_req <= $urandom_range(99) < 30;
      read_record <= 7'($urandom);
    end
  end

  initial begin
    int event_line;
    int record_first;
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = "build/tile/estimator";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    n_events = summary_value("events");
    n_records = summary_value("records");
    n_blocks = summary_value("blocks");
    $readmemh({vector_dir, "/events.hex"}, events, 0, n_events - 1);
    $readmemh({vector_dir, "/records.hex"}, expected, 0, n_records - 1);

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    event_line = 0;
    record_first = 0;
    for (int b = 0; b < n_blocks; b++) begin
      int passes;
      int scan;
      scan = event_line;
      while (!events[scan][63]) begin
        scan++;
      end
      passes = int'(events[scan][54:49]);
      while (records_used + passes > 128) begin
        @(posedge clk);
      end
      block_base[b] = (b == 0) ? 0 : (block_base[b - 1] + block_passes[b - 1]) % 128;
      block_passes[b] = passes;
      block_first_record[b] = record_first;
      block_closed[b] = 1'b0;
      record_first += passes;
      records_used += passes;
      code_base <= 7'(block_base[b]);
      code_weight <= events[scan][62:55];
      started++;
      @(posedge clk);
      while (!events[event_line][63]) begin
        pass_valid <= 1'b1;
        pass_index <= events[event_line][54:49];
        pass_plane <= events[event_line][48:45];
        pass_nsig <= events[event_line][44:34];
        pass_nref <= events[event_line][33:23];
        pass_length <= events[event_line][22:12];
        event_line++;
        @(posedge clk);
        pass_valid <= 1'b0;
        repeat ($urandom_range(99) < 50 ? 0 : $urandom_range(4)) @(posedge clk);
      end
      event_line++;
      block_end <= 1'b1;
      @(posedge clk);
      block_end <= 1'b0;
      repeat (1 + $urandom_range(3)) @(posedge clk);
    end

    while (estimated < n_blocks && cycles < 10_000_000) begin
      @(posedge clk);
    end
    $display("FIGURE estimator_blocks %0d", estimated);
    $display("FIGURE estimator_records %0d", records_checked);
    $display("FIGURE estimator_cycles %0d", cycles);
    if (errors != 0 || records_checked != n_records) begin
      $fatal(1, "FAIL estimator: %0d errors, %0d of %0d records checked", errors, records_checked, n_records);
    end
    $display("PASS estimator %s", vector_dir);
    $finish;
  end

endmodule
