// Request and response chain master for both tile rows. The allocator's THRESH and FINAL go to both rows at
// once and wait until both are idle; the header builder's INFO and DATA go to the row of the block's tile,
// and the allocator wins when both ask. A row takes its next request only after the last beat of its
// previous response, which we find from the beat count for DATA and from rs_last otherwise.
module ft_chain_master (
  input  logic              clk,
  input  logic              rst_n,

  // threshold requests from the allocator
  input  logic              search_req,
  input  logic [35:0]       search_rq,
  output logic              search_grant,
  output logic [1:0]        search_rs_valid,
  output logic [1:0][24:0]  search_rs_sum,

  // readback requests from the header builder
  input  logic              read_req,
  input  logic              read_row,
  input  logic [35:0]       read_rq,
  output logic              read_grant,
  output logic              read_rs_valid,
  output logic              read_rs_last,
  output logic              read_rs_done,
  output logic [63:0]       read_rs_data,

  // east ends of the rows
  output logic [1:0]        rq_valid,
  output logic [1:0][35:0]  rq_data,
  input  logic [1:0]        rs_valid,
  input  logic [1:0]        rs_last,
  input  logic [1:0][63:0]  rs_data
);

  localparam logic [2:0] OP_DATA = 3'd4;

  // response registers
  logic [1:0]        beat_valid;
  logic [1:0]        beat_last;
  logic [1:0][63:0]  beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= rs_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_last <= rs_last;
    beat_data <= rs_data;
  end

  // row ownership
  logic [1:0]  busy;
  logic [1:0]  owned_by_read;
  logic        read_busy;
  logic        read_row_q;
  logic        read_is_data;
  logic [3:0]  read_asked;
  logic [3:0]  read_seen;
  logic        read_beat;
  logic        read_end;
  logic [1:0]  row_done;

  assign search_grant = search_req && !busy[0] && !busy[1];
  assign read_grant = read_req && !search_req && !read_busy && !busy[read_row];

  assign read_beat = beat_valid[read_row_q] && busy[read_row_q] && owned_by_read[read_row_q];
  assign read_end = beat_last[read_row_q] || (read_is_data && (read_seen + 4'd1 == read_asked));

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      search_rs_valid[r] = beat_valid[r] && busy[r] && !owned_by_read[r];
      search_rs_sum[r] = beat_data[r][24:0];
      row_done[r] = search_rs_valid[r] || (read_beat && read_row_q == r[0] && read_end);
    end
  end

  assign read_rs_valid = read_beat;
  assign read_rs_last = beat_last[read_row_q];
  assign read_rs_done = read_beat && read_end;
  assign read_rs_data = beat_data[read_row_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      owned_by_read <= '0;
      read_busy <= 1'b0;
      read_row_q <= 1'b0;
      read_is_data <= 1'b0;
      read_asked <= '0;
      read_seen <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (search_grant) begin
          busy[r] <= 1'b1;
          owned_by_read[r] <= 1'b0;
        end else if (read_grant && read_row == r[0]) begin
          busy[r] <= 1'b1;
          owned_by_read[r] <= 1'b1;
        end else if (row_done[r]) begin
          busy[r] <= 1'b0;
        end
      end

      if (read_grant) begin
        read_busy <= 1'b1;
        read_row_q <= read_row;
        read_is_data <= read_rq[35:33] == OP_DATA;
        read_asked <= read_rq[3:0];
        read_seen <= '0;
      end else if (read_beat) begin
        read_seen <= read_seen + 4'd1;
        if (read_end) begin
          read_busy <= 1'b0;
        end
      end
    end
  end

  // request registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_valid <= '0;
    end else begin
      rq_valid[0] <= search_grant || (read_grant && !read_row);
      rq_valid[1] <= search_grant || (read_grant && read_row);
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (search_grant) begin
        rq_data[r] <= search_rq;
      end else if (read_grant && read_row == r[0]) begin
        rq_data[r] <= read_rq;
      end
    end
  end

  no_stray_beat_0: assert property (@(posedge clk) disable iff (!rst_n) beat_valid[0] |-> busy[0]);
  no_stray_beat_1: assert property (@(posedge clk) disable iff (!rst_n) beat_valid[1] |-> busy[1]);
  search_single_beat_0: assert property (@(posedge clk) disable iff (!rst_n) search_rs_valid[0] |-> beat_last[0]);
  search_single_beat_1: assert property (@(posedge clk) disable iff (!rst_n) search_rs_valid[1] |-> beat_last[1]);
  data_beats_asked: assert property (@(posedge clk) disable iff (!rst_n)
    (read_grant && read_rq[35:33] == OP_DATA) |-> (read_rq[3:0] != 4'd0 && read_rq[3:0] <= 4'd8));

endmodule
