// Synchronous reset from a raw pin: the second stage clears handshake flops, the third the logic
module t1_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic handshake_rst_n,
  output logic logic_rst_n
);

  logic pin_synced_n;
  logic logic_stage_n;

  t1_sync #(
    .STAGES (2)
  ) u_pin_sync (
    .clk (clk),
    .d   (rst_pin_n),
    .q   (pin_synced_n)
  );

  always_ff @(posedge clk) begin
    logic_stage_n <= pin_synced_n;
  end

  assign handshake_rst_n = pin_synced_n;
  assign logic_rst_n = logic_stage_n;

endmodule
