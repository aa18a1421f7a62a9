// Logic stage of the core reset synchronizer, repeated beside a unit that stands far from it
module ft_reset_stage (
  input  logic clk,
  input  logic synced_n,
  output logic logic_rst_n
);

  always_ff @(posedge clk) begin
    logic_rst_n <= synced_n;
  end

endmodule
