// Decision FIFO between the context modeler and the MQ coder: two entries in, one out a cycle.
module t1_decision_fifo #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 9
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,

  input  logic [1:0]       push,
  input  logic [WIDTH-1:0] first_entry,
  input  logic [WIDTH-1:0] second_entry,
  output logic             room,

  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [WIDTH-1:0] store [DEPTH];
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
    if (!rst_n || clear) begin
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
  assign head_valid = fill != '0;

  // room for two more entries, whatever is popped this cycle
  assign room = fill <= (PTR_W+1)'(DEPTH - 2);

  push_in_order: assert property (@(posedge clk) disable iff (!rst_n || clear) push[1] |-> push[0]);
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n || clear)
    fill + pushed - (PTR_W+1)'(pop) <= (PTR_W+1)'(DEPTH));
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n || clear) pop |-> head_valid);

endmodule
