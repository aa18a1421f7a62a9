// Packet header bit packer. Fields of up to 16 bits enter at the low end of a 32-bit queue and bytes leave from
// the top of the filled part, one a cycle. After a 0xFF byte the next byte carries only seven bits below a
// stuffed zero. A flush field pads the last byte with zeros, adds a 0x00 byte when the header would end on
// 0xFF, and reports when every header byte has left the output register.
module ft_bit_packer (
  input  logic        clk,
  input  logic        rst_n,

  // header fields, most significant bit first
  input  logic        field_valid,
  input  logic [15:0] field_value,
  input  logic [4:0]  field_size,
  input  logic        field_flush,
  input  logic        field_end,
  output logic        field_ready,

  // header bytes
  output logic        byte_valid,
  output logic [7:0]  byte_data,
  output logic        byte_end,
  input  logic        byte_ready,

  output logic        flush_done
);

  // The filled part is queue[fill-1:0], oldest bit at the top.
  logic [31:0] queue;
  logic [5:0]  fill;
  logic        stuff;
  logic        flushing;
  logic        ending;
  logic        out_free;
  logic [3:0]  width;
  logic        full_byte;
  logic        last_byte;
  logic        extract;
  logic        accept;
  logic [39:0] padded;
  logic [7:0]  aligned;
  logic [7:0]  next_byte;

  assign out_free = !byte_valid || byte_ready;
  assign width = stuff ? 4'd7 : 4'd8;
  assign full_byte = fill >= 6'(width);
  assign last_byte = flushing && !full_byte && (fill != 6'd0 || stuff);
  assign extract = out_free && (full_byte || last_byte);
  assign field_ready = !flushing && fill <= 6'd16;
  assign accept = field_valid && field_ready;

  // byte alignment: bits fill-1 down to fill-width, zero-filled below the queue
  assign padded = {queue, 8'd0};
  assign aligned = 8'(padded >> (fill + 6'd8 - 6'(width)));
  assign next_byte = stuff ? {1'b0, aligned[6:0]} : aligned[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      stuff <= 1'b0;
      flushing <= 1'b0;
      ending <= 1'b0;
    end else begin
      if (extract && last_byte) begin
        fill <= '0;
      end else begin
        fill <= fill - (extract ? 6'(width) : 6'd0) + (accept ? 6'(field_size) : 6'd0);
      end

      if (extract) begin
        stuff <= next_byte == 8'hFF;
      end

      if (accept && field_flush) begin
        flushing <= 1'b1;
        ending <= field_end;
      end else if (flush_done) begin
        flushing <= 1'b0;
        ending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      queue <= (queue << field_size) | {16'd0, field_value};
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
      byte_data <= '0;
      byte_end <= 1'b0;
    end else if (out_free) begin
      byte_valid <= extract;
      byte_data <= next_byte;
      byte_end <= last_byte && ending;
    end
  end

  assign flush_done = flushing && fill == 6'd0 && !stuff && !byte_valid;

  flush_is_empty: assert property (@(posedge clk) disable iff (!rst_n) (accept && field_flush) |-> field_size == 5'd0);
  field_fits: assert property (@(posedge clk) disable iff (!rst_n) accept |-> field_size <= 5'd16);
  end_has_byte: assert property (@(posedge clk) disable iff (!rst_n)
    (accept && field_flush && field_end) |-> (fill != 6'd0 && !stuff));

endmodule
