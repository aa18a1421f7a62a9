// Pass lengths from INFO responses, four 11-bit lengths an entry, waiting for the header coder. It holds the
// length beats of the two blocks of one slot (at most 11 beats each).
module ft_length_fifo #(
  parameter int DEPTH = 22
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [43:0] push_data,

  input  logic        pop,
  output logic [43:0] head,
  output logic        head_valid,
  output logic [4:0]  fill
);

  logic [43:0] store [DEPTH];
  logic [4:0]  wr_ptr;
  logic [4:0]  rd_ptr;

  always_ff @(posedge clk) begin
    if (push) begin
      store[wr_ptr] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        wr_ptr <= (wr_ptr == 5'(DEPTH - 1)) ? 5'd0 : wr_ptr + 5'd1;
      end
      if (pop) begin
        rd_ptr <= (rd_ptr == 5'(DEPTH - 1)) ? 5'd0 : rd_ptr + 5'd1;
      end
      fill <= fill + 5'(push) - 5'(pop);
    end
  end

  assign head = store[rd_ptr];
  assign head_valid = fill != '0;

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) push |-> (fill != 5'(DEPTH) || pop));
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n) pop |-> head_valid);

endmodule
