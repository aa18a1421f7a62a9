// Block table. Six entries are used as a queue in load order: a descriptor opens an entry, the load unit marks it
// loaded, the coder takes it once its records fit in the pool, the estimator closes and finishes it, and the
// readback fixes its truncation point, reads its lengths and then its body, which releases the entry and frees its
// records, since the body read still needs the pass lengths. Entries leave in order, and each leaving entry frees
// its ring words. A credit goes back to the distributor
// whenever a bank and an entry are both free beyond the credits already given.
module t1_block_table (
  input  logic        clk,
  input  logic        rst_n,

  // load unit
  input  logic        desc_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [30:0] desc_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        desc_bank,
  input  logic        loaded_valid,
  input  logic [4:0]  loaded_planes,

  // coder
  output logic        start,
  output logic [5:0]  start_width,
  output logic [5:0]  start_height,
  output logic [1:0]  start_band,
  output logic [4:0]  start_planes,
  output logic        start_parity,
  output logic        code_bank,
  output logic        coding,
  input  logic        done,
  input  logic        done_cut,
  input  logic [5:0]  done_kept,

  // output ring
  input  logic [7:0]  write_pointer,
  input  logic        word_accept,
  output logic        older_words,
  output logic        free_valid,
  output logic [8:0]  free_count,

  // estimator
  output logic        block_end,
  output logic [6:0]  code_base,
  output logic [7:0]  code_weight,
  input  logic        close_valid,
  input  logic        estimate_done,
  output logic        est_started,
  output logic        est_closed,
  output logic [6:0]  est_base,
  output logic [5:0]  est_kept,

  // readback
  output logic [5:0]  entry_valid,
  output logic [5:0]  entry_ready,
  output logic [5:0]  entry_cut,
  output logic [5:0]  entry_parity,
  output logic [2:0]  entry_slot [6],
  output logic [2:0]  entry_number [6],
  output logic [4:0]  entry_planes [6],
  output logic [5:0]  entry_kept [6],
  output logic [5:0]  entry_point [6],
  output logic [6:0]  entry_base [6],
  output logic [7:0]  entry_ring_start [6],
  output logic [8:0]  entry_ring_count [6],
  input  logic        point_valid,
  input  logic [2:0]  point_entry,
  input  logic [5:0]  point_value,
  input  logic        info_valid,
  input  logic [2:0]  info_entry,
  input  logic        release_valid,
  input  logic [2:0]  release_entry,

  // status
  output logic        credit,
  output logic        block_done,
  output logic        block_cut
);

  function automatic logic [2:0] next_entry(input logic [2:0] entry);
    return entry == 3'd5 ? 3'd0 : entry + 3'd1;
  endfunction

  // entries
  logic [5:0]  loaded;
  logic [5:0]  started;
  logic [5:0]  coded;
  logic [5:0]  closed;
  logic [5:0]  info_done;
  logic [5:0]  records_freed;
  logic [5:0]  released;
  logic [5:0]  width [6];
  logic [5:0]  height [6];
  logic [1:0]  band [6];
  logic [7:0]  weight [6];
  logic [5:0]  records [6];

  // queue pointers
  logic [2:0]  alloc_ptr;
  logic [2:0]  load_entry;
  logic [2:0]  code_ptr;
  logic [2:0]  code_entry;
  logic [2:0]  close_ptr;
  logic [2:0]  est_ptr;
  logic [2:0]  free_ptr;
  logic [2:0]  retire_ptr;

  // pool, banks and credits
  logic [7:0]  records_used;
  logic [6:0]  records_next;
  logic [5:0]  records_taken;
  logic [5:0]  records_given;
  logic [1:0]  credits_out;
  logic [1:0]  banks_busy;
  logic [2:0]  entries_used;
  logic [2:0]  code_slot;
  logic        zero_end;

  logic        can_start;
  logic        start_now;
  logic        start_empty;
  logic        free_records;
  logic        retire;

  // Entries at the pointers. A pointer of 6 or 7 never occurs and would read entry 4 or 5, so that no read
  // passes the end of the table.
  typedef struct packed {
    logic       valid;
    logic       loaded;
    logic       started;
    logic       ready;
    logic       closed;
    logic       info_done;
    logic       records_freed;
    logic       released;
    logic       cut;
    logic       parity;
    logic [5:0] width;
    logic [5:0] height;
    logic [1:0] band;
    logic [7:0] weight;
    logic [2:0] slot;
    logic [4:0] planes;
    logic [5:0] records;
    logic [5:0] kept;
    logic [6:0] base;
    logic [8:0] ring_count;
  } view_t;

  view_t entries [6];
  // each pointer uses only some of the fields
  // verilator lint_off UNUSEDSIGNAL
  view_t code_view;
  view_t free_view;
  view_t retire_view;
  view_t est_view;
  // verilator lint_on UNUSEDSIGNAL

  always_comb begin
    for (int e = 0; e < 6; e++) begin
      entries[e].valid = entry_valid[e];
      entries[e].loaded = loaded[e];
      entries[e].started = started[e];
      entries[e].ready = entry_ready[e];
      entries[e].closed = closed[e];
      entries[e].info_done = info_done[e];
      entries[e].records_freed = records_freed[e];
      entries[e].released = released[e];
      entries[e].cut = entry_cut[e];
      entries[e].parity = entry_parity[e];
      entries[e].width = width[e];
      entries[e].height = height[e];
      entries[e].band = band[e];
      entries[e].weight = weight[e];
      entries[e].slot = entry_slot[e];
      entries[e].planes = entry_planes[e];
      entries[e].records = records[e];
      entries[e].kept = entry_kept[e];
      entries[e].base = entry_base[e];
      entries[e].ring_count = entry_ring_count[e];
    end
  end

  always_comb begin
    code_view = code_ptr[2] ? entries[{2'b10, code_ptr[0]}] : entries[{1'b0, code_ptr[1:0]}];
    free_view = free_ptr[2] ? entries[{2'b10, free_ptr[0]}] : entries[{1'b0, free_ptr[1:0]}];
    retire_view = retire_ptr[2] ? entries[{2'b10, retire_ptr[0]}] : entries[{1'b0, retire_ptr[1:0]}];
    est_view = est_ptr[2] ? entries[{2'b10, est_ptr[0]}] : entries[{1'b0, est_ptr[1:0]}];
  end

  assign can_start = (!coding || done) && !start && code_view.valid && code_view.loaded && !code_view.started
                  && ({2'b0, records_used} + {4'b0, code_view.records} <= 10'd128);
  assign start_now = can_start && code_view.planes != '0;
  assign start_empty = can_start && code_view.planes == '0;
  assign free_records = free_view.valid && free_view.released && !free_view.records_freed;
  assign retire = retire_view.valid && retire_view.released && retire_view.records_freed;

  assign credit = {1'b0, credits_out} + {1'b0, banks_busy} < 3'd2
               && {2'b0, credits_out} + {1'b0, entries_used} < 4'd6;

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      loaded <= '0;
      started <= '0;
      coded <= '0;
      closed <= '0;
      entry_ready <= '0;
      info_done <= '0;
      records_freed <= '0;
      released <= '0;
    end else begin
      for (int e = 0; e < 6; e++) begin
        if (desc_valid && alloc_ptr == e[2:0]) begin
          entry_valid[e] <= 1'b1;
          loaded[e] <= 1'b0;
          started[e] <= 1'b0;
          coded[e] <= 1'b0;
          closed[e] <= 1'b0;
          entry_ready[e] <= 1'b0;
          info_done[e] <= 1'b0;
          records_freed[e] <= 1'b0;
          released[e] <= 1'b0;
        end
        if (retire && retire_ptr == e[2:0]) begin
          entry_valid[e] <= 1'b0;
        end
        if (loaded_valid && load_entry == e[2:0]) begin
          loaded[e] <= 1'b1;
        end
        if (can_start && code_ptr == e[2:0]) begin
          started[e] <= 1'b1;
        end
        if ((done && code_entry == e[2:0]) || (start_empty && code_ptr == e[2:0])) begin
          coded[e] <= 1'b1;
        end
        if (close_valid && close_ptr == e[2:0]) begin
          closed[e] <= 1'b1;
        end
        if (estimate_done && est_ptr == e[2:0]) begin
          entry_ready[e] <= 1'b1;
        end
        if (info_valid && info_entry == e[2:0]) begin
          info_done[e] <= 1'b1;
          if (entry_point[e] == '0) begin
            released[e] <= 1'b1;
          end
        end
        if (release_valid && release_entry == e[2:0]) begin
          released[e] <= 1'b1;
        end
        if (free_records && free_ptr == e[2:0]) begin
          records_freed[e] <= 1'b1;
        end
      end
    end
  end

  // entry fields
  always_ff @(posedge clk) begin
    for (int e = 0; e < 6; e++) begin
      if (desc_valid && alloc_ptr == e[2:0]) begin
        width[e] <= desc_data[5:0];
        height[e] <= desc_data[11:6];
        band[e] <= desc_data[13:12];
        weight[e] <= desc_data[24:17];
        entry_number[e] <= desc_data[27:25];
        entry_slot[e] <= desc_data[30:28];
        entry_parity[e] <= desc_bank;
        entry_point[e] <= '0;
        entry_ring_count[e] <= '0;
      end
      if (loaded_valid && load_entry == e[2:0]) begin
        entry_planes[e] <= loaded_planes;
        records[e] <= loaded_planes == '0 ? 6'd0 : 6'({loaded_planes, 1'b0} + loaded_planes - 5'd2);
      end
      if (can_start && code_ptr == e[2:0]) begin
        entry_base[e] <= records_next;
        entry_ring_start[e] <= write_pointer + {7'b0, word_accept};
        if (start_empty) begin
          entry_cut[e] <= 1'b0;
          entry_kept[e] <= '0;
        end
      end
      if (done && code_entry == e[2:0]) begin
        entry_cut[e] <= done_cut;
        entry_kept[e] <= done_kept;
      end
      if (word_accept && code_entry == e[2:0]) begin
        entry_ring_count[e] <= entry_ring_count[e] + 9'd1;
      end
      if (point_valid && point_entry == e[2:0]) begin
        entry_point[e] <= point_value;
      end
    end
  end

  // pointers and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      load_entry <= '0;
      code_ptr <= '0;
      code_entry <= '0;
      close_ptr <= '0;
      est_ptr <= '0;
      free_ptr <= '0;
      retire_ptr <= '0;
      records_used <= '0;
      records_next <= '0;
      records_taken <= '0;
      records_given <= '0;
      credits_out <= 2'd2;
      banks_busy <= '0;
      entries_used <= '0;
      coding <= 1'b0;
      start <= 1'b0;
      zero_end <= 1'b0;
    end else begin
      if (desc_valid) begin
        alloc_ptr <= next_entry(alloc_ptr);
        load_entry <= alloc_ptr;
      end
      if (can_start) begin
        code_ptr <= next_entry(code_ptr);
        code_entry <= code_ptr;
        records_next <= records_next + {1'b0, code_view.records};
      end
      if (close_valid) begin
        close_ptr <= next_entry(close_ptr);
      end
      if (estimate_done) begin
        est_ptr <= next_entry(est_ptr);
      end
      if (free_records) begin
        free_ptr <= next_entry(free_ptr);
      end
      if (retire) begin
        retire_ptr <= next_entry(retire_ptr);
      end
      // The pool count follows starts and frees one cycle late. A start that takes records is followed by
      // a cycle without start, and a late free only delays a start, so the fit check stays safe.
      records_taken <= can_start ? code_view.records : 6'd0;
      records_given <= free_records ? free_view.records : 6'd0;
      records_used <= records_used + {2'b0, records_taken} - {2'b0, records_given};
      credits_out <= credits_out + {1'b0, credit} - {1'b0, desc_valid};
      banks_busy <= banks_busy + {1'b0, desc_valid} - {1'b0, done} - {1'b0, start_empty};
      entries_used <= entries_used + {2'b0, desc_valid} - {2'b0, retire};
      // the next block may start in the cycle after done, when the coder's busy has fallen
      start <= start_now;
      if (start_now) begin
        coding <= 1'b1;
      end else if (done) begin
        coding <= 1'b0;
      end
      zero_end <= start_empty;
    end
  end

  // block being coded
  always_ff @(posedge clk) begin
    if (can_start) begin
      start_width <= code_view.width;
      start_height <= code_view.height;
      start_band <= code_view.band;
      start_planes <= code_view.planes;
      start_parity <= code_view.parity;
      code_bank <= code_view.parity;
      code_base <= records_next;
      code_weight <= code_view.weight;
      code_slot <= code_view.slot;
    end
  end

  assign block_end = done || zero_end;

  // ring: words of an older precinct make a full ring wait instead of cutting
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_words <= 1'b0;
    end else begin
      older_words <= 1'b0;
      for (int e = 0; e < 6; e++) begin
        if (entry_valid[e] && started[e] && entry_ring_count[e] != '0 && entry_slot[e] != code_slot) begin
          older_words <= 1'b1;
        end
      end
    end
  end

  assign free_valid = retire;
  assign free_count = retire_view.ring_count;

  // estimator view
  // With all six entries held, the estimator's pointer comes round to the oldest entry, which is already ready.
  assign est_started = est_view.valid && est_view.started && !est_view.ready;
  assign est_closed = est_view.closed;
  assign est_base = est_view.base;
  assign est_kept = est_view.kept;

  // status
  assign block_done = estimate_done;
  assign block_cut = est_view.cut;

  // the pointers count modulo 6, so the reads of the six entries never pass the end
  pointers_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    alloc_ptr < 3'd6 && code_ptr < 3'd6 && code_entry < 3'd6 && close_ptr < 3'd6 && est_ptr < 3'd6
    && free_ptr < 3'd6 && retire_ptr < 3'd6 && load_entry < 3'd6);
  credit_for_descriptor: assert property (@(posedge clk) disable iff (!rst_n) desc_valid |-> credits_out != '0);
  done_while_coding: assert property (@(posedge clk) disable iff (!rst_n) done |-> coding);
  closed_after_coded: assert property (@(posedge clk) disable iff (!rst_n)
    close_valid |-> coded[close_ptr] || (done && code_entry == close_ptr));
  ready_after_closed: assert property (@(posedge clk) disable iff (!rst_n)
    estimate_done |-> closed[est_ptr] && !entry_ready[est_ptr]);
  pool_bound: assert property (@(posedge clk) disable iff (!rst_n) records_used <= 8'd128);
  bank_credits: assert property (@(posedge clk) disable iff (!rst_n) {1'b0, credits_out} + {1'b0, banks_busy} <= 3'd2);
  entry_credits: assert property (@(posedge clk) disable iff (!rst_n)
    {2'b0, credits_out} + {1'b0, entries_used} <= 4'd6);

endmodule
