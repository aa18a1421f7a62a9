// Byte output of the MQ coder: bits 27:16 of C, the byte counter CT and the open byte B of each segment.
// A decision shifts the carry and the bits that left the low register into the high bits and takes out up to
// three bytes (ITU-T T.800, C.2.8), an end entry runs the predictable termination. Only the first byte-out of
// an entry can see a carry. Bytes leave in order once they are final, that is when the byte after them is
// opened, or at the end of the pass.
module t1_mq_bytes (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        stall,

  input  logic [1:0]  next_kind,
  input  logic        in_valid,
  input  logic        in_end,
  input  logic [1:0]  in_kind,
  input  logic        in_carry,
  input  logic [3:0]  in_shift,
  input  logic [15:0] in_bits,
  input  logic [10:0] in_significant,
  input  logic [10:0] in_refined,

  output logic        out_valid,
  output logic        out_end,
  output logic [1:0]  out_kind,
  output logic [1:0]  out_count,
  output logic [23:0] out_bytes,
  output logic [10:0] out_significant,
  output logic [10:0] out_refined
);

  // keep up to three optional bytes in order, first byte in bits 23:16
  function automatic logic [25:0] pack_bytes(input logic [2:0] valid, input logic [7:0] first, input logic [7:0] second,
                                             input logic [7:0] third);
    logic [23:0] packed_bytes;
    logic [1:0]  count;
    packed_bytes = '0;
    count = 2'd0;
    if (valid[0]) begin
      packed_bytes = {first, 16'd0};
      count = 2'd1;
    end
    if (valid[1]) begin
      packed_bytes = count == 2'd0 ? {second, 16'd0} : {packed_bytes[23:16], second, 8'd0};
      count = count + 2'd1;
    end
    if (valid[2]) begin
      packed_bytes = count == 2'd0 ? {third, 16'd0} : (count == 2'd1 ? {packed_bytes[23:16], third, 8'd0} :
                                                                       {packed_bytes[23:8], third});
      count = count + 2'd1;
    end
    pack_bytes = {count, packed_bytes};
  endfunction

  // The state of the segment of the entry in this stage waits in the *_now registers, loaded as the entry
  // arrives, from this stage's result when the entry before was of the same segment.
  logic [11:0] high [3];
  logic [3:0]  counter [3];
  logic [7:0]  open_byte [3];
  logic        byte_open [3];

  logic [11:0] high_now;
  logic [3:0]  ct_now;
  logic [7:0]  b_now;
  logic        open_now;
  logic        b_full;
  logic        b_below_full;

  logic [11:0] high_stored;
  logic [3:0]  ct_stored;
  logic [7:0]  b_stored;
  logic        open_stored;
  logic [11:0] high_of_kind;
  logic [3:0]  ct_of_kind;
  logic [7:0]  b_of_kind;
  logic        open_of_kind;

  // segment state of the next entry's kind; the coder never sends kind 3, which reads segment 0
  always_comb begin
    high_of_kind = high[0];
    ct_of_kind = counter[0];
    b_of_kind = open_byte[0];
    open_of_kind = byte_open[0];
    for (int k = 1; k < 3; k++) begin
      if (next_kind == 2'(k)) begin
        high_of_kind = high[k];
        ct_of_kind = counter[k];
        b_of_kind = open_byte[k];
        open_of_kind = byte_open[k];
      end
    end
  end

  assign b_full = b_now == 8'hFF;
  assign b_below_full = b_now == 8'hFE;

  // decision: X holds C bits 42:16 after the shift, C bit 27 at the n-th byte-out sits at X[11 + d]
  logic [26:0] x;
  logic [11:0] high_carried;
  logic        out_1;
  logic        out_2;
  logic        out_3;
  logic [3:0]  d1;
  logic [3:0]  d2;
  logic        carry_1;
  logic        stuff_1;
  logic [7:0]  byte_1;
  logic [3:0]  ct_1;
  logic        stuff_2;
  logic [7:0]  byte_2;
  logic [3:0]  ct_2;
  logic        stuff_3;
  logic [7:0]  byte_3;
  logic [3:0]  ct_3;
  logic [3:0]  ct_after;
  logic [7:0]  b_after;
  logic [11:0] keep_mask;
  logic [11:0] high_after;
  logic [25:0] decision_out;
  logic [7:0]  b_carried;

  assign high_carried = high_now + {11'd0, in_carry};
  assign x = ({15'd0, high_carried} << in_shift) | {12'd0, in_bits[14:0]};

  assign out_1 = in_shift >= ct_now;
  assign d1 = in_shift - ct_now;
  assign carry_1 = x[5'd11 + 5'(d1)];
  assign stuff_1 = b_full || (carry_1 && b_below_full);

  // a carry never enters a 0xFF byte, it lands in the stuffed bit of the next one
  assign b_carried = b_full ? b_now : b_now + 8'(carry_1);
  assign ct_1 = stuff_1 ? 4'd7 : 4'd8;
  assign out_2 = out_1 && d1 >= ct_1;
  assign d2 = d1 - ct_1;
  assign stuff_2 = byte_1 == 8'hFF;
  assign ct_2 = stuff_2 ? 4'd7 : 4'd8;
  assign out_3 = out_2 && d2 >= ct_2;
  assign stuff_3 = byte_2 == 8'hFF;
  assign ct_3 = stuff_3 ? 4'd7 : 4'd8;

  // After 0xFF the next byte takes seven bits and its top bit catches a later carry. A carry that turns B
  // into 0xFF is taken out of C first.
  always_comb begin
    if (b_full) begin
      byte_1 = x[5'd11 + 5'(d1) -: 8];
    end else if (carry_1 && b_below_full) begin
      byte_1 = {1'b0, x[5'd10 + 5'(d1) -: 7]};
    end else begin
      byte_1 = x[5'd10 + 5'(d1) -: 8];
    end
    byte_2 = stuff_2 ? {1'b0, x[5'd10 + 5'(d2) -: 7]} : x[5'd10 + 5'(d2) -: 8];
    byte_3 = stuff_3 ? {1'b0, x[10 -: 7]} : x[10 -: 8];
  end

  always_comb begin
    if (!out_1) begin
      ct_after = ct_now - in_shift;
      b_after = b_now;
    end else if (!out_2) begin
      ct_after = ct_1 - d1;
      b_after = byte_1;
    end else if (!out_3) begin
      ct_after = ct_2 - d2;
      b_after = byte_2;
    end else begin
      ct_after = ct_3;
      b_after = byte_3;
    end
    keep_mask = (12'd1 << (4'd11 - ct_after)) - 12'd1;
    high_after = out_1 ? (x[11:0] & keep_mask) : x[11:0];
    decision_out = pack_bytes({out_3, out_2, out_1 && open_now}, b_carried, byte_1, byte_2);
  end

  // end of pass: the whole C is {high, in_bits}; one or two byte-outs, then the open byte unless it is 0xFF
  logic [27:0] c_whole;
  logic [16:0] c_first;
  logic [7:0]  c_second;
  logic        flush;
  logic        end_carry;
  logic        end_stuff;
  logic [7:0]  end_byte_1;
  logic [3:0]  end_ct_1;
  logic        end_second;
  logic [7:0]  end_byte_2;
  logic [7:0]  end_last;
  logic [25:0] end_out;
  logic [7:0]  end_b_carried;

  // c_first holds C bits 27:11 at the first byte-out, c_second C bits 26:19 at the second
  assign c_whole = {high_now, in_bits};
  assign c_first = 17'(c_whole >> (4'd11 - ct_now));
  assign c_second = end_stuff ? c_first[8:1] : c_first[7:0];
  assign flush = ct_now != 4'd12;
  assign end_carry = c_first[16];
  assign end_stuff = b_full || (end_carry && b_below_full);
  assign end_b_carried = b_full ? b_now : b_now + 8'(end_carry);
  assign end_ct_1 = end_stuff ? 4'd7 : 4'd8;
  assign end_second = 5'(ct_now) + 5'(end_ct_1) < 5'd12;

  always_comb begin
    if (b_full) begin
      end_byte_1 = c_first[16:9];
    end else if (end_carry && b_below_full) begin
      end_byte_1 = {1'b0, c_first[15:9]};
    end else begin
      end_byte_1 = c_first[15:8];
    end
    end_byte_2 = end_byte_1 == 8'hFF ? {1'b0, c_second[7:1]} : c_second;
    end_last = end_second ? end_byte_2 : end_byte_1;
    end_out = pack_bytes({flush && end_last != 8'hFF, flush && end_second, flush && open_now},
                         end_b_carried, end_byte_1, end_last);
  end

  always_comb begin
    if (in_end) begin
      high_stored = '0;
      ct_stored = 4'd12;
      b_stored = '0;
      open_stored = 1'b0;
    end else begin
      high_stored = high_after;
      ct_stored = ct_after;
      b_stored = b_after;
      open_stored = open_now || out_1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      for (int k = 0; k < 3; k++) begin
        high[k] <= '0;
        counter[k] <= 4'd12;
        open_byte[k] <= '0;
        byte_open[k] <= 1'b0;
      end
    end else if (in_valid && !stall) begin
      high[in_kind] <= high_stored;
      counter[in_kind] <= ct_stored;
      open_byte[in_kind] <= b_stored;
      byte_open[in_kind] <= open_stored;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (in_valid && in_kind == next_kind) begin
        high_now <= high_stored;
        ct_now <= ct_stored;
        b_now <= b_stored;
        open_now <= open_stored;
      end else begin
        high_now <= high_of_kind;
        ct_now <= ct_of_kind;
        b_now <= b_of_kind;
        open_now <= open_of_kind;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      out_valid <= 1'b0;
    end else if (!stall) begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      out_end <= in_end;
      out_kind <= in_kind;
      {out_count, out_bytes} <= in_end ? end_out : decision_out;
      out_significant <= in_significant;
      out_refined <= in_refined;
    end
  end

endmodule
