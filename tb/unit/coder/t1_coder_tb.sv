// Unit testbench of t1_coder: a coefficient bank with a two-cycle read, a ring sink with random ready and an
// optional cut, and a check of modeler entries, ring words, pass events and done against the model's files.
`timescale 1ns / 1ps

module t1_coder_tb;

  localparam int MAX_BLOCKS = 4096;
  localparam int MAX_WORDS = 1 << 20;
  localparam int MAX_ITEMS = 1 << 20;
  localparam int MAX_ENTRIES = 1 << 23;
  localparam int ITEM_WORD = 1;
  localparam int ITEM_EVENT = 2;
  localparam int ITEM_DONE = 3;
  localparam int ENTRY_STOP = 'h200;
  localparam int NO_CUT = 'hFFF;

  // run settings
  string dir;
  int    seed;
  int    ready_pct;
  int    gap;
  int    blocks;
  int    timeout;

  initial begin
    if (!$value$plusargs("dir=%s", dir)) begin
      $fatal(1, "no +dir given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("ready_pct=%d", ready_pct)) begin
      ready_pct = 100;
    end
    if (!$value$plusargs("gap=%d", gap)) begin
      gap = 0;
    end
    if (!$value$plusargs("blocks=%d", blocks)) begin
      $fatal(1, "no +blocks given");
    end
    void'($urandom(seed));
  end

  // expected data
  logic [63:0] block_info [MAX_BLOCKS];
  logic [63:0] coefficient [MAX_WORDS];
  logic [67:0] item [MAX_ITEMS];
  logic [11:0] entry [MAX_ENTRIES];

  initial begin
    $readmemh({dir, "/blocks.hex"}, block_info);
    $readmemh({dir, "/coefficients.hex"}, coefficient);
    $readmemh({dir, "/items.hex"}, item);
    $readmemh({dir, "/entries.hex"}, entry);
  end

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  // dut
  logic        start = 1'b0;
  logic [5:0]  start_width = '0;
  logic [5:0]  start_height = '0;
  logic [1:0]  start_band = '0;
  logic [4:0]  start_planes = '0;
  logic        start_parity = 1'b0;
  logic        busy;
  logic        rd_en;
  logic [7:0]  rd_addr;
  logic [63:0] rd_data;
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_ready = 1'b0;
  logic        word_cut = 1'b0;
  logic        pass_valid;
  logic [5:0]  pass_index;
  logic [3:0]  pass_plane;
  logic [1:0]  pass_kind;
  logic [10:0] pass_nsig;
  logic [10:0] pass_nref;
  logic [10:0] pass_length;
  logic        done;
  logic        done_cut;
  logic [5:0]  done_kept;
  logic        st_decision;
  logic        st_busy;

  t1_coder dut (
    .core_clk     (clk),
    .rst_n        (rst_n),
    .start        (start),
    .start_width  (start_width),
    .start_height (start_height),
    .start_band   (start_band),
    .start_planes (start_planes),
    .start_parity (start_parity),
    .busy         (busy),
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
    .done         (done),
    .done_cut     (done_cut),
    .done_kept    (done_kept),
    .st_decision  (st_decision),
    .st_busy      (st_busy)
  );

  // coefficient bank: address sampled at edge n, data stable after edge n+2, noise otherwise
  logic [63:0] bank [256];
  logic        read_q;
  logic [7:0]  address_q;
  logic        read_q2;
  logic [63:0] data_q;

  always @(posedge clk) begin
    read_q <= rd_en;
    address_q <= rd_addr;
    read_q2 <= read_q;
    data_q <= bank[address_q];
    rd_data <= read_q2 ? data_q : {$urandom, $urandom};
  end

  // ring sink
  int cut_at;
  int block_words;

  always @(negedge clk) begin
    word_ready <= ($urandom % 100) < ready_pct;
    word_cut <= 1'b0;
    if (cut_at != NO_CUT && block_words == cut_at) begin
      word_ready <= 1'b0;
      word_cut <= 1'b1;
    end
  end

  // checks
  int errors = 0;
  int item_pointer = 0;
  int entry_pointer = 0;
  int block_entries_open = 0;
  longint decisions = 0;
  longint coder_cycles = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  task automatic check_entry(input logic [8:0] value);
    if (entry[entry_pointer] == 12'(ENTRY_STOP)) begin
      fail($sformatf("extra modeler entry %03h", value));
    end else begin
      if (12'(value) != entry[entry_pointer]) begin
        fail($sformatf("entry %0d: got %03h, expected %03h", entry_pointer, value, entry[entry_pointer]));
      end
      entry_pointer++;
    end
  endtask

  // a pass event is registered, so it shows in the cycle after its last word was taken
  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.u_modeler.push[0]) begin
        check_entry(dut.u_modeler.first_entry);
      end
      if (dut.u_modeler.push[1]) begin
        check_entry(dut.u_modeler.second_entry);
      end
      if (pass_valid) begin
        if (item[item_pointer][67:64] != 4'(ITEM_EVENT)) begin
          fail($sformatf("pass event %0d where item %0d is %017h", pass_index, item_pointer, item[item_pointer]));
        end else if ({pass_index, pass_plane, pass_kind, pass_nsig, pass_nref, pass_length} !=
                     item[item_pointer][44:0]) begin
          fail($sformatf("pass event: got index %0d plane %0d kind %0d nsig %0d nref %0d length %0d, expected %011h",
                         pass_index, pass_plane, pass_kind, pass_nsig, pass_nref, pass_length,
                         item[item_pointer][44:0]));
        end
        item_pointer++;
      end
      if (word_valid && word_ready) begin
        if (item[item_pointer][67:64] != 4'(ITEM_WORD)) begin
          fail($sformatf("word %016h where item %0d is %017h", word_data, item_pointer, item[item_pointer]));
        end else if (word_data != item[item_pointer][63:0]) begin
          fail($sformatf("word %0d: got %016h, expected %016h", item_pointer, word_data, item[item_pointer][63:0]));
        end
        item_pointer++;
        block_words++;
      end
      if (done) begin
        if (item[item_pointer][67:64] != 4'(ITEM_DONE)) begin
          fail($sformatf("done where item %0d is %017h", item_pointer, item[item_pointer]));
          while (item[item_pointer][67:64] != 4'(ITEM_DONE)) begin
            item_pointer++;
          end
        end else if ({done_cut, done_kept} != item[item_pointer][6:0]) begin
          fail($sformatf("done: got cut %0d kept %0d, expected %02h", done_cut, done_kept, item[item_pointer][6:0]));
        end
        item_pointer++;
        if (!done_cut && entry[entry_pointer] != 12'(ENTRY_STOP)) begin
          fail($sformatf("block done with modeler entries missing at %0d", entry_pointer));
        end
        while (entry[entry_pointer] != 12'(ENTRY_STOP)) begin
          entry_pointer++;
        end
        entry_pointer++;
      end
      if (st_decision) begin
        decisions++;
      end
      if (st_busy) begin
        coder_cycles++;
      end
    end
  end

  // blocks
  int     coefficient_pointer = 0;
  longint first_start;
  longint last_done;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle++;
  end

  initial begin
    logic [63:0] info;
    int          width;
    int          height;
    int          waited;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    for (int b = 0; b < blocks; b++) begin
      info = block_info[b];
      width = int'(info[5:0]);
      height = int'(info[11:6]);
      if (width == 0 || height == 0) begin
        $fatal(1, "block %0d of %s has no size", b, dir);
      end
      for (int a = 0; a < 256; a++) begin
        bank[a] = {$urandom, $urandom};
      end
      for (int s = 0; s < (height + 3) / 4; s++) begin
        for (int x = 0; x < width; x++) begin
          bank[{3'(s), 5'(x)}] = coefficient[coefficient_pointer];
          coefficient_pointer++;
        end
      end
      repeat (gap) @(negedge clk);
      waited = 0;
      while (busy) begin
        @(negedge clk);
        waited++;
        if (waited > 400000) begin
          $fatal(1, "busy does not fall before block %0d", b);
        end
      end
      cut_at = int'(info[31:20]);
      block_words = 0;
      start = 1'b1;
      start_width = info[5:0];
      start_height = info[11:6];
      start_band = info[13:12];
      start_planes = info[18:14];
      start_parity = info[19];
      if (b == 0) begin
        first_start = cycle;
      end
      @(negedge clk);
      start = 1'b0;
      waited = 0;
      while (!(busy && done)) begin
        @(negedge clk);
        waited++;
        if (waited > 400000) begin
          $fatal(1, "block %0d not done after %0d cycles", b, waited);
        end
      end
      last_done = cycle;
      cut_at = NO_CUT;
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
    if (item[item_pointer] != '0 && item_pointer < MAX_ITEMS && item[item_pointer][67:64] != 4'(0)) begin
      fail($sformatf("items left over at %0d", item_pointer));
    end
    $display("FIGURE decisions_per_cycle %0.4f (decisions %0d, cycles %0d, coder entries %0d)",
             real'(decisions) / real'(last_done - first_start), decisions, last_done - first_start, coder_cycles);
    if (errors == 0) begin
      $display("coder unit %s: PASS, %0d blocks", dir, blocks);
    end else begin
      $display("coder unit %s: FAIL, %0d errors", dir, errors);
    end
    $finish;
  end

endmodule
