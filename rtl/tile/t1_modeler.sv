// Context modeler of the coder tile. It streams stripe columns from the coefficient bank, plane by plane, and
// keeps five of them in a window: the significance pass of column k is formed while the refinement and cleanup
// passes of column k-2 are formed against column k-1, whose significance pass is already done. Significance
// comes from the magnitudes and the plane, so only the visited flags of the window and one row of the stripe
// above need flops. Each step loads the decisions of both columns into a chunk of 26 ordered slots, and the
// chunk is drained into the decision FIFO two entries a cycle.
module t1_modeler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        begin_block,
  input  logic [5:0]  width,
  input  logic [5:0]  height,
  input  logic [1:0]  band,
  input  logic [4:0]  planes,

  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  logic [63:0] rd_data,

  output logic [1:0]  push,
  output logic [8:0]  first_entry,
  output logic [8:0]  second_entry,
  input  logic        room
);

  localparam int QUEUE_DEPTH = 6;
  localparam int SLOTS = 26;

  localparam logic [1:0] KIND_SPP = 2'd0;
  localparam logic [1:0] KIND_MRP = 2'd1;
  localparam logic [1:0] KIND_CUP = 2'd2;

  localparam logic [4:0] CTX_RUN = 5'd17;
  localparam logic [4:0] CTX_UNIFORM = 5'd18;

  // chunk slots in emission order
  localparam int SLOT_MRP = 0;
  localparam int SLOT_RUN = 4;
  localparam int SLOT_UNIFORM = 5;
  localparam int SLOT_CUP = 7;
  localparam int SLOT_END_MRP = 15;
  localparam int SLOT_END_CUP = 16;
  localparam int SLOT_SPP = 17;
  localparam int SLOT_END_SPP = 25;

  typedef struct packed {
    logic [3:0] plane;
    logic [4:0] column;
    logic [3:0] rows;
    logic       first_column;
    logic       last_column;
    logic       first_stripe;
    logic       last_in_plane;
    logic       top_plane;
    logic       last_of_block;
  } tag_t;

  typedef struct packed {
    logic [3:0] significant;
    logic [3:0] bit_value;
    logic [3:0] refined;
    logic [3:0] negative;
    logic [3:0] rows;
    logic [4:0] column;
    logic       first_column;
    logic       last_column;
    logic       first_stripe;
    logic       last_in_plane;
    logic       top_plane;
    logic       last_of_block;
  } column_t;

  // row 3 of a column as the stripe below sees it
  typedef struct packed {
    logic negative;
    logic after_spp;
    logic after_cup;
  } above_t;

  // ITU-T T.800, Table D.1; the HL table is the LL table with H and V exchanged
  function automatic logic [4:0] zero_context(input logic [1:0] band_code, input logic [1:0] h, input logic [1:0] v,
                                              input logic [2:0] d);
    logic [1:0] major;
    logic [1:0] minor;
    logic [2:0] hv;
    hv = {1'b0, h} + {1'b0, v};
    major = band_code == 2'd1 ? v : h;
    minor = band_code == 2'd1 ? h : v;
    if (band_code == 2'd3) begin
      if (d >= 3'd3) begin
        zero_context = 5'd8;
      end else if (d == 3'd2) begin
        zero_context = hv != 3'd0 ? 5'd7 : 5'd6;
      end else if (d == 3'd1) begin
        zero_context = hv >= 3'd2 ? 5'd5 : (hv == 3'd1 ? 5'd4 : 5'd3);
      end else begin
        zero_context = hv >= 3'd2 ? 5'd2 : (hv == 3'd1 ? 5'd1 : 5'd0);
      end
    end else if (major == 2'd2) begin
      zero_context = 5'd8;
    end else if (major == 2'd1) begin
      zero_context = minor != 2'd0 ? 5'd7 : (d != 3'd0 ? 5'd6 : 5'd5);
    end else if (minor == 2'd2) begin
      zero_context = 5'd4;
    end else if (minor == 2'd1) begin
      zero_context = 5'd3;
    end else begin
      zero_context = d >= 3'd2 ? 5'd2 : (d == 3'd1 ? 5'd1 : 5'd0);
    end
  endfunction

  // ITU-T T.800, Table D.3: context in bits 5:1, sign flip in bit 0
  function automatic logic [5:0] sign_context(input logic left, input logic left_negative, input logic right,
                                              input logic right_negative, input logic up, input logic up_negative,
                                              input logic down, input logic down_negative);
    logic [1:0] h_plus;
    logic [1:0] h_minus;
    logic [1:0] v_plus;
    logic [1:0] v_minus;
    logic       h_pos;
    logic       h_neg;
    logic       v_pos;
    logic       v_neg;
    h_plus = {1'b0, left && !left_negative} + {1'b0, right && !right_negative};
    h_minus = {1'b0, left && left_negative} + {1'b0, right && right_negative};
    v_plus = {1'b0, up && !up_negative} + {1'b0, down && !down_negative};
    v_minus = {1'b0, up && up_negative} + {1'b0, down && down_negative};
    h_pos = h_plus > h_minus;
    h_neg = h_minus > h_plus;
    v_pos = v_plus > v_minus;
    v_neg = v_minus > v_plus;
    if (h_pos) begin
      sign_context = v_pos ? {5'd13, 1'b0} : (v_neg ? {5'd11, 1'b0} : {5'd12, 1'b0});
    end else if (h_neg) begin
      sign_context = v_pos ? {5'd11, 1'b1} : (v_neg ? {5'd13, 1'b1} : {5'd12, 1'b1});
    end else begin
      sign_context = v_neg ? {5'd10, 1'b1} : (v_pos ? {5'd10, 1'b0} : {5'd9, 1'b0});
    end
  endfunction

  function automatic logic [1:0] slot_kind(input int slot);
    if (slot < SLOT_RUN || slot == SLOT_END_MRP) begin
      slot_kind = KIND_MRP;
    end else if (slot < SLOT_END_MRP || slot == SLOT_END_CUP) begin
      slot_kind = KIND_CUP;
    end else begin
      slot_kind = KIND_SPP;
    end
  endfunction

  function automatic logic slot_end(input int slot);
    slot_end = slot == SLOT_END_MRP || slot == SLOT_END_CUP || slot == SLOT_END_SPP;
  endfunction

  // block geometry
  logic [4:0] last_column;
  logic [2:0] last_stripe;
  logic [3:0] last_rows;
  logic [3:0] top_plane;
  logic       width_one;
  logic       width_two;
  logic       width_three;
  logic       width_four;
  logic [1:0] block_band;

  always_ff @(posedge clk) begin
    if (begin_block) begin
      block_band <= band;
      last_column <= 5'(width - 6'd1);
      last_stripe <= 3'((height - 6'd1) >> 2);
      last_rows <= {height[1:0] == 2'd0, height[1:0] == 2'd0 || height[1:0] == 2'd3, height[1:0] != 2'd1, 1'b1};
      top_plane <= 4'(planes - 5'd1);
      width_one <= width == 6'd1;
      width_two <= width == 6'd2;
      width_three <= width == 6'd3;
      width_four <= width == 6'd4;
    end
  end

  // read stream: plane, stripe, column
  logic       issuing;
  logic [3:0] issue_plane;
  logic [2:0] issue_stripe;
  logic [4:0] issue_column;
  logic       issue_last_column;
  logic       issue_last_stripe;
  tag_t       issue_tag;
  tag_t       tag [3];
  logic [2:0] tag_valid;
  logic [2:0] in_flight;
  logic [2:0] queue_fill;
  logic       credit;

  assign issue_last_column = issue_column == last_column;
  assign issue_last_stripe = issue_stripe == last_stripe;
  assign in_flight = 3'(tag_valid[0]) + 3'(tag_valid[1]) + 3'(tag_valid[2]);
  assign credit = 4'(queue_fill) + 4'(in_flight) < 4'(QUEUE_DEPTH);
  assign rd_en = issuing && credit;
  assign rd_addr = {issue_stripe, issue_column};

  always_comb begin
    issue_tag.plane = issue_plane;
    issue_tag.column = issue_column;
    issue_tag.rows = issue_last_stripe ? last_rows : 4'b1111;
    issue_tag.first_column = issue_column == 5'd0;
    issue_tag.last_column = issue_last_column;
    issue_tag.first_stripe = issue_stripe == 3'd0;
    issue_tag.last_in_plane = issue_last_column && issue_last_stripe;
    issue_tag.top_plane = issue_plane == top_plane;
    issue_tag.last_of_block = issue_last_column && issue_last_stripe && issue_plane == 4'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      issuing <= 1'b0;
      issue_plane <= '0;
      issue_stripe <= '0;
      issue_column <= '0;
    end else if (begin_block) begin
      issuing <= 1'b1;
      issue_plane <= 4'(planes - 5'd1);
      issue_stripe <= '0;
      issue_column <= '0;
    end else if (rd_en) begin
      if (issue_tag.last_of_block) begin
        issuing <= 1'b0;
      end
      if (!issue_last_column) begin
        issue_column <= issue_column + 5'd1;
      end else begin
        issue_column <= '0;
        if (!issue_last_stripe) begin
          issue_stripe <= issue_stripe + 3'd1;
        end else begin
          issue_stripe <= '0;
          issue_plane <= issue_plane - 4'd1;
        end
      end
    end
  end

  // tags follow the bank's two-cycle read; data is taken in the third cycle
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], rd_en};
    end
  end

  always_ff @(posedge clk) begin
    tag[0] <= issue_tag;
    tag[1] <= tag[0];
    tag[2] <= tag[1];
  end

  // significance bits of the arriving column at its plane
  logic [14:0] above_plane;
  logic [14:0] above_next_plane;
  column_t     arriving;

  assign above_plane = ~((15'd2 << tag[2].plane) - 15'd1);
  assign above_next_plane = {above_plane[13:0], 1'b0};

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      arriving.significant[r] = tag[2].rows[r] && (rd_data[16*r +: 15] & above_plane) != 15'd0;
      arriving.refined[r] = tag[2].rows[r] && (rd_data[16*r +: 15] & above_next_plane) != 15'd0;
      arriving.bit_value[r] = tag[2].rows[r] && rd_data[16*r + 32'(tag[2].plane)];
      arriving.negative[r] = rd_data[16*r + 15];
    end
    arriving.rows = tag[2].rows;
    arriving.column = tag[2].column;
    arriving.first_column = tag[2].first_column;
    arriving.last_column = tag[2].last_column;
    arriving.first_stripe = tag[2].first_stripe;
    arriving.last_in_plane = tag[2].last_in_plane;
    arriving.top_plane = tag[2].top_plane;
    arriving.last_of_block = tag[2].last_of_block;
  end

  // column queue
  column_t    queue [QUEUE_DEPTH];
  logic [2:0] queue_write;
  logic [2:0] queue_read;
  logic       queue_valid;
  logic       queue_pop;
  column_t    queue_head;

  assign queue_valid = queue_fill != 3'd0;
  always_comb begin
    queue_head = queue[0];
    for (int i = 1; i < QUEUE_DEPTH; i++) begin
      if (queue_read == 3'(i)) begin
        queue_head = queue[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[2]) begin
      queue[queue_write] <= arriving;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_fill <= '0;
    end else begin
      if (tag_valid[2]) begin
        queue_write <= queue_write == 3'(QUEUE_DEPTH - 1) ? 3'd0 : queue_write + 3'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read == 3'(QUEUE_DEPTH - 1) ? 3'd0 : queue_read + 3'd1;
      end
      queue_fill <= queue_fill + 3'(tag_valid[2]) - 3'(queue_pop);
    end
  end

  // window: slot 0 is column k+1, slot 1 column k (significance pass now), slot 3 column k-2 (refinement
  // and cleanup now); visited flags exist from slot 2 on, rows above from slot 1 on
  column_t    window [5];
  logic [4:0] window_valid;
  logic [3:0] visited [2:4];
  above_t     above_row [1:4];
  logic       tail;
  logic       step;
  logic       more_work;
  logic       chunk_free;

  // row 3 of each stripe column of the stripe above
  above_t     stripe_above [32];

  // row 3 of each window column as the stripe below sees it
  above_t     seen_below [2:4];

  always_comb begin
    for (int i = 2; i < 5; i++) begin
      seen_below[i].negative = window[i].negative[3];
      seen_below[i].after_spp = window[i].significant[3] || (visited[i][3] && window[i].bit_value[3]);
      seen_below[i].after_cup = window[i].significant[3] || window[i].bit_value[3];
    end
  end

  assign more_work = queue_valid || window_valid[0] || window_valid[1] || window_valid[2] || window_valid[3];
  assign step = (queue_valid || tail) && more_work && chunk_free;
  assign queue_pop = step && queue_valid;

  // significance pass of window slot 1
  logic       spp_left;
  logic       spp_right;
  logic [5:0] spp_left_sig;
  logic [5:0] spp_right_sig;
  above_t     right_above;
  logic [3:0] spp_visit;
  logic [3:0] spp_sign_valid;
  logic [4:0] spp_zc_context [4];
  logic [4:0] spp_sign_context [4];
  logic [3:0] spp_sign_bit;
  above_t     new_above;

  // The row above the right column: the column one stripe up, which is W slots back in the stream, or the
  // stored row once it has left the window.
  always_comb begin
    if (window[0].first_stripe) begin
      right_above = '0;
    end else if (width_two) begin
      right_above = seen_below[2];
    end else if (width_three) begin
      right_above = seen_below[3];
    end else if (width_four) begin
      right_above = seen_below[4];
    end else begin
      right_above = stripe_above[window[0].column];
    end
  end

  always_comb begin
    logic       up;
    logic       up_negative;
    logic [1:0] h;
    logic [1:0] v;
    logic [2:0] d;
    logic       down;
    logic       down_negative;
    logic [5:0] sign_code;
    spp_left = !window[1].first_column;
    spp_right = !window[1].last_column;
    for (int r = 0; r < 4; r++) begin
      spp_left_sig[r+1] = spp_left && (window[2].significant[r] || (visited[2][r] && window[2].bit_value[r]));
      spp_right_sig[r+1] = spp_right && window[0].significant[r];
    end
    spp_left_sig[0] = spp_left && above_row[2].after_spp;
    spp_right_sig[0] = spp_right && right_above.after_spp;
    spp_left_sig[5] = 1'b0;
    spp_right_sig[5] = 1'b0;
    up = above_row[1].after_spp;
    up_negative = above_row[1].negative;
    for (int r = 0; r < 4; r++) begin
      down = r < 3 ? window[1].significant[(r+1)%4] : 1'b0;
      down_negative = window[1].negative[(r+1)%4];
      h = {1'b0, spp_left_sig[r+1]} + {1'b0, spp_right_sig[r+1]};
      v = {1'b0, up} + {1'b0, down};
      d = {2'b0, spp_left_sig[r]} + {2'b0, spp_right_sig[r]} + {2'b0, spp_left_sig[r+2]} +
          {2'b0, spp_right_sig[r+2]};
      spp_visit[r] = window_valid[1] && window[1].rows[r] && !window[1].significant[r] &&
                     (h != 2'd0 || v != 2'd0 || d != 3'd0);
      spp_zc_context[r] = zero_context(block_band, h, v, d);
      spp_sign_valid[r] = spp_visit[r] && window[1].bit_value[r];
      sign_code = sign_context(spp_left_sig[r+1], window[2].negative[r], spp_right_sig[r+1], window[0].negative[r],
                               up, up_negative, down, down_negative);
      spp_sign_context[r] = sign_code[5:1];
      spp_sign_bit[r] = window[1].negative[r] ^ sign_code[0];
      up = window[1].significant[r] || (spp_visit[r] && window[1].bit_value[r]);
      up_negative = window[1].negative[r];
    end
    new_above.negative = window[1].negative[3];
    new_above.after_spp = window[1].significant[3] || (spp_visit[3] && window[1].bit_value[3]);
    new_above.after_cup = window[1].significant[3] || window[1].bit_value[3];
  end

  // refinement and cleanup passes of window slot 3, between slot 4 (left) and slot 2 (right)
  logic       mc_left;
  logic       mc_right;
  logic [5:0] left_spp;
  logic [5:0] left_cup;
  logic [5:0] right_spp;
  logic [5:0] right_cup;
  logic [5:0] self_spp;
  logic [5:0] self_cup;
  logic [5:0] self_negative;
  logic [3:0] mrp_valid;
  logic [4:0] mrp_context [4];
  logic [3:0] cup_row;
  logic       run_mode;
  logic       run_bit;
  logic [1:0] run_first;
  logic [3:0] cup_zc_valid;
  logic [3:0] cup_sign_valid;
  logic [4:0] cup_zc_context [4];
  logic [4:0] cup_sign_context [4];
  logic [3:0] cup_sign_bit;

  always_comb begin
    logic [1:0] h;
    logic [1:0] v;
    logic [2:0] d;
    logic       near;
    logic [5:0] sign_code;
    mc_left = !window[3].first_column;
    mc_right = !window[3].last_column;
    for (int r = 0; r < 4; r++) begin
      left_spp[r+1] = mc_left && (window[4].significant[r] || (visited[4][r] && window[4].bit_value[r]));
      left_cup[r+1] = mc_left && (window[4].significant[r] || window[4].bit_value[r]);
      right_spp[r+1] = mc_right && (window[2].significant[r] || (visited[2][r] && window[2].bit_value[r]));
      right_cup[r+1] = right_spp[r+1];
      self_spp[r+1] = window[3].significant[r] || (visited[3][r] && window[3].bit_value[r]);
      self_cup[r+1] = window[3].significant[r] || window[3].bit_value[r];
      self_negative[r+1] = window[3].negative[r];
    end
    left_spp[0] = mc_left && above_row[4].after_spp;
    left_cup[0] = mc_left && above_row[4].after_cup;
    right_spp[0] = mc_right && above_row[2].after_spp;
    right_cup[0] = mc_right && above_row[2].after_cup;
    self_spp[0] = above_row[3].after_spp;
    self_cup[0] = above_row[3].after_cup;
    self_negative[0] = above_row[3].negative;
    left_spp[5] = 1'b0;
    left_cup[5] = 1'b0;
    right_spp[5] = 1'b0;
    right_cup[5] = 1'b0;
    self_spp[5] = 1'b0;
    self_cup[5] = 1'b0;
    self_negative[5] = 1'b0;

    // refinement sees significance after the significance pass
    for (int r = 0; r < 4; r++) begin
      near = left_spp[r] || left_spp[r+1] || left_spp[r+2] || right_spp[r] || right_spp[r+1] || right_spp[r+2] ||
             self_spp[r] || self_spp[r+2];
      mrp_valid[r] = window_valid[3] && window[3].significant[r];
      mrp_context[r] = window[3].refined[r] ? 5'd16 : (near ? 5'd15 : 5'd14);
    end

    // cleanup sees rows above and columns to the left after cleanup, the rest after the significance pass
    for (int r = 0; r < 4; r++) begin
      cup_row[r] = window_valid[3] && window[3].rows[r] && !window[3].significant[r] && !visited[3][r];
    end
    run_mode = cup_row == 4'b1111 && left_cup[4:0] == 5'd0 && right_cup[4:0] == 5'd0 && !self_cup[0];
    run_bit = window[3].bit_value != 4'd0;
    run_first = window[3].bit_value[0] ? 2'd0 :
                (window[3].bit_value[1] ? 2'd1 : (window[3].bit_value[2] ? 2'd2 : 2'd3));
    for (int r = 0; r < 4; r++) begin
      h = {1'b0, left_cup[r+1]} + {1'b0, right_cup[r+1]};
      v = {1'b0, self_cup[r]} + {1'b0, self_spp[r+2]};
      d = {2'b0, left_cup[r]} + {2'b0, right_cup[r]} + {2'b0, left_cup[r+2]} + {2'b0, right_cup[r+2]};
      cup_zc_valid[r] = cup_row[r] && (!run_mode || (run_bit && 2'(r) > run_first));
      cup_zc_context[r] = zero_context(block_band, h, v, d);
      cup_sign_valid[r] = cup_row[r] && window[3].bit_value[r];
      sign_code = sign_context(left_cup[r+1], window[4].negative[r], right_cup[r+1], window[2].negative[r],
                               self_cup[r], self_negative[r], self_spp[r+2], self_negative[r+2]);
      cup_sign_context[r] = sign_code[5:1];
      cup_sign_bit[r] = window[3].negative[r] ^ sign_code[0];
    end
  end

  // chunk of one step
  logic [SLOTS-1:0] slot_valid;
  logic [5:0]       slot_value [SLOTS];
  logic [SLOTS-1:0] chunk_valid;
  logic [5:0]       chunk_value [SLOTS];

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      slot_valid[SLOT_MRP+r] = mrp_valid[r];
      slot_value[SLOT_MRP+r] = {mrp_context[r], window[3].bit_value[r]};
      slot_valid[SLOT_CUP+2*r] = cup_zc_valid[r];
      slot_value[SLOT_CUP+2*r] = {cup_zc_context[r], window[3].bit_value[r]};
      slot_valid[SLOT_CUP+2*r+1] = cup_sign_valid[r];
      slot_value[SLOT_CUP+2*r+1] = {cup_sign_context[r], cup_sign_bit[r]};
      slot_valid[SLOT_SPP+2*r] = spp_visit[r];
      slot_value[SLOT_SPP+2*r] = {spp_zc_context[r], window[1].bit_value[r]};
      slot_valid[SLOT_SPP+2*r+1] = spp_sign_valid[r];
      slot_value[SLOT_SPP+2*r+1] = {spp_sign_context[r], spp_sign_bit[r]};
    end
    slot_valid[SLOT_RUN] = run_mode;
    slot_value[SLOT_RUN] = {CTX_RUN, run_bit};
    slot_valid[SLOT_UNIFORM] = run_mode && run_bit;
    slot_value[SLOT_UNIFORM] = {CTX_UNIFORM, run_first[1]};
    slot_valid[SLOT_UNIFORM+1] = run_mode && run_bit;
    slot_value[SLOT_UNIFORM+1] = {CTX_UNIFORM, run_first[0]};
    slot_valid[SLOT_END_MRP] = window_valid[3] && window[3].last_in_plane && !window[3].top_plane;
    slot_value[SLOT_END_MRP] = '0;
    slot_valid[SLOT_END_CUP] = window_valid[3] && window[3].last_in_plane;
    slot_value[SLOT_END_CUP] = '0;
    slot_valid[SLOT_END_SPP] = window_valid[1] && window[1].last_in_plane && !window[1].top_plane;
    slot_value[SLOT_END_SPP] = '0;
  end

  // drain: the first two occupied slots go to the FIFO
  logic             first_found;
  logic             second_found;
  logic [4:0]       first_slot;
  logic [4:0]       second_slot;
  logic [SLOTS-1:0] taken;

  always_comb begin
    first_found = 1'b0;
    second_found = 1'b0;
    first_slot = '0;
    second_slot = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (chunk_valid[i] && first_found && !second_found) begin
        second_found = 1'b1;
        second_slot = 5'(i);
      end
      if (chunk_valid[i] && !first_found) begin
        first_found = 1'b1;
        first_slot = 5'(i);
      end
    end
    taken = '0;
    if (room && first_found) begin
      taken[first_slot] = 1'b1;
    end
    if (room && second_found) begin
      taken[second_slot] = 1'b1;
    end
  end

  assign chunk_free = (chunk_valid & ~taken) == '0;
  assign push = room ? {second_found, first_found} : 2'b00;

  always_comb begin
    first_entry = {slot_end(0), slot_kind(0), chunk_value[0]};
    second_entry = {slot_end(0), slot_kind(0), chunk_value[0]};
    for (int i = 1; i < SLOTS; i++) begin
      if (first_slot == 5'(i)) begin
        first_entry = {slot_end(i), slot_kind(i), chunk_value[i]};
      end
      if (second_slot == 5'(i)) begin
        second_entry = {slot_end(i), slot_kind(i), chunk_value[i]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      chunk_valid <= '0;
    end else if (step) begin
      chunk_valid <= slot_valid;
    end else begin
      chunk_valid <= chunk_valid & ~taken;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      for (int i = 0; i < SLOTS; i++) begin
        chunk_value[i] <= slot_value[i];
      end
    end
  end

  // window shift
  always_ff @(posedge clk) begin
    if (!rst_n || clear || begin_block) begin
      window_valid <= '0;
      tail <= 1'b0;
    end else if (step) begin
      window_valid <= {window_valid[3:0], queue_valid};
      if (queue_valid && queue_head.last_of_block) begin
        tail <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      window[0] <= queue_head;
      window[1] <= window[0];
      window[2] <= window[1];
      window[3] <= window[2];
      window[4] <= window[3];
      visited[2] <= spp_visit;
      visited[3] <= visited[2];
      visited[4] <= visited[3];
      if (width_one && !window[0].first_stripe) begin
        above_row[1] <= new_above;
      end else begin
        above_row[1] <= right_above;
      end
      above_row[2] <= above_row[1];
      above_row[3] <= above_row[2];
      above_row[4] <= above_row[3];
      if (window_valid[4]) begin
        stripe_above[window[4].column] <= seen_below[4];
      end
    end
  end

  drain_in_order: assert property (@(posedge clk) disable iff (!rst_n || clear)
    push[1] |-> push[0]);
  column_follows: assert property (@(posedge clk) disable iff (!rst_n || clear)
    step && window_valid[1] && !window[1].last_of_block |-> window_valid[0]);

endmodule
