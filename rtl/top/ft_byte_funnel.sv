// Byte funnel from header bytes and body beats (0 to 7 bytes, first byte in bits 55:48) to 64-bit packet
// words, first byte in bits 63:56. Inputs pass an input register, so the byte placement and the word
// queue's write enables start at flops. We keep up to eight bytes and send a word only when a ninth arrives
// or the packet ends, so the last word always carries pkt_last. An ending input that brings the count past
// eight leaves a second word, which goes out in the next cycle while the input waits.
module ft_byte_funnel (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [2:0]  in_count,
  input  logic [55:0] in_data,
  input  logic        in_end,
  input  logic        in_set,
  output logic        in_ready,

  output logic        word_valid,
  output logic [69:0] word,
  input  logic        word_space
);

  logic [63:0]  held;
  logic [3:0]   fill;
  logic         first;
  logic         spill;
  logic         spill_set;
  logic         take;
  logic [55:0]  masked;
  logic [119:0] joined;
  logic [3:0]   total;
  logic         overflow;
  logic [2:0]   end_bytes;

  // input register
  logic         beat_valid;
  logic [2:0]   beat_count;
  logic [55:0]  beat_data;
  logic         beat_end;
  logic         beat_set;

  assign take = beat_valid && word_space && !spill;
  assign in_ready = !beat_valid || take;

  // bytes beyond the count are cleared so that the held bytes past fill stay zero
  always_comb begin
    for (int b = 0; b < 7; b++) begin
      masked[55-8*b -: 8] = (3'(b) < in_count) ? in_data[55-8*b -: 8] : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (in_ready) begin
      beat_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready) begin
      beat_count <= in_count;
      beat_data <= masked;
      beat_end <= in_end;
      beat_set <= in_set;
    end
  end

  assign total = fill + 4'(beat_count);
  assign overflow = total > 4'd8;
  assign end_bytes = 3'(total);
  assign joined = {held, 56'd0} | ({beat_data, 64'd0} >> {fill, 3'b000});

  // word: set, first, last, bytes, data
  always_comb begin
    word_valid = 1'b0;
    word = {beat_set, first, 1'b0, 3'd0, joined[119:56]};
    if (spill) begin
      word_valid = word_space;
      word = {spill_set, 1'b0, 1'b1, fill[2:0], held};
    end else if (take && beat_end) begin
      word_valid = 1'b1;
      word = {beat_set, first, !overflow, overflow ? 3'd0 : end_bytes, joined[119:56]};
    end else if (take && overflow) begin
      word_valid = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      fill <= '0;
      first <= 1'b1;
      spill <= 1'b0;
      spill_set <= 1'b0;
    end else if (spill) begin
      if (word_space) begin
        held <= '0;
        fill <= '0;
        first <= 1'b1;
        spill <= 1'b0;
      end
    end else if (take) begin
      if (overflow) begin
        held <= {joined[55:0], 8'd0};
        fill <= total - 4'd8;
        first <= 1'b0;
        spill <= beat_end;
        spill_set <= beat_set;
      end else if (beat_end) begin
        held <= '0;
        fill <= '0;
        first <= 1'b1;
      end else begin
        held <= joined[119:56];
        fill <= total;
      end
    end
  end

  end_not_empty: assert property (@(posedge clk) disable iff (!rst_n) (take && beat_end) |-> total != 4'd0);

endmodule
