// Pass estimator. Each pass event becomes a distortion number in a four-stage pipeline and is written with the pass
// length into the pass's own record, so the record pool doubles as the event queue and the estimator can fall
// behind the coder by as many passes as the pool holds. A flag per pass tells which raw records of the block
// being coded are written, so events may come in any order. The hull engine reads the raw records back in pass
// order, keeps the hull points on a stack of flops and merges while the new segment's slope is at or above the
// top point's. A record is written on the hull when its segment is pushed and rewritten off the hull when it
// is popped, so the records are final once the last raw record of the block has been taken.
module t1_estimator (
  input  logic        est_clk,
  input  logic        rst_n,

  // coder pass events and block ends
  input  logic        pass_valid,
  input  logic [5:0]  pass_index,
  input  logic [3:0]  pass_plane,
  input  logic [10:0] pass_nsig,
  input  logic [10:0] pass_nref,
  input  logic [10:0] pass_length,
  input  logic        block_end,
  input  logic [6:0]  code_base,
  input  logic [7:0]  code_weight,

  // block table: the block under estimation
  input  logic        entry_started,
  input  logic        entry_closed,
  input  logic [6:0]  entry_base,
  input  logic [5:0]  entry_kept,
  output logic        close_valid,
  output logic        estimate_done,

  // record pool
  output logic        pass_write,
  output logic [6:0]  pass_record,
  output logic [27:0] pass_data,
  output logic        engine_req,
  output logic        engine_write,
  output logic [6:0]  engine_record,
  output logic [27:0] engine_data,
  input  logic        engine_grant,
  input  logic [26:0] rdata_even,
  input  logic [26:0] rdata_odd,

  output logic        active
);

  // arithmetic of the specification
  function automatic logic [15:0] to_distortion(input logic [21:0] product, input logic [3:0] plane);
    logic [4:0]  lead;
    logic [9:0]  mantissa;
    lead = '0;
    for (int b = 0; b < 22; b++) begin
      if (product[b]) begin
        lead = 5'(b);
      end
    end
    mantissa = 10'({product, 10'b0} >> lead);
    if (product == '0) begin
      return '0;
    end
    return {6'({1'b0, lead} + {1'b0, plane, 1'b0} + 6'd1), mantissa};
  endfunction

  function automatic logic [13:0] log_length(input logic [10:0] length);
    logic [3:0]  lead;
    logic [9:0]  mantissa;
    lead = '0;
    for (int b = 0; b < 11; b++) begin
      if (length[b]) begin
        lead = 4'(b);
      end
    end
    mantissa = 10'({length, 10'b0} >> lead);
    return {lead, mantissa};
  endfunction

  function automatic logic [15:0] segment_slope(input logic [15:0] distortion, input logic [13:0] log_r,
                                                input logic zero_length);
    logic [16:0] value;
    value = {1'b0, distortion} + 17'd15360 - {3'b0, log_r};
    if (zero_length) begin
      return 16'hFFFF;
    end
    if (distortion == '0) begin
      return '0;
    end
    if (value[16]) begin
      return 16'hFFFF;
    end
    return value[15:0];
  endfunction

  // event pipeline: count, product, distortion
  logic        s1_valid;
  logic        s1_end;
  logic [5:0]  s1_index;
  logic [3:0]  s1_plane;
  logic [10:0] s1_nsig;
  logic [10:0] s1_nref;
  logic [10:0] s1_length;
  logic [6:0]  s1_base;
  logic [7:0]  s1_weight;
  logic        s2_valid;
  logic        s2_end;
  logic [5:0]  s2_index;
  logic [3:0]  s2_plane;
  logic [13:0] s2_count;
  logic [10:0] s2_length;
  logic [6:0]  s2_base;
  logic [7:0]  s2_weight;
  logic        s3_valid;
  logic        s3_end;
  logic [5:0]  s3_index;
  logic [3:0]  s3_plane;
  logic [17:0] s3_product_low;
  logic [17:0] s3_product_high;
  logic [10:0] s3_length;
  logic [6:0]  s3_base;
  logic        s4_valid;
  logic        s4_end;
  logic [5:0]  s4_index;
  logic [3:0]  s4_plane;
  logic [21:0] s4_product;
  logic [10:0] s4_length;
  logic [6:0]  s4_base;
  logic [42:0] written;

  always_ff @(posedge est_clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_end <= 1'b0;
      s2_valid <= 1'b0;
      s2_end <= 1'b0;
      s3_valid <= 1'b0;
      s3_end <= 1'b0;
      s4_valid <= 1'b0;
      s4_end <= 1'b0;
      written <= '0;
    end else begin
      s1_valid <= pass_valid;
      s1_end <= block_end;
      s2_valid <= s1_valid;
      s2_end <= s1_end;
      s3_valid <= s2_valid;
      s3_end <= s2_end;
      s4_valid <= s3_valid;
      s4_end <= s3_end;
      if (s4_end) begin
        written <= '0;
      end else if (s4_valid) begin
        written[s4_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge est_clk) begin
    if (pass_valid) begin
      s1_index <= pass_index;
      s1_plane <= pass_plane;
      s1_nsig <= pass_nsig;
      s1_nref <= pass_nref;
      s1_length <= pass_length;
      s1_base <= code_base;
      s1_weight <= code_weight;
    end
    if (s1_valid) begin
      s2_index <= s1_index;
      s2_plane <= s1_plane;
      s2_count <= {s1_nsig, 3'b0} + {3'b0, s1_nref};
      s2_length <= s1_length;
      s2_base <= s1_base;
      s2_weight <= s1_weight;
    end
    // the 8 x 14 product is formed from two halves of the weight over two stages
    if (s2_valid) begin
      s3_index <= s2_index;
      s3_plane <= s2_plane;
      s3_product_low <= 18'(s2_weight[3:0]) * 18'(s2_count);
      s3_product_high <= 18'(s2_weight[7:4]) * 18'(s2_count);
      s3_length <= s2_length;
      s3_base <= s2_base;
    end
    if (s3_valid) begin
      s4_index <= s3_index;
      s4_plane <= s3_plane;
      s4_product <= {s3_product_high, 4'b0} + {4'b0, s3_product_low};
      s4_length <= s3_length;
      s4_base <= s3_base;
    end
  end

  // raw record: pass length and distortion
  assign pass_write = s4_valid;
  assign pass_record = s4_base + {1'b0, s4_index};
  assign pass_data = {1'b0, s4_length, to_distortion(s4_product, s4_plane)};
  assign close_valid = s4_end;

  // hull engine
  typedef enum logic [3:0] {
    IDLE,
    FETCH,
    WAIT_MACRO,
    WAIT_DATA,
    SEGMENT,
    SLOPE,
    COMPARE,
    PUSH,
    POP,
    ALIGN,
    ADD,
    FINISH
  } engine_state_t;

  engine_state_t state;
  logic [6:0]  base;
  logic [5:0]  pass_number;
  logic [10:0] cumulative;
  logic [5:0]  depth;
  logic        available;
  logic        read_odd;
  logic [15:0] seg_distortion;
  logic [10:0] seg_length;
  logic [10:0] seg_cumulative;
  logic [13:0] seg_log;
  logic        seg_zero_length;
  logic [15:0] seg_slope;
  logic [15:0] add_a;
  logic [15:0] add_b;
  logic [10:0] below_cumulative;
  logic [5:0]  add_exponent;
  logic [10:0] add_big;
  logic [10:0] add_small;
  logic [10:0] merged_length;
  logic [11:0] add_total;
  logic [15:0] add_result;
  logic [26:0] raw_record;
  logic [15:0] top_slope;
  logic [10:0] top_length;
  logic [13:0] top_log;
  logic        top_refresh;

  logic [32:0] stack_top;
  // verilator lint_off UNUSEDSIGNAL
  logic [32:0] stack_second;
  // verilator lint_on UNUSEDSIGNAL
  logic [32:0] push_point;
  logic        stack_push;
  logic        stack_pop;
  logic [15:0] top_distortion;
  logic [10:0] top_cumulative;
  logic [5:0]  top_pass;
  logic [10:0] second_cumulative;

  assign top_distortion = stack_top[15:0];
  assign top_cumulative = stack_top[26:16];
  assign top_pass = stack_top[32:27];
  assign second_cumulative = stack_second[26:16];
  assign push_point = {pass_number, seg_cumulative, seg_distortion};

  assign available = entry_closed ? pass_number < entry_kept : pass_number < 6'd43 && written[pass_number];
  assign raw_record = read_odd ? rdata_odd : rdata_even;

  // pool requests: raw reads, records on the hull at push, off the hull at pop
  always_comb begin
    engine_req = 1'b0;
    engine_write = 1'b0;
    engine_record = base + {1'b0, pass_number};
    engine_data = {1'b1, seg_cumulative, seg_slope};
    case (state)
      FETCH: begin
        engine_req = available;
      end
      PUSH: begin
        engine_req = 1'b1;
        engine_write = 1'b1;
      end
      POP: begin
        engine_req = 1'b1;
        engine_write = 1'b1;
        engine_record = base + {1'b0, top_pass};
        engine_data = {1'b0, top_cumulative, top_slope};
      end
      default: begin
      end
    endcase
  end

  assign stack_push = state == PUSH && engine_grant;
  assign stack_pop = state == POP && engine_grant;

  // two-step addition of distortion numbers
  always_comb begin
    add_total = {1'b0, add_big} + {1'b0, add_small};
    if (add_total[11]) begin
      add_result = {add_exponent + 6'd1, add_total[10:1]};
    end else begin
      add_result = {add_exponent, add_total[9:0]};
    end
    if (add_a == '0) begin
      add_result = add_b;
    end else if (add_b == '0) begin
      add_result = add_a;
    end
  end

  always_ff @(posedge est_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      depth <= '0;
    end else begin
      case (state)
        IDLE: begin
          depth <= '0;
          if (entry_started) begin
            state <= FETCH;
          end
        end
        FETCH: begin
          if (engine_req && engine_grant) begin
            state <= WAIT_MACRO;
          end else if (entry_closed && pass_number == entry_kept) begin
            state <= FINISH;
          end
        end
        WAIT_MACRO: begin
          state <= WAIT_DATA;
        end
        WAIT_DATA: begin
          state <= SEGMENT;
        end
        SEGMENT: begin
          state <= SLOPE;
        end
        SLOPE: begin
          state <= COMPARE;
        end
        COMPARE: begin
          if (depth != '0 && seg_slope >= top_slope) begin
            state <= POP;
          end else begin
            state <= PUSH;
          end
        end
        PUSH: begin
          if (engine_grant) begin
            depth <= depth + 6'd1;
            state <= FETCH;
          end
        end
        POP: begin
          if (engine_grant) begin
            depth <= depth - 6'd1;
            state <= ALIGN;
          end
        end
        ALIGN: begin
          state <= ADD;
        end
        ADD: begin
          state <= SLOPE;
        end
        FINISH: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge est_clk) begin
    case (state)
      IDLE: begin
        base <= entry_base;
        pass_number <= '0;
        cumulative <= '0;
        top_refresh <= 1'b0;
      end
      FETCH: begin
        read_odd <= engine_record[0];
      end
      WAIT_DATA: begin
        seg_distortion <= raw_record[15:0];
        seg_length <= raw_record[26:16];
      end
      SEGMENT: begin
        seg_cumulative <= cumulative + seg_length;
        seg_log <= log_length(seg_length);
        seg_zero_length <= seg_length == '0;
      end
      SLOPE: begin
        seg_slope <= segment_slope(seg_distortion, seg_log, seg_zero_length);
        if (top_refresh) begin
          top_slope <= segment_slope(top_distortion, top_log, top_length == '0);
        end
        top_refresh <= 1'b0;
      end
      PUSH: begin
        if (engine_grant) begin
          cumulative <= seg_cumulative;
          pass_number <= pass_number + 6'd1;
          top_slope <= seg_slope;
        end
      end
      POP: begin
        add_a <= seg_distortion;
        add_b <= top_distortion;
        below_cumulative <= depth == 6'd1 ? 11'd0 : second_cumulative;
        top_refresh <= 1'b1;
      end
      ALIGN: begin
        merged_length <= seg_cumulative - below_cumulative;
        top_length <= top_cumulative - (depth > 6'd1 ? second_cumulative : 11'd0);
        if (add_a[15:10] >= add_b[15:10]) begin
          add_exponent <= add_a[15:10];
          add_big <= {1'b1, add_a[9:0]};
          add_small <= {1'b1, add_b[9:0]} >> (add_a[15:10] - add_b[15:10]);
        end else begin
          add_exponent <= add_b[15:10];
          add_big <= {1'b1, add_b[9:0]};
          add_small <= {1'b1, add_a[9:0]} >> (add_b[15:10] - add_a[15:10]);
        end
      end
      ADD: begin
        seg_distortion <= add_result;
        seg_log <= log_length(merged_length);
        seg_zero_length <= merged_length == '0;
        top_log <= log_length(top_length);
      end
      default: begin
      end
    endcase
  end

  // Only the top point's slope is kept; after a pop the new top's slope is formed again from its distortion
  // and length while the merged segment's slope is formed.
  t1_hull_stack #(
    .DEPTH (43),
    .WIDTH (33)
  ) u_stack (
    .clk       (est_clk),
    .push      (stack_push),
    .pop       (stack_pop),
    .push_data (push_point),
    .top       (stack_top),
    .second    (stack_second)
  );

  assign estimate_done = state == FINISH;

  // clock gate: the event pipeline holds work, or the engine can move
  always_comb begin
    active = pass_valid || block_end || s1_valid || s1_end || s2_valid || s2_end || s3_valid || s3_end
          || s4_valid || s4_end;
    case (state)
      IDLE: begin
        active = active || entry_started;
      end
      FETCH: begin
        active = active || available || (entry_closed && pass_number == entry_kept);
      end
      default: begin
        active = 1'b1;
      end
    endcase
  end

  stack_bound: assert property (@(posedge est_clk) disable iff (!rst_n) stack_push |-> depth < 6'd43);
  // a raw record is taken in the cycle after the macro's read, two edges after the grant
  record_after_grant: assert property (@(posedge est_clk) disable iff (!rst_n)
    state == WAIT_DATA |-> $past(state == FETCH && engine_req && engine_grant && !engine_write, 2));

  kept_written: assert property (@(posedge est_clk) disable iff (!rst_n)
    (state == FETCH && entry_closed) |-> pass_number <= entry_kept);

endmodule
