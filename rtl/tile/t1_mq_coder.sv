// MQ coder for three live codeword segments (SPP, MRP, CUP), one entry a cycle. The coding loop is split into
// three stages that each close on their own per-segment registers: the interval A, the low 16 bits of the code
// register C, and the high bits of C with the byte counter and the open byte B. The context state of the next
// entry is looked up one stage ahead, with a bypass when the entry in the interval stage updates the same
// context. An end-of-pass entry terminates its segment (predictable termination, trailing 0xFF dropped) as it
// passes each stage and leaves the registers initialized, so the next pass of that segment may follow at once.
module t1_mq_coder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        stall,

  input  logic        head_valid,
  input  logic [8:0]  head,
  output logic        pop,

  output logic        out_valid,
  output logic        out_end,
  output logic [1:0]  out_kind,
  output logic [1:0]  out_count,
  output logic [23:0] out_bytes,
  output logic [10:0] out_significant,
  output logic [10:0] out_refined
);

  localparam logic [1:0] KIND_SPP = 2'd0;
  localparam logic [1:0] KIND_MRP = 2'd1;
  localparam logic [1:0] KIND_CUP = 2'd2;

  // context states: SPP uses contexts 0 to 13, MRP 14 to 16, CUP 0 to 13, 17 and 18
  localparam int STATES = 33;

  function automatic logic [5:0] state_slot(input logic [1:0] kind, input logic [4:0] context_label);
    if (kind == KIND_CUP) begin
      if (context_label >= 5'd17) begin
        state_slot = 6'(context_label) + 6'd14;
      end else begin
        state_slot = 6'(context_label) + 6'd17;
      end
    end else begin
      state_slot = 6'(context_label);
    end
  endfunction

  function automatic logic [5:0] initial_index(input logic [4:0] context_label);
    if (context_label == 5'd0) begin
      initial_index = 6'd4;
    end else if (context_label == 5'd17) begin
      initial_index = 6'd3;
    end else if (context_label == 5'd18) begin
      initial_index = 6'd46;
    end else begin
      initial_index = 6'd0;
    end
  endfunction

  function automatic logic slot_of_kind(input int slot, input logic [1:0] kind);
    if (kind == KIND_SPP) begin
      slot_of_kind = slot < 14;
    end else if (kind == KIND_MRP) begin
      slot_of_kind = slot >= 14 && slot < 17;
    end else begin
      slot_of_kind = slot >= 17;
    end
  endfunction

  function automatic logic [5:0] slot_initial_index(input int slot);
    if (slot == 0 || slot == 17) begin
      slot_initial_index = 6'd4;
    end else if (slot == 31) begin
      slot_initial_index = 6'd3;
    end else if (slot == 32) begin
      slot_initial_index = 6'd46;
    end else begin
      slot_initial_index = 6'd0;
    end
  endfunction

  logic       head_end;
  logic [1:0] head_kind;
  logic [4:0] head_context;
  logic       head_bit;

  assign {head_end, head_kind, head_context, head_bit} = head;
  assign pop = head_valid && !stall;

  // entry stage
  logic [10:0] significant_count [3];
  logic [10:0] refined_count [3];
  logic [10:0] significant_of_kind;
  logic [10:0] refined_of_kind;

  always_comb begin
    significant_of_kind = significant_count[0];
    refined_of_kind = refined_count[0];
    for (int k = 1; k < 3; k++) begin
      if (head_kind == 2'(k)) begin
        significant_of_kind = significant_count[k];
        refined_of_kind = refined_count[k];
      end
    end
  end

  logic        h_valid;
  logic        h_end;
  logic [1:0]  h_kind;
  logic [4:0]  h_context;
  logic        h_bit;
  logic [5:0]  h_slot;
  logic [5:0]  h_initial;
  logic [10:0] h_significant;
  logic [10:0] h_refined;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      h_valid <= 1'b0;
    end else if (!stall) begin
      h_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      h_end <= head_end;
      h_kind <= head_kind;
      h_context <= head_context;
      h_bit <= head_bit;
      h_slot <= state_slot(head_kind, head_context);
      h_initial <= initial_index(head_context);
      h_significant <= significant_of_kind;
      h_refined <= refined_of_kind;
    end
  end

  // pass statistics
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      for (int k = 0; k < 3; k++) begin
        significant_count[k] <= '0;
        refined_count[k] <= '0;
      end
    end else if (pop) begin
      if (head_end) begin
        significant_count[head_kind] <= '0;
        refined_count[head_kind] <= '0;
      end else if (head_context >= 5'd9 && head_context <= 5'd13) begin
        significant_count[head_kind] <= significant_of_kind + 11'd1;
      end else if (head_context >= 5'd14 && head_context <= 5'd16) begin
        refined_count[head_kind] <= refined_of_kind + 11'd1;
      end
    end
  end

  // lookup stage
  logic [5:0]  state_index [STATES];
  logic        state_mps [STATES];

  logic        f_valid;
  logic        f_end;
  logic [1:0]  f_kind;
  logic [4:0]  f_context;
  logic        f_bit;
  logic [5:0]  f_index;
  logic        f_mps;
  logic [15:0] f_qe;
  logic [15:0] f_qe_norm;
  logic [3:0]  f_shift;
  logic [5:0]  f_next_mps;
  logic [5:0]  f_next_lps;
  logic        f_swap;
  logic [10:0] f_significant;
  logic [10:0] f_refined;

  // outcome of the interval stage, for the bypass
  logic        u_lps;
  logic        u_renormalize;

  logic        same_segment;
  logic        same_context;
  logic [5:0]  stored_index;
  logic        stored_mps;
  logic [15:0] table_qe;
  logic [15:0] table_qe_norm;
  logic [3:0]  table_shift;
  logic [5:0]  table_next_mps;
  logic [5:0]  table_next_lps;
  logic        table_swap;
  logic [15:0] mps_qe;
  logic [15:0] mps_qe_norm;
  logic [3:0]  mps_shift;
  logic [5:0]  mps_next_mps;
  logic [5:0]  mps_next_lps;
  logic        mps_swap;
  logic [15:0] lps_qe;
  logic [15:0] lps_qe_norm;
  logic [3:0]  lps_shift;
  logic [5:0]  lps_next_mps;
  logic [5:0]  lps_next_lps;
  logic        lps_swap;

  assign same_segment = f_valid && f_kind == h_kind;
  assign same_context = same_segment && !f_end && f_context == h_context;

  // A segment that ends in the interval stage this cycle starts its next pass from the initial states.
  always_comb begin
    stored_index = state_index[0];
    stored_mps = state_mps[0];
    for (int slot = 1; slot < STATES; slot++) begin
      if (h_slot == 6'(slot)) begin
        stored_index = state_index[slot];
        stored_mps = state_mps[slot];
      end
    end
    if (same_segment && f_end) begin
      stored_index = h_initial;
      stored_mps = 1'b0;
    end
  end

  t1_mq_table u_table_stored (
    .index    (stored_index),
    .qe       (table_qe),
    .qe_norm  (table_qe_norm),
    .qe_shift (table_shift),
    .next_mps (table_next_mps),
    .next_lps (table_next_lps),
    .swap     (table_swap)
  );

  // the two states that the context in the interval stage can move to
  t1_mq_table u_table_after_mps (
    .index    (f_next_mps),
    .qe       (mps_qe),
    .qe_norm  (mps_qe_norm),
    .qe_shift (mps_shift),
    .next_mps (mps_next_mps),
    .next_lps (mps_next_lps),
    .swap     (mps_swap)
  );

  t1_mq_table u_table_after_lps (
    .index    (f_next_lps),
    .qe       (lps_qe),
    .qe_norm  (lps_qe_norm),
    .qe_shift (lps_shift),
    .next_mps (lps_next_mps),
    .next_lps (lps_next_lps),
    .swap     (lps_swap)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      f_valid <= 1'b0;
    end else if (!stall) begin
      f_valid <= h_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      f_end <= h_end;
      f_kind <= h_kind;
      f_context <= h_context;
      f_bit <= h_bit;
      f_significant <= h_significant;
      f_refined <= h_refined;
      if (same_context && u_lps) begin
        f_index <= f_next_lps;
        f_mps <= f_mps ^ f_swap;
        f_qe <= lps_qe;
        f_qe_norm <= lps_qe_norm;
        f_shift <= lps_shift;
        f_next_mps <= lps_next_mps;
        f_next_lps <= lps_next_lps;
        f_swap <= lps_swap;
      end else if (same_context && u_renormalize) begin
        f_index <= f_next_mps;
        f_qe <= mps_qe;
        f_qe_norm <= mps_qe_norm;
        f_shift <= mps_shift;
        f_next_mps <= mps_next_mps;
        f_next_lps <= mps_next_lps;
        f_swap <= mps_swap;
      end else if (!same_context) begin
        f_index <= stored_index;
        f_mps <= stored_mps;
        f_qe <= table_qe;
        f_qe_norm <= table_qe_norm;
        f_shift <= table_shift;
        f_next_mps <= table_next_mps;
        f_next_lps <= table_next_lps;
        f_swap <= table_swap;
      end
    end
  end

  // interval stage
  // The A of the entry in this stage waits in a_now, loaded as the entry arrives: from the next state of
  // the entry before when both are of one segment, else from the segment's register. The segment select is
  // thus off the A loop.
  logic [15:0] interval [3];
  logic [15:0] a_now;
  logic [15:0] a_minus;
  logic        exchange;
  logic [15:0] a_next;
  logic [15:0] a_stored;
  logic [15:0] interval_of_kind;
  logic [3:0]  shift_next;
  logic        add_qe;
  logic [5:0]  index_next;
  logic        mps_next;

  logic        u_valid;
  logic        u_end;
  logic [1:0]  u_kind;
  logic [15:0] u_add;
  logic [3:0]  u_shift;
  logic [10:0] u_significant;
  logic [10:0] u_refined;

  assign a_minus = a_now - f_qe;
  assign exchange = {1'b0, a_now} < {f_qe, 1'b0};
  assign u_lps = f_bit != f_mps;
  assign u_renormalize = !a_minus[15];
  assign a_stored = f_end ? 16'h8000 : a_next;
  assign interval_of_kind = h_kind == 2'd2 ? interval[2] : (h_kind == 2'd1 ? interval[1] : interval[0]);

  // A - Qe is at least 0x29FF, so a renormalization of the difference shifts by one or two.
  always_comb begin
    a_next = a_minus;
    shift_next = 4'd0;
    add_qe = 1'b1;
    index_next = f_index;
    mps_next = f_mps;
    if (!u_lps && a_minus[15]) begin
      a_next = a_minus;
    end else if (u_lps == exchange) begin
      a_next = a_minus[14] ? {a_minus[14:0], 1'b0} : {a_minus[13:0], 2'b00};
      shift_next = a_minus[14] ? 4'd1 : 4'd2;
    end else begin
      a_next = f_qe_norm;
      shift_next = f_shift;
      add_qe = 1'b0;
    end
    if (u_lps) begin
      index_next = f_next_lps;
      mps_next = f_mps ^ f_swap;
    end else if (u_renormalize) begin
      index_next = f_next_mps;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      for (int k = 0; k < 3; k++) begin
        interval[k] <= 16'h8000;
      end
    end else if (f_valid && !stall) begin
      interval[f_kind] <= a_stored;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (same_segment) begin
        a_now <= a_stored;
      end else begin
        a_now <= interval_of_kind;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      for (int s = 0; s < STATES; s++) begin
        state_index[s] <= slot_initial_index(s);
        state_mps[s] <= 1'b0;
      end
    end else if (f_valid && !stall) begin
      for (int s = 0; s < STATES; s++) begin
        if (f_end && slot_of_kind(s, f_kind)) begin
          state_index[s] <= slot_initial_index(s);
          state_mps[s] <= 1'b0;
        end
      end
      if (!f_end) begin
        state_index[state_slot(f_kind, f_context)] <= index_next;
        state_mps[state_slot(f_kind, f_context)] <= mps_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      u_valid <= 1'b0;
    end else if (!stall) begin
      u_valid <= f_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      u_end <= f_end;
      u_kind <= f_kind;
      u_add <= add_qe ? f_qe : 16'd0;
      u_shift <= shift_next;
      u_significant <= f_significant;
      u_refined <= f_refined;
    end
  end

  // low code register stage
  logic [15:0] code_low [3];
  logic [15:0] low_now;
  logic [16:0] low_sum;
  logic [30:0] low_shifted;
  logic [15:0] low_stored;
  logic [15:0] low_of_kind;

  logic        c_valid;
  logic        c_end;
  logic [1:0]  c_kind;
  logic        c_carry;
  logic [3:0]  c_shift;
  logic [15:0] c_bits;
  logic [10:0] c_significant;
  logic [10:0] c_refined;

  assign low_sum = {1'b0, low_now} + {1'b0, u_add};
  assign low_shifted = {15'd0, low_sum[15:0]} << u_shift;
  assign low_stored = u_end ? 16'd0 : low_shifted[15:0];
  assign low_of_kind = f_kind == 2'd2 ? code_low[2] : (f_kind == 2'd1 ? code_low[1] : code_low[0]);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      for (int k = 0; k < 3; k++) begin
        code_low[k] <= '0;
      end
    end else if (u_valid && !stall) begin
      code_low[u_kind] <= low_stored;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (u_valid && u_kind == f_kind) begin
        low_now <= low_stored;
      end else begin
        low_now <= low_of_kind;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      c_valid <= 1'b0;
    end else if (!stall) begin
      c_valid <= u_valid;
    end
  end

  // an end entry carries the whole low register, a decision the bits shifted out of it
  always_ff @(posedge clk) begin
    if (!stall) begin
      c_end <= u_end;
      c_kind <= u_kind;
      c_carry <= low_sum[16];
      c_shift <= u_shift;
      c_bits <= u_end ? low_now : {1'b0, low_shifted[30:16]};
      c_significant <= u_significant;
      c_refined <= u_refined;
    end
  end

  // byte stage
  t1_mq_bytes u_bytes (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear),
    .stall           (stall),
    .next_kind       (u_kind),
    .in_valid        (c_valid),
    .in_end          (c_end),
    .in_kind         (c_kind),
    .in_carry        (c_carry),
    .in_shift        (c_shift),
    .in_bits         (c_bits),
    .in_significant  (c_significant),
    .in_refined      (c_refined),
    .out_valid       (out_valid),
    .out_end         (out_end),
    .out_kind        (out_kind),
    .out_count       (out_count),
    .out_bytes       (out_bytes),
    .out_significant (out_significant),
    .out_refined     (out_refined)
  );

endmodule
