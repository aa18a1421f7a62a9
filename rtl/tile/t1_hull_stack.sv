// Hull points of the block being estimated, newest on top. A push shifts every point down one place and a pop
// shifts them up, so the top two points are always at fixed flops.
module t1_hull_stack #(
  parameter int DEPTH = 43,
  parameter int WIDTH = 33
) (
  input  logic             clk,
  input  logic             push,
  input  logic             pop,
  input  logic [WIDTH-1:0] push_data,
  output logic [WIDTH-1:0] top,
  output logic [WIDTH-1:0] second
);

  logic [WIDTH-1:0] point [DEPTH];

  always_ff @(posedge clk) begin
    if (push) begin
      point[0] <= push_data;
      for (int i = 1; i < DEPTH; i++) begin
        point[i] <= point[i-1];
      end
    end else if (pop) begin
      for (int i = 0; i < DEPTH - 1; i++) begin
        point[i] <= point[i+1];
      end
    end
  end

  assign top = point[0];
  assign second = point[1];

endmodule
