// Core-domain status counters and the core side of the status read and error event handshakes. A read request
// from the ring node is answered with the addressed counter, held in a register until the request falls. Error
// events are kept pending and passed on one at a time per flag by a four-phase handshake, so a core reset in
// the middle of one can lose an event but never invent one.
module ft_status #(
  parameter int N_TILES = 8
) (
  input  logic                clk,
  input  logic                rst_n,

  // status pulses
  input  logic [N_TILES-1:0]  st_done,
  input  logic [N_TILES-1:0]  st_cut,
  input  logic [N_TILES-1:0]  st_decision,
  input  logic [N_TILES-1:0]  st_busy,
  input  logic                beat_dropped,
  input  logic                emitted,
  input  logic                format_error,
  input  logic                mb_error,

  // status read handshake with the ring node
  input  logic                stat_req,
  input  logic [7:0]          stat_addr,
  output logic                stat_ack,
  output logic [31:0]         stat_data,

  // error events to the ring node (bit 0 input format, bit 1 M_b)
  output logic [1:0]          error_req,
  input  logic [1:0]          error_ack
);

  localparam logic [7:0] DECISIONS_BASE = 8'h20;
  localparam logic [7:0] BUSY_BASE = 8'h28;
  localparam logic [7:0] BLOCKS_ADDR = 8'h30;
  localparam logic [7:0] CUTS_ADDR = 8'h31;
  localparam logic [7:0] DROPPED_ADDR = 8'h32;
  localparam logic [7:0] PRECINCTS_ADDR = 8'h33;

  logic [31:0] decisions_q [N_TILES];
  logic [31:0] busy_q      [N_TILES];
  logic [31:0] blocks_q;
  logic [31:0] cuts_q;
  logic [31:0] dropped_q;
  logic [31:0] precincts_q;

  // done and cut pulses of all tiles, counted a cycle later
  logic [3:0] done_count;
  logic [3:0] cut_count;
  logic [3:0] done_count_q;
  logic [3:0] cut_count_q;

  always_comb begin
    done_count = '0;
    cut_count = '0;
    for (int t = 0; t < N_TILES; t++) begin
      done_count = done_count + 4'(st_done[t]);
      cut_count = cut_count + 4'(st_done[t] && st_cut[t]);
    end
  end

  // Every pulse gets a register of its own, so the 32-bit increments start at flops.
  logic [N_TILES-1:0] decision_q;
  logic [N_TILES-1:0] entry_q;
  logic               dropped_pulse_q;
  logic               emitted_pulse_q;

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_q <= '0;
      entry_q <= '0;
      dropped_pulse_q <= 1'b0;
      emitted_pulse_q <= 1'b0;
      done_count_q <= '0;
      cut_count_q <= '0;
      blocks_q <= '0;
      cuts_q <= '0;
      dropped_q <= '0;
      precincts_q <= '0;
      for (int t = 0; t < N_TILES; t++) begin
        decisions_q[t] <= '0;
        busy_q[t] <= '0;
      end
    end else begin
      decision_q <= st_decision;
      entry_q <= st_busy;
      dropped_pulse_q <= beat_dropped;
      emitted_pulse_q <= emitted;
      done_count_q <= done_count;
      cut_count_q <= cut_count;
      blocks_q <= blocks_q + 32'(done_count_q);
      cuts_q <= cuts_q + 32'(cut_count_q);
      dropped_q <= dropped_q + 32'(dropped_pulse_q);
      precincts_q <= precincts_q + 32'(emitted_pulse_q);
      for (int t = 0; t < N_TILES; t++) begin
        decisions_q[t] <= decisions_q[t] + 32'(decision_q[t]);
        busy_q[t] <= busy_q[t] + 32'(entry_q[t]);
      end
    end
  end

  // read select
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    for (int t = 0; t < N_TILES; t++) begin
      if (stat_addr == DECISIONS_BASE + 8'(t)) begin
        read_value = decisions_q[t];
      end
      if (stat_addr == BUSY_BASE + 8'(t)) begin
        read_value = busy_q[t];
      end
    end
    case (stat_addr)
      BLOCKS_ADDR: read_value = blocks_q;
      CUTS_ADDR: read_value = cuts_q;
      DROPPED_ADDR: read_value = dropped_q;
      PRECINCTS_ADDR: read_value = precincts_q;
      default: begin
      end
    endcase
  end

  // status read handshake
  logic request;
  logic ack_q;

  t1_sync u_request_sync (
    .clk (clk),
    .d   (stat_req),
    .q   (request)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      stat_data <= '0;
    end else if (request && !ack_q) begin
      ack_q <= 1'b1;
      stat_data <= read_value;
    end else if (!request) begin
      ack_q <= 1'b0;
    end
  end

  assign stat_ack = ack_q;

  // error events
  logic [1:0] event_in;
  logic [1:0] pending_q;
  logic [1:0] req_q;
  logic [1:0] ack_seen;

  assign event_in = {mb_error, format_error};

  for (genvar b = 0; b < 2; b++) begin : g_error
    t1_sync u_ack_sync (
      .clk (clk),
      .d   (error_ack[b]),
      .q   (ack_seen[b])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_q[b] <= 1'b0;
        req_q[b] <= 1'b0;
      end else if (!req_q[b] && !ack_seen[b] && (pending_q[b] || event_in[b])) begin
        req_q[b] <= 1'b1;
        pending_q[b] <= 1'b0;
      end else begin
        if (event_in[b]) begin
          pending_q[b] <= 1'b1;
        end
        if (req_q[b] && ack_seen[b]) begin
          req_q[b] <= 1'b0;
        end
      end
    end
  end

  assign error_req = req_q;

endmodule
