// Output ring of 256 words shared by the blocks the tile holds. Words are written at the write pointer and freed
// in block order when a block retires. With the ring full, the coder waits while a block of an older precinct
// still holds words, since reading that precinct back frees them; otherwise its block is cut.
module t1_output_ring (
  input  logic        clk,
  input  logic        rst_n,

  // coder
  input  logic        word_valid,
  input  logic [63:0] word_data,
  output logic        word_ready,
  output logic        word_cut,

  // block table
  input  logic        older_words,
  input  logic        free_valid,
  input  logic [8:0]  free_count,
  output logic [7:0]  write_pointer,
  output logic        word_accept,

  // readback
  input  logic        read_req,
  input  logic [7:0]  read_addr,
  output logic        read_grant,
  output logic [63:0] read_data
);

  logic [8:0]  used;
  logic [8:0]  used_next;
  logic        ring_ce;
  logic        ring_we;
  logic [7:0]  ring_addr;
  logic [63:0] ring_wdata;

  // fill level
  assign word_ready = !used[8];
  assign word_accept = word_valid && word_ready;
  assign word_cut = word_valid && used[8] && !older_words;

  always_comb begin
    used_next = used;
    if (word_accept) begin
      used_next = used_next + 9'd1;
    end
    if (free_valid) begin
      used_next = used_next - free_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      write_pointer <= '0;
    end else begin
      used <= used_next;
      if (word_accept) begin
        write_pointer <= write_pointer + 8'd1;
      end
    end
  end

  // macro port: the coder's write goes first
  assign read_grant = read_req && !word_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_ce <= 1'b0;
      ring_we <= 1'b0;
    end else begin
      ring_ce <= word_accept || read_req;
      ring_we <= word_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (word_accept) begin
      ring_addr <= write_pointer;
      ring_wdata <= word_data;
    end else if (read_req) begin
      ring_addr <= read_addr;
    end
  end

  t1_sram_256x64 u_ring (
    .clk   (clk),
    .ce    (ring_ce),
    .we    (ring_we),
    .addr  (ring_addr),
    .wdata (ring_wdata),
    .rdata (read_data)
  );

  granted_read_enables_ring: assert property (@(posedge clk) disable iff (!rst_n)
    read_grant |=> ring_ce && !ring_we);

  free_within_fill: assert property (@(posedge clk) disable iff (!rst_n)
    free_valid |-> free_count <= used);

endmodule
