// Coefficient-buffer read latency of the tile's final netlist, with blocks loaded and coded through the tile's ports
`timescale 1ns/1ps

module final_latency_tb;

  localparam int TILE = 3;
  localparam int BLOCKS = 4;
  localparam int WAIT_EDGES = 16;
  localparam int REPORT_LIMIT = 12;
  localparam int STOP_ERRORS = 50;

  // block shapes: a partial last stripe, both banks twice, loads beside coding
  localparam int WIDTH [BLOCKS] = '{32, 17, 9, 32};
  localparam int HEIGHT [BLOCKS] = '{12, 32, 7, 32};
  localparam int PLANES [BLOCKS] = '{6, 4, 8, 3};

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [2:0] tile_id = 3'(TILE);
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

  // buffer pins and registers inside the flat netlist
  wire request;
  wire [63:0] word;
  wire [1:0] bank_ce;
  wire [1:0] bank_we;
  wire [1:0][7:0] bank_addr;
  wire [1:0][63:0] bank_wdata;

  coef_buffer_probe probe (
    .request(request),
    .word(word),
    .bank_ce(bank_ce),
    .bank_we(bank_we),
    .bank_addr(bank_addr),
    .bank_wdata(bank_wdata)
  );

  int limit = 4;
  int seed = 1;
  real period_ns = 1.111;
  longint max_cycles = 40000;
  longint cycle = 0;
  int errors = 0;
  bit closing = 0;

  // the checks at the end always report
  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT || closing)
      $display("ERROR edge %0d: %s", cycle, message);
    else if (errors == REPORT_LIMIT + 1)
      $display("ERROR further errors not shown");
  endfunction

  // -------------------------------------------------------------------------
  // Blocks: every stripe column a different word, so each read can be told from the one before

  logic [63:0] column_word [BLOCKS][8][32];
  int expected_reads = 0;
  int expected_writes = 0;

  function automatic int stripes(int b);
    return (HEIGHT[b] + 3) / 4;
  endfunction

  function automatic void make_blocks();
    bit used [logic [63:0]];
    logic [63:0] value;
    int magnitude;
    int tries;
    for (int b = 0; b < BLOCKS; b++) begin
      for (int s = 0; s < stripes(b); s++)
        for (int x = 0; x < WIDTH[b]; x++) begin
          tries = 0;
          do begin
            value = '0;
            for (int r = 0; r < 4; r++)
              if (4 * s + r < HEIGHT[b]) begin
                magnitude = $urandom_range((1 << PLANES[b]) - 1);
                // the top plane is set once, so the block has exactly PLANES[b] planes
                if (s == 0 && x == 0 && r == 0)
                  magnitude = magnitude | (1 << (PLANES[b] - 1));
                value[16 * r +: 16] = {magnitude != 0 && $urandom_range(1) == 1, 15'(magnitude)};
              end
            tries++;
          end while ((value == '0 || used.exists(value)) && tries < 1000);
          if (tries == 1000)
            fail($sformatf("block %0d: no new word for stripe %0d column %0d", b, s, x));
          used[value] = 1;
          column_word[b][s][x] = value;
        end
      expected_reads += PLANES[b] * WIDTH[b] * stripes(b);
      expected_writes += WIDTH[b] * stripes(b);
    end
  endfunction

  // -------------------------------------------------------------------------
  // Clock; the state after edge n is observed just before edge n + 1

  bit armed = 0;
  int credits = 2;
  int done_count = 0;

  initial begin : clock
    realtime high;
    realtime low;
    high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low = period_ns - high;
    forever begin
      #(low);
      observe();
      core_clk = 1'b1;
      cycle++;
      #(high);
      core_clk = 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Buffer monitor. A read is taken at the edge after which the rd_en register is high; the macro
  // reads at a later edge, and the word is registered at the edge after which the data register
  // changes. Reads leave in order, and consecutive words differ, so every change belongs to the
  // oldest read outstanding.

  typedef struct {
    longint edge_index;
    int bank;
    int address;
    logic [63:0] data;
  } access_t;

  longint taken[$];
  access_t macro_reads[$];
  access_t sent_writes[$];
  logic [63:0] shadow [2][256];
  bit written [2][256];
  logic [63:0] previous_word;
  logic [63:0] last_read_word;
  bit any_read = 0;
  int reads_checked = 0;
  int writes_checked = 0;
  int reads_beside_writes = 0;
  int latency_min = 0;
  int latency_max = 0;
  int latency_count [int];
  longint unknown_from = -1;

  function automatic void observe();
    access_t access;
    if (!armed) begin
      previous_word = word;
      return;
    end
    if (st_credit === 1'b1)
      credits++;
    if (st_done === 1'b1)
      done_count++;

    if ($isunknown({request, bank_ce}) && unknown_from < 0) begin
      fail($sformatf("rd_en register %b, bank enables %b", request, bank_ce));
      unknown_from = cycle;
    end
    if (request === 1'b1)
      taken.push_back(cycle);

    // macro accesses at the next edge
    if (bank_ce === 2'b11 && bank_we === 2'b00)
      fail("both banks read at one edge");
    if (bank_ce === 2'b11 && ^bank_we === 1'b1)
      reads_beside_writes++;
    for (int b = 0; b < 2; b++) begin
      if (bank_ce[b] !== 1'b1)
        continue;
      if ($isunknown({bank_we[b], bank_addr[b]})) begin
        fail($sformatf("bank %0d enabled with write enable %b, address %b", b, bank_we[b], bank_addr[b]));
        continue;
      end
      access = '{cycle + 1, b, int'(bank_addr[b]), bank_wdata[b]};
      if (bank_we[b]) begin
        if (sent_writes.size() == 0) begin
          fail($sformatf("bank %0d address %0d written with %016h, no beat was sent for it", b, access.address,
                         access.data));
        end else begin
          if (access.address != sent_writes[0].address || access.data !== sent_writes[0].data)
            fail($sformatf("bank %0d written at address %0d with %016h, the load chain sent %016h for address %0d", b,
                           access.address, access.data, sent_writes[0].data, sent_writes[0].address));
          void'(sent_writes.pop_front());
          writes_checked++;
        end
        shadow[b][access.address] = access.data;
        written[b][access.address] = 1;
      end else begin
        if (!written[b][access.address])
          fail($sformatf("bank %0d address %0d read before any write", b, access.address));
        access.data = shadow[b][access.address];
        if (any_read && access.data === last_read_word)
          fail($sformatf("bank %0d address %0d holds the word of the read before it, so the two cannot be told apart",
                         b, access.address));
        last_read_word = access.data;
        any_read = 1;
        macro_reads.push_back(access);
      end
    end

    if (word !== previous_word)
      registered();
    previous_word = word;

    if (taken.size() > 0 && cycle - taken[0] > WAIT_EDGES) begin
      fail($sformatf("read taken at edge %0d registered no word within %0d edges", taken[0], WAIT_EDGES));
      void'(taken.pop_front());
      if (macro_reads.size() > 0 && macro_reads[0].edge_index <= cycle)
        void'(macro_reads.pop_front());
    end
  endfunction

  function automatic void registered();
    longint start;
    access_t access;
    int latency;
    if (taken.size() == 0) begin
      fail($sformatf("data register changed to %016h with no read outstanding", word));
      return;
    end
    start = taken.pop_front();
    if (macro_reads.size() == 0 || macro_reads[0].edge_index > cycle) begin
      fail($sformatf("read taken at edge %0d registered %016h before its bank was read", start, word));
      return;
    end
    access = macro_reads.pop_front();
    if (access.edge_index <= start)
      fail($sformatf("read taken at edge %0d paired with a bank read at edge %0d", start, access.edge_index));
    if (word !== access.data)
      fail($sformatf("read taken at edge %0d, bank %0d address %0d: registered %016h, written %016h", start,
                     access.bank, access.address, word, access.data));
    latency = int'(cycle - start);
    if (reads_checked == 0 || latency < latency_min)
      latency_min = latency;
    if (reads_checked == 0 || latency > latency_max)
      latency_max = latency;
    if (latency_count.exists(latency))
      latency_count[latency]++;
    else
      latency_count[latency] = 1;
    reads_checked++;
  endfunction

  // -------------------------------------------------------------------------
  // Load chain: blocks against credits, with idle cycles and beats of other tiles between beats

  task automatic beat(logic desc, logic [2:0] tile, logic [63:0] data);
    @(posedge core_clk);
    #(period_ns * 0.3);
    ld_in_valid = 1'b1;
    ld_in_desc = desc;
    ld_in_tile = tile;
    ld_in_data = data;
  endtask

  task automatic gap();
    if ($urandom_range(1) == 0) begin
      beat($urandom(), 3'(TILE + $urandom_range(7, 1)), {$urandom(), $urandom()});
    end else begin
      @(posedge core_clk);
      #(period_ns * 0.3);
      ld_in_valid = 1'b0;
      ld_in_data = {$urandom(), $urandom()};
    end
  endtask

  task automatic load_block(int b);
    logic [63:0] descriptor = '0;
    descriptor[5:0] = 6'(WIDTH[b]);
    descriptor[11:6] = 6'(HEIGHT[b]);
    descriptor[13:12] = 2'(b);
    descriptor[16:14] = 3'd1;
    descriptor[24:17] = 8'd32;
    descriptor[30:28] = 3'(b);
    while (credits == 0)
      gap();
    credits--;
    beat(1'b1, 3'(TILE), descriptor);
    for (int s = 0; s < stripes(b); s++)
      for (int x = 0; x < WIDTH[b]; x++) begin
        if ($urandom_range(9) == 0)
          gap();
        beat(1'b0, 3'(TILE), column_word[b][s][x]);
        sent_writes.push_back('{0, 0, s * 32 + x, column_word[b][s][x]});
      end
  endtask

  // -------------------------------------------------------------------------
  // Main

  initial begin : main
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("limit=%d", limit));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($urandom(seed));
    make_blocks();
    $display("NOTE %0d blocks, %0d reads and %0d writes expected, limit %0d cycles, seed %0d", BLOCKS, expected_reads,
             expected_writes, limit, seed);

    // reset: the tile registers rst_n once more, so the buffer is cleared from the fourth edge on
    repeat (8) @(posedge core_clk);
    #(period_ns * 0.3);
    armed = 1;
    repeat (4) @(posedge core_clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    repeat (4) @(posedge core_clk);

    // A broken netlist spreads unknowns through the coder and runs slowly, so the run ends early on
    // errors, or a little after the rd_en register or a bank enable turns unknown.
    fork
      begin
        for (int b = 0; b < BLOCKS; b++)
          load_block(b);
        @(posedge core_clk);
        #(period_ns * 0.3);
        ld_in_valid = 1'b0;
        wait (done_count == BLOCKS);
        repeat (4 * WAIT_EDGES) @(posedge core_clk);
      end
      begin
        wait (errors >= STOP_ERRORS || unknown_from >= 0 && cycle >= unknown_from + WAIT_EDGES);
        $display("NOTE run stopped after %0d errors", errors);
      end
      wait (cycle >= max_cycles);
    join_any
    disable fork;
    #(period_ns * 0.3);
    closing = 1;

    if (done_count != BLOCKS)
      fail($sformatf("%0d of %0d blocks done after %0d cycles", done_count, BLOCKS, cycle));
    if (taken.size() != 0 || macro_reads.size() != 0)
      fail($sformatf("%0d reads taken and %0d bank reads left without a registered word", taken.size(),
                     macro_reads.size()));
    if (sent_writes.size() != 0)
      fail($sformatf("%0d beats sent were never written", sent_writes.size()));
    if (reads_checked == 0)
      fail("no read was seen");
    else if (reads_checked != expected_reads)
      fail($sformatf("%0d reads registered, the blocks need %0d", reads_checked, expected_reads));
    if (writes_checked != expected_writes)
      fail($sformatf("%0d bank writes, the blocks have %0d stripe columns", writes_checked, expected_writes));
    if (reads_checked > 0 && latency_max > limit)
      fail($sformatf("read latency up to %0d cycles, the limit is %0d", latency_max, limit));

    foreach (latency_count[latency])
      $display("NOTE %0d reads registered %0d edges after the edge that took them", latency_count[latency], latency);
    $display("FIGURE coef_read_latency_final_min_cycles %0d", latency_min);
    $display("FIGURE coef_read_latency_final_max_cycles %0d", latency_max);
    $display("FIGURE coef_reads_checked %0d", reads_checked);
    $display("FIGURE coef_writes_checked %0d", writes_checked);
    $display("FIGURE coef_reads_beside_writes %0d", reads_beside_writes);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("LATENCY-FINAL PASS");
    else
      $display("LATENCY-FINAL FAIL: %0d errors", errors);
    $finish;
  end

endmodule
