// Coefficient buffer: two single-port banks used ping-pong. The load side writes the free bank while the coder
// reads the other, and they swap only between blocks. A read goes through the bank's address register, the
// macro, the bank select and the data register, so rd_data is valid two edges after the edge that took rd_en.
module t1_coef_buffer (
  input  logic        clk,
  input  logic        code_clk,
  input  logic        rst_n,

  // load side
  input  logic        write_en,
  input  logic        write_bank,
  input  logic [7:0]  write_addr,
  input  logic [63:0] write_data,

  // coding side
  input  logic        read_bank,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [63:0] rd_data
);

  logic [1:0]  bank_ce;
  logic [1:0]  bank_we;
  logic [7:0]  bank_addr [2];
  logic [63:0] bank_wdata;
  logic [63:0] bank_rdata [2];
  logic        read_issued;
  logic        read_issued_bank;
  logic        read_done;
  logic        read_done_bank;

  // macro input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= '0;
      bank_we <= '0;
      read_issued <= 1'b0;
      read_done <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        bank_ce[b] <= (write_en && write_bank == b[0]) || (rd_en && read_bank == b[0]);
        bank_we[b] <= write_en && write_bank == b[0];
      end
      read_issued <= rd_en;
      read_done <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (write_en && write_bank == b[0]) begin
        bank_addr[b] <= write_addr;
      end else if (rd_en && read_bank == b[0]) begin
        bank_addr[b] <= rd_addr;
      end
    end
    if (write_en) begin
      bank_wdata <= write_data;
    end
    read_issued_bank <= read_bank;
    read_done_bank <= read_issued_bank;
  end

  // banks
  for (genvar b = 0; b < 2; b++) begin : g_bank
    t1_sram_256x64 u_bank (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (bank_wdata),
      .rdata (bank_rdata[b])
    );
  end

  // bank select and data register
  always_ff @(posedge code_clk) begin
    if (read_done) begin
      rd_data <= read_done_bank ? bank_rdata[1] : bank_rdata[0];
    end
  end

  // The data register takes a bank's word only in the cycle after that bank's read, since an
  // ungated macro's word is lost at the next edge and a gated one's is kept.
  read_after_bank_read: assert property (@(posedge clk) disable iff (!rst_n)
    read_done |-> $past(bank_ce[read_done_bank] && !bank_we[read_done_bank]));

  no_bank_conflict: assert property (@(posedge clk) disable iff (!rst_n)
    !(write_en && rd_en && write_bank == read_bank));

endmodule
