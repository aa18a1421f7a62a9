// Packet word queue and the pkt_ output register. Words enter through a register, so the queue's write
// enables start at flops. The queue's head is prefetched into a register, and the output register loads
// from it whenever it is empty or its word is taken, so pkt_ready, which arrives late in the cycle, only
// steers the selects of two registers. Each word carries its precinct's configuration set, returned with
// the emitted pulse after the handshake of a packet's last word.
module ft_packet_fifo #(
  parameter int DEPTH = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        handshake_rst_n,

  // words: set, first, last, bytes, data
  input  logic        push,
  input  logic [69:0] word,
  output logic [3:0]  level,
  output logic        space,

  output logic        pkt_valid,
  input  logic        pkt_ready,
  output logic [63:0] pkt_data,
  output logic        pkt_first,
  output logic        pkt_last,
  output logic [2:0]  pkt_bytes,

  output logic        emitted_valid,
  output logic        emitted_set
);

  logic [69:0] store [DEPTH];
  logic [3:0]  wr_ptr;
  logic [3:0]  rd_ptr;
  logic        wr_lap;
  logic        rd_lap;
  logic        next_valid;
  logic [69:0] next_word;
  logic        load;
  logic        refill;
  logic        pkt_set;

  logic        entry_valid;
  logic [69:0] entry_word;
  logic [3:0]  stored;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_word <= word;
    end
  end

  // The level comes from the pointers alone, so the late pkt_ready reaches no adder. It counts the input
  // register, which always moves on into the queue.
  assign stored = (wr_lap == rd_lap) ? wr_ptr - rd_ptr : wr_ptr + 4'(DEPTH) - rd_ptr;
  assign level = stored + 4'(entry_valid);
  assign load = next_valid && (!pkt_valid || pkt_ready);

  // Space is registered and leaves out this cycle's refill, so it may lag the level by one word.
  logic space_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space_q <= 1'b0;
    end else begin
      space_q <= stored + 4'(entry_valid) + 4'(push) < 4'(DEPTH);
    end
  end

  assign space = space_q;
  assign refill = (stored != 4'd0) && (!next_valid || load);

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      store[wr_ptr] <= entry_word;
    end
  end

  logic [3:0] rd_next;
  logic       rd_wraps;

  assign rd_wraps = rd_ptr == 4'(DEPTH - 1);
  assign rd_next = rd_wraps ? 4'd0 : rd_ptr + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      wr_lap <= 1'b0;
      rd_ptr <= '0;
      rd_lap <= 1'b0;
    end else begin
      if (entry_valid) begin
        wr_ptr <= (wr_ptr == 4'(DEPTH - 1)) ? 4'd0 : wr_ptr + 4'd1;
        wr_lap <= wr_lap ^ (wr_ptr == 4'(DEPTH - 1));
      end
      rd_ptr <= refill ? rd_next : rd_ptr;
      rd_lap <= refill ? rd_lap ^ rd_wraps : rd_lap;
    end
  end

  // prefetched head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (refill) begin
      next_valid <= 1'b1;
    end else if (load) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      next_word <= store[rd_ptr];
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!handshake_rst_n || !rst_n) begin
      pkt_valid <= 1'b0;
    end else if (load) begin
      pkt_valid <= 1'b1;
    end else if (pkt_ready) begin
      pkt_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pkt_set <= 1'b0;
      pkt_first <= 1'b0;
      pkt_last <= 1'b0;
      pkt_bytes <= '0;
      pkt_data <= '0;
    end else if (load) begin
      {pkt_set, pkt_first, pkt_last, pkt_bytes, pkt_data} <= next_word;
    end
  end

  // emitted pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emitted_valid <= 1'b0;
      emitted_set <= 1'b0;
    end else begin
      emitted_valid <= pkt_valid && pkt_ready && pkt_last;
      emitted_set <= pkt_set;
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) push |-> space);
  store_room: assert property (@(posedge clk) disable iff (!rst_n) entry_valid |-> stored != 4'(DEPTH));

endmodule
