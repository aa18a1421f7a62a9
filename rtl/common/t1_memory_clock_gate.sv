// Clock gate for one memory's clock pin
module t1_memory_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  // The memories are on no scan chain, so the test enable stays off in shift as well. The cell is
  // sized for the memory's 25 fF clock pin, which the smallest gate drives far past the slew limit.
  ICGx8DC_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (1'b0),
    .GCLK (gated_clk)
  );

endmodule
