// Readback. Requests pass west and responses pass east through one register each. THRESH and FINAL scan the
// records of this tile's blocks of the precinct slot up to the first hull point below the threshold, and the
// passing response beat is held until the sums are added. INFO returns the block's counts and pass lengths.
// DATA returns the body in pass order: the block's ring words are read in ring order and a word is sent when
// its pass tag is the pass being sent. While scanning we note where the next three passes first appear, so a
// pass starts at its first word or at the frontier of words already seen, and the scan stays linear.
module t1_readback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  tile_id,

  // request chain
  input  logic        rq_in_valid,
  input  logic [35:0] rq_in_data,
  output logic        rq_out_valid,
  output logic [35:0] rq_out_data,

  // response chain
  input  logic        rs_in_valid,
  input  logic        rs_in_last,
  input  logic [63:0] rs_in_data,
  output logic        rs_out_valid,
  output logic        rs_out_last,
  output logic [63:0] rs_out_data,

  // block table
  input  logic [5:0]  entry_valid,
  input  logic [5:0]  entry_ready,
  input  logic [5:0]  entry_cut,
  input  logic [5:0]  entry_parity,
  input  logic [2:0]  entry_slot [6],
  input  logic [2:0]  entry_number [6],
  input  logic [4:0]  entry_planes [6],
  input  logic [5:0]  entry_kept [6],
  input  logic [5:0]  entry_point [6],
  input  logic [6:0]  entry_base [6],
  input  logic [7:0]  entry_ring_start [6],
  input  logic [8:0]  entry_ring_count [6],
  output logic        point_valid,
  output logic [2:0]  point_entry,
  output logic [5:0]  point_value,
  output logic        info_valid,
  output logic [2:0]  info_entry,
  output logic        release_valid,
  output logic [2:0]  release_entry,

  // record pool
  output logic        read_req,
  output logic [6:0]  read_record,
  input  logic        read_grant,
  input  logic [27:0] rdata_even,
  input  logic [27:0] rdata_odd,

  // output ring
  output logic        ring_req,
  output logic [7:0]  ring_addr,
  input  logic        ring_grant,
  input  logic [62:0] ring_data
);

  localparam logic [2:0] OP_THRESH = 3'd1;
  localparam logic [2:0] OP_FINAL = 3'd2;
  localparam logic [2:0] OP_INFO = 3'd3;
  localparam logic [2:0] OP_DATA = 3'd4;

  // request chain register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_out_valid <= 1'b0;
    end else begin
      rq_out_valid <= rq_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    rq_out_data <= rq_in_data;
  end

  // requests for this tile
  logic        passing_search;
  logic        passing_mine;
  logic        req_valid;
  logic [2:0]  req_op;
  logic [2:0]  req_slot;
  logic [2:0]  req_block;
  logic        req_none;
  logic [15:0] req_arg;
  logic        req_search;
  logic        req_taken;

  assign passing_search = rq_out_valid && (rq_out_data[35:33] == OP_THRESH || rq_out_data[35:33] == OP_FINAL);
  assign passing_mine = rq_out_valid && (rq_out_data[35:33] == OP_INFO || rq_out_data[35:33] == OP_DATA)
                     && rq_out_data[32:30] == tile_id;
  assign req_search = req_op == OP_THRESH || req_op == OP_FINAL;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else if (passing_search || passing_mine) begin
      req_valid <= 1'b1;
    end else if (req_taken) begin
      req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (passing_search || passing_mine) begin
      req_op <= rq_out_data[35:33];
      req_slot <= rq_out_data[29:27];
      req_block <= rq_out_data[26:24];
      req_none <= rq_out_data[16];
      req_arg <= rq_out_data[15:0];
    end
  end

  // record reads
  logic        reader_start;
  logic [6:0]  reader_first;
  logic [5:0]  reader_count;
  logic        reader_abort;
  logic        record_valid;
  logic [27:0] record;
  logic        record_hull;
  logic [10:0] record_cumulative;
  logic [15:0] record_slope;

  t1_record_reader u_reader (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (reader_start),
    .first       (reader_first),
    .count       (reader_count),
    .abort       (reader_abort),
    .read_req    (read_req),
    .read_record (read_record),
    .read_grant  (read_grant),
    .rdata_even  (rdata_even),
    .rdata_odd   (rdata_odd),
    .data_valid  (record_valid),
    .data        (record)
  );

  assign record_hull = record[27];
  assign record_cumulative = record[26:16];
  assign record_slope = record[15:0];

  // controller
  typedef enum logic [3:0] {
    IDLE,
    SEARCH_NEXT,
    SEARCH_SCAN,
    SEARCH_REPLY,
    LOOKUP,
    INFO_SCAN,
    DATA_TOTAL,
    DATA_LENGTH,
    DATA_SCAN
  } readback_state_t;

  readback_state_t state;

  // block under work
  logic [2:0]  work_entry;
  logic [6:0]  work_base;
  logic [5:0]  work_count;
  logic [5:0]  work_done;

  // search
  logic [5:0]  search_mask;
  logic [2:0]  search_entry;
  logic [15:0] length_sum;
  logic [8:0]  point_sum;
  logic [5:0]  best_point;
  logic [10:0] best_length;
  logic        record_counts;
  logic        record_stops;
  logic [5:0]  found_point;
  logic [10:0] found_length;
  logic        search_last;

  // held response beat
  logic        hold_mode;
  logic        hold_valid;
  logic [63:0] hold_data;

  // info
  logic [1:0]  lane;
  logic [63:0] lanes;
  logic [63:0] beat_lanes;
  logic [10:0] previous_cumulative;
  logic [10:0] pass_length;

  // lookup, registered in the idle cycle
  logic        match_found;
  logic [2:0]  match_entry;
  logic        lookup_found;
  logic [2:0]  lookup_entry;
  logic [4:0]  lookup_planes;
  logic [5:0]  lookup_point;
  logic        lookup_cut;
  logic [5:0]  lookup_kept;
  logic [6:0]  lookup_base;
  logic        lookup_parity;
  logic [7:0]  lookup_ring_start;
  logic [8:0]  lookup_ring_count;

  // body scan
  logic        scan_valid;
  logic [2:0]  scan_entry;
  logic        scan_parity;
  logic [7:0]  scan_ring_start;
  logic [8:0]  scan_ring_count;
  logic [5:0]  scan_pass;
  logic        in_pass;
  logic [10:0] pass_left;
  logic [10:0] body_left;
  logic [8:0]  frontier;
  logic [2:0]  seen_valid;
  logic [7:0]  seen_position [3];
  logic [8:0]  resume_position;
  logic [3:0]  beats_left;
  logic [8:0]  issue_position;
  logic [1:0]  ring_epoch;
  logic        ring_abort;
  logic        issued_valid;
  logic [7:0]  issued_position;
  logic [1:0]  issued_epoch;
  logic        fetched_valid;
  logic [7:0]  fetched_position;
  logic [1:0]  fetched_epoch;
  logic        word_valid;
  logic [7:0]  word_position;
  logic [62:0] word;
  logic [5:0]  word_tag;
  logic        word_new;
  logic        word_match;
  logic [2:0]  word_bytes;
  logic        word_body_end;
  logic        word_pass_end;
  logic        word_budget_end;
  logic        scan_exhausted;

  // own beats
  logic        own_valid;
  logic        own_last;
  logic [63:0] own_data;

  // lowest entry of the search mask
  always_comb begin
    search_entry = '0;
    for (int e = 5; e >= 0; e--) begin
      if (search_mask[e]) begin
        search_entry = 3'(e);
      end
    end
  end

  // entry named by an INFO or DATA request
  always_comb begin
    match_found = 1'b0;
    match_entry = '0;
    for (int e = 0; e < 6; e++) begin
      if (entry_valid[e] && entry_slot[e] == req_slot && entry_number[e] == req_block) begin
        match_found = 1'b1;
        match_entry = 3'(e);
      end
    end
  end

  // Fields of the looked-up entry. An entry number of 6 or 7 never occurs and would read entry 4 or 5, so that
  // no read passes the end of the table.
  logic [2:0] lookup_upper;
  logic [2:0] lookup_lower;

  assign lookup_upper = {2'b10, lookup_entry[0]};
  assign lookup_lower = {1'b0, lookup_entry[1:0]};

  always_comb begin
    if (lookup_entry[2]) begin
      lookup_planes = entry_planes[lookup_upper];
      lookup_point = entry_point[lookup_upper];
      lookup_cut = entry_cut[lookup_upper];
      lookup_kept = entry_kept[lookup_upper];
      lookup_base = entry_base[lookup_upper];
      lookup_parity = entry_parity[lookup_upper];
      lookup_ring_start = entry_ring_start[lookup_upper];
      lookup_ring_count = entry_ring_count[lookup_upper];
    end else begin
      lookup_planes = entry_planes[lookup_lower];
      lookup_point = entry_point[lookup_lower];
      lookup_cut = entry_cut[lookup_lower];
      lookup_kept = entry_kept[lookup_lower];
      lookup_base = entry_base[lookup_lower];
      lookup_parity = entry_parity[lookup_lower];
      lookup_ring_start = entry_ring_start[lookup_lower];
      lookup_ring_count = entry_ring_count[lookup_lower];
    end
  end

  // record evaluation for THRESH and FINAL
  assign record_counts = record_hull && record_slope >= req_arg;
  assign record_stops = record_hull && record_slope < req_arg;
  assign found_point = record_counts ? work_done + 6'd1 : best_point;
  assign found_length = record_counts ? record_cumulative : best_length;
  assign search_last = record_stops || work_done + 6'd1 == work_count;

  // pass length from consecutive cumulative lengths
  assign pass_length = record_cumulative - previous_cumulative;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      beat_lanes[16*index +: 16] = lane == 2'(index) ? {5'b0, pass_length} : lanes[16*index +: 16];
    end
  end

  // word evaluation for DATA
  assign word_tag = word[61:56];
  assign word_new = {1'b0, word_position} >= frontier;
  assign word_match = word_valid && word_tag == scan_pass;
  assign word_bytes = pass_left > 11'd7 ? 3'd7 : pass_left[2:0];
  assign word_body_end = body_left == {8'b0, word_bytes};
  assign word_pass_end = pass_left == {8'b0, word_bytes};
  assign word_budget_end = beats_left == 4'd1;
  assign scan_exhausted = state == DATA_SCAN && issue_position >= scan_ring_count && !issued_valid
                       && !fetched_valid && !word_valid;

  assign hold_mode = state == SEARCH_NEXT || state == SEARCH_SCAN || state == SEARCH_REPLY
                  || (req_valid && req_search) || passing_search;

  // control outputs of the current cycle
  always_comb begin
    req_taken = 1'b0;
    reader_start = 1'b0;
    reader_first = work_base;
    reader_count = 6'd1;
    reader_abort = 1'b0;
    ring_abort = 1'b0;
    own_valid = 1'b0;
    own_last = 1'b0;
    own_data = '0;
    point_valid = 1'b0;
    point_entry = work_entry;
    point_value = '0;
    info_valid = 1'b0;
    info_entry = work_entry;
    release_valid = 1'b0;
    release_entry = scan_entry;

    case (state)
      IDLE: begin
        req_taken = req_valid;
      end

      SEARCH_NEXT: begin
        if (search_mask != '0) begin
          if ((req_op == OP_FINAL && req_none) || entry_kept[search_entry] == '0) begin
            point_valid = req_op == OP_FINAL;
            point_entry = search_entry;
          end else begin
            reader_start = 1'b1;
            reader_first = entry_base[search_entry];
            reader_count = entry_kept[search_entry];
          end
        end
      end

      SEARCH_SCAN: begin
        if (record_valid && search_last) begin
          reader_abort = 1'b1;
          point_valid = req_op == OP_FINAL;
          point_value = found_point;
        end
      end

      SEARCH_REPLY: begin
        if (hold_valid) begin
          own_valid = 1'b1;
          own_last = 1'b1;
          own_data = {hold_data[63:25], hold_data[24:16] + point_sum, hold_data[15:0] + length_sum};
        end
      end

      LOOKUP: begin
        if (req_op == OP_INFO) begin
          own_valid = 1'b1;
          if (lookup_found) begin
            own_data[4:0] = lookup_planes;
            own_data[10:5] = lookup_point;
            own_data[11] = lookup_cut;
            own_data[17:12] = lookup_kept;
            own_last = lookup_point == '0;
            info_valid = lookup_point == '0;
            info_entry = lookup_entry;
            reader_start = lookup_point != '0;
            reader_first = lookup_base;
            reader_count = lookup_point;
          end else begin
            own_last = 1'b1;
          end
        end else if (!lookup_found || lookup_point == '0) begin
          own_valid = 1'b1;
          own_last = 1'b1;
        end else if (scan_valid && scan_entry == lookup_entry) begin
          reader_start = !in_pass;
          reader_first = lookup_base + {1'b0, scan_pass};
        end else begin
          reader_start = 1'b1;
          reader_first = lookup_base + {1'b0, lookup_point} - 7'd1;
        end
      end

      INFO_SCAN: begin
        if (record_valid && (lane == 2'd3 || work_done + 6'd1 == work_count)) begin
          own_valid = 1'b1;
          own_last = work_done + 6'd1 == work_count;
          own_data = beat_lanes;
          info_valid = own_last;
        end
      end

      DATA_TOTAL: begin
        if (record_valid) begin
          if (record_cumulative == '0) begin
            own_valid = 1'b1;
            own_last = 1'b1;
            release_valid = 1'b1;
          end else begin
            reader_start = 1'b1;
            reader_first = work_base;
          end
        end
      end

      DATA_LENGTH: begin
        if (record_valid && pass_length == '0) begin
          reader_start = 1'b1;
          reader_first = work_base + {1'b0, scan_pass} + 7'd1;
        end
      end

      DATA_SCAN: begin
        if (word_match) begin
          own_valid = 1'b1;
          own_last = word_body_end;
          own_data = {5'b0, word_bytes, word[55:0]};
          release_valid = word_body_end;
          if (word_body_end || word_pass_end || word_budget_end) begin
            ring_abort = 1'b1;
          end
          if (word_pass_end && !word_body_end && !word_budget_end) begin
            reader_start = 1'b1;
            reader_first = work_base + {1'b0, scan_pass} + 7'd1;
          end
        end else if (scan_exhausted) begin
          own_valid = 1'b1;
          own_last = 1'b1;
          release_valid = 1'b1;
        end
      end

      default: begin
      end
    endcase
  end

  // controller state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      scan_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      if (hold_mode && rs_in_valid) begin
        hold_valid <= 1'b1;
      end else if (state == SEARCH_REPLY && hold_valid) begin
        hold_valid <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (req_valid) begin
            state <= req_search ? SEARCH_NEXT : LOOKUP;
          end
        end

        SEARCH_NEXT: begin
          if (search_mask == '0) begin
            state <= SEARCH_REPLY;
          end else if (reader_start) begin
            state <= SEARCH_SCAN;
          end
        end

        SEARCH_SCAN: begin
          if (record_valid && search_last) begin
            state <= SEARCH_NEXT;
          end
        end

        SEARCH_REPLY: begin
          if (hold_valid) begin
            state <= IDLE;
          end
        end

        LOOKUP: begin
          if (req_op == OP_INFO) begin
            state <= reader_start ? INFO_SCAN : IDLE;
          end else if (own_valid) begin
            state <= IDLE;
          end else if (scan_valid && scan_entry == lookup_entry) begin
            state <= in_pass ? DATA_SCAN : DATA_LENGTH;
          end else begin
            state <= DATA_TOTAL;
            scan_valid <= 1'b1;
          end
        end

        INFO_SCAN: begin
          if (own_valid && own_last) begin
            state <= IDLE;
          end
        end

        DATA_TOTAL: begin
          if (record_valid) begin
            if (own_valid) begin
              state <= IDLE;
              scan_valid <= 1'b0;
            end else begin
              state <= DATA_LENGTH;
            end
          end
        end

        DATA_LENGTH: begin
          if (record_valid && pass_length != '0) begin
            state <= DATA_SCAN;
          end
        end

        DATA_SCAN: begin
          if (word_match) begin
            if (word_body_end) begin
              state <= IDLE;
              scan_valid <= 1'b0;
            end else if (word_budget_end) begin
              state <= IDLE;
            end else if (word_pass_end) begin
              state <= DATA_LENGTH;
            end
          end else if (scan_exhausted) begin
            state <= IDLE;
            scan_valid <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // controller data
  always_ff @(posedge clk) begin
    // the beat is taken while nothing is held, so rs_in_valid drives only the valid flop
    if (!hold_valid) begin
      hold_data <= rs_in_data;
    end

    case (state)
      IDLE: begin
        lookup_found <= match_found;
        lookup_entry <= match_entry;
        search_mask <= '0;
        for (int e = 0; e < 6; e++) begin
          if (entry_valid[e] && entry_ready[e] && entry_slot[e] == req_slot) begin
            search_mask[e] <= 1'b1;
          end
        end
        length_sum <= '0;
        point_sum <= '0;
      end

      SEARCH_NEXT: begin
        work_entry <= search_entry;
        work_count <= entry_kept[search_entry];
        work_done <= '0;
        best_point <= '0;
        best_length <= '0;
        if (search_mask != '0) begin
          search_mask[search_entry] <= 1'b0;
        end
      end

      SEARCH_SCAN: begin
        if (record_valid) begin
          best_point <= found_point;
          best_length <= found_length;
          work_done <= work_done + 6'd1;
          if (search_last) begin
            length_sum <= length_sum + {5'b0, found_length};
            point_sum <= point_sum + {3'b0, found_point};
          end
        end
      end

      LOOKUP: begin
        work_entry <= lookup_entry;
        work_base <= lookup_base;
        work_count <= lookup_point;
        work_done <= '0;
        lane <= '0;
        lanes <= '0;
        beats_left <= req_arg[3:0];
        if (req_op == OP_INFO) begin
          previous_cumulative <= '0;
        end
        if (req_op == OP_DATA && lookup_found && !(scan_valid && scan_entry == lookup_entry)) begin
          scan_entry <= lookup_entry;
          scan_parity <= lookup_parity;
          scan_ring_start <= lookup_ring_start;
          scan_ring_count <= lookup_ring_count;
        end
        if (scan_valid && scan_entry == lookup_entry) begin
          issue_position <= resume_position;
        end
      end

      INFO_SCAN: begin
        if (record_valid) begin
          previous_cumulative <= record_cumulative;
          work_done <= work_done + 6'd1;
          lane <= lane + 2'd1;
          lanes <= lane == 2'd3 ? 64'd0 : beat_lanes;
        end
      end

      DATA_TOTAL: begin
        if (record_valid) begin
          body_left <= record_cumulative;
          scan_pass <= '0;
          in_pass <= 1'b0;
          frontier <= '0;
          seen_valid <= '0;
          previous_cumulative <= '0;
        end
      end

      DATA_LENGTH: begin
        if (record_valid) begin
          previous_cumulative <= record_cumulative;
          seen_valid <= {1'b0, seen_valid[2:1]};
          seen_position[0] <= seen_position[1];
          seen_position[1] <= seen_position[2];
          if (pass_length == '0) begin
            scan_pass <= scan_pass + 6'd1;
          end else begin
            in_pass <= 1'b1;
            pass_left <= pass_length;
            issue_position <= seen_valid[0] ? {1'b0, seen_position[0]} : frontier;
          end
        end
      end

      DATA_SCAN: begin
        if (ring_req && ring_grant) begin
          issue_position <= issue_position + 9'd1;
        end
        if (word_valid && word_new) begin
          frontier <= {1'b0, word_position} + 9'd1;
          for (int k = 0; k < 3; k++) begin
            if (!seen_valid[k] && word_tag == scan_pass + 6'(k + 1)) begin
              seen_valid[k] <= 1'b1;
              seen_position[k] <= word_position;
            end
          end
        end
        if (word_match) begin
          pass_left <= pass_left - {8'b0, word_bytes};
          body_left <= body_left - {8'b0, word_bytes};
          beats_left <= beats_left - 4'd1;
          resume_position <= {1'b0, word_position} + 9'd1;
          if (word_pass_end) begin
            scan_pass <= scan_pass + 6'd1;
            in_pass <= 1'b0;
          end
        end
      end

      default: begin
      end
    endcase
  end

  // ring reads of the body scan
  assign ring_req = state == DATA_SCAN && issue_position < scan_ring_count && !ring_abort;
  assign ring_addr = scan_ring_start + issue_position[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_epoch <= '0;
      issued_valid <= 1'b0;
      fetched_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      if (ring_abort) begin
        ring_epoch <= ring_epoch + 2'd1;
      end
      issued_valid <= ring_req && ring_grant;
      fetched_valid <= issued_valid;
      word_valid <= fetched_valid && fetched_epoch == ring_epoch && !ring_abort;
    end
  end

  always_ff @(posedge clk) begin
    issued_position <= issue_position[7:0];
    issued_epoch <= ring_epoch;
    fetched_position <= issued_position;
    fetched_epoch <= issued_epoch;
    if (fetched_valid) begin
      word <= ring_data;
      word_position <= fetched_position;
    end
  end

  ring_read_after_grant: assert property (@(posedge clk) disable iff (!rst_n)
    fetched_valid |-> $past(ring_req && ring_grant, 2));

  // response chain register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_out_valid <= 1'b0;
    end else begin
      rs_out_valid <= own_valid || (rs_in_valid && !hold_mode);
    end
  end

  always_ff @(posedge clk) begin
    if (own_valid) begin
      rs_out_last <= own_last;
      rs_out_data <= own_data;
    end else begin
      rs_out_last <= rs_in_last;
      rs_out_data <= rs_in_data;
    end
  end

  // while this tile answers, nothing comes from the west
  quiet_west: assert property (@(posedge clk) disable iff (!rst_n) !(own_valid && rs_in_valid && !hold_mode));
  search_blocks_ready: assert property (@(posedge clk) disable iff (!rst_n)
    (state == IDLE && req_valid && req_search) |->
      (entry_valid & ~entry_ready & {entry_slot[5] == req_slot, entry_slot[4] == req_slot,
       entry_slot[3] == req_slot, entry_slot[2] == req_slot, entry_slot[1] == req_slot,
       entry_slot[0] == req_slot}) == '0);
  body_in_region: assert property (@(posedge clk) disable iff (!rst_n) !scan_exhausted);
  body_parity: assert property (@(posedge clk) disable iff (!rst_n) word_match |-> word[62] == scan_parity);

endmodule
