// Blocks of one tile that are dispatched and not yet coded, as precinct slot and block number, oldest first.
// A precinct can give one tile two blocks, so two entries can enter in one cycle. The distributor keeps at
// most four blocks of one tile that have not reported done, which the four entries hold.
module ft_done_fifo #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  push,
  input  logic [5:0]  first_entry,
  input  logic [5:0]  second_entry,

  input  logic        pop,
  output logic [5:0]  head,
  output logic        empty
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [5:0]       store [DEPTH];
  logic [PTR_W-1:0] wr_ptr;
  logic [PTR_W-1:0] rd_ptr;
  logic [PTR_W:0]   fill;
  logic [PTR_W-1:0] wr_next;
  logic [PTR_W:0]   pushed;

  assign wr_next = wr_ptr + 1'b1;
  assign pushed = (PTR_W+1)'(push[0]) + (PTR_W+1)'(push[1]);

  always_ff @(posedge clk) begin
    if (push[0]) begin
      store[wr_ptr] <= first_entry;
    end
    if (push[1]) begin
      store[wr_next] <= second_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      fill <= '0;
    end else begin
      wr_ptr <= wr_ptr + PTR_W'(pushed);
      if (pop) begin
        rd_ptr <= rd_ptr + 1'b1;
      end
      fill <= fill + pushed - (PTR_W+1)'(pop);
    end
  end

  assign head = store[rd_ptr];
  assign empty = fill == '0;

  push_in_order: assert property (@(posedge clk) disable iff (!rst_n) push[1] |-> push[0]);
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    fill + pushed - (PTR_W+1)'(pop) <= (PTR_W+1)'(DEPTH));
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n) pop |-> !empty);

endmodule
