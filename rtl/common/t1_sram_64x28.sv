// 64x28 single-port memory
module t1_sram_64x28 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata
);

  logic macro_clk;

  // In the low-power builds the macro sees an edge only in a cycle that enables it, and keeps its
  // word otherwise; every reader takes the word in the cycle after its read.
`ifdef T1_MEMORY_CLOCK_GATES
  t1_memory_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (ce),
    .gated_clk (macro_clk)
  );
`else
  assign macro_clk = clk;
`endif

  fakeram7_64x28 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (ce)
  );

endmodule
