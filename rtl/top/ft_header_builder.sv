// Header builder. For each allocated precinct in queue order we read every existing block's INFO (P, truncation
// point and pass lengths) from its tile, code the packet header from them while the later INFO answers arrive,
// and then read the body of each included block with DATA requests. Header and body bytes are packed into
// 64-bit words on pkt_data. A DATA request asks only for as many beats as the packet queue can still take,
// because the response chains cannot be held back.
module ft_header_builder #(
  parameter int N_TILES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              handshake_rst_n,

  // allocated precincts
  input  logic              build_valid,
  input  logic [2:0]        build_slot,
  input  logic [2:0]        build_level,
  input  logic              build_set,
  input  logic [5:0]        build_blocks,
  input  logic [17:0]       build_tile,
  output logic              build_taken,

  // M_b of both sets, level l at bits 15l+14:15l
  input  logic [119:0]      cfg_mb_0,
  input  logic [119:0]      cfg_mb_1,

  // readback requests
  output logic              read_req,
  output logic              read_row,
  output logic [35:0]       read_rq,
  input  logic              read_grant,
  input  logic              read_rs_valid,
  input  logic              read_rs_last,
  input  logic              read_rs_done,
  input  logic [63:0]       read_rs_data,

  // packets
  output logic              pkt_valid,
  input  logic              pkt_ready,
  output logic [63:0]       pkt_data,
  output logic              pkt_first,
  output logic              pkt_last,
  output logic [2:0]        pkt_bytes,

  // events
  output logic              emitted_valid,
  output logic              emitted_set,
  output logic              error_mb
);

  localparam int ROW0_TILES = N_TILES / 2;
  localparam int PACKET_DEPTH = 11;
  localparam int LENGTH_DEPTH = 22;
  localparam int LENGTH_BEATS = 11;
  localparam logic [2:0] OP_INFO = 3'd3;
  localparam logic [2:0] OP_DATA = 3'd4;

  typedef enum logic [1:0] {
    IDLE,
    HEADER,
    BODY
  } state_t;

  // precinct registers
  state_t      state;
  logic [2:0]  slot_q;
  logic        set_q;
  logic [5:0]  blocks_q;
  logic [17:0] tile_q;
  logic [14:0] mb_q;

  // INFO answers
  logic [2:0]       info_block;
  logic             info_wait;
  logic             info_first;
  logic [2:0]       info_next;
  logic [5:0]       remaining;
  logic [10:0]      length_or;
  logic [5:0]       known;
  logic [5:0][4:0]  planes;
  logic [5:0][5:0]  passes;
  logic [5:0][3:0]  increment;

  // body reads
  logic [2:0]  body_block;
  logic        body_wait;

  // units
  logic [43:0] lengths_head;
  logic        lengths_valid;
  logic        lengths_pop;
  logic [4:0]  lengths_fill;
  logic        lengths_push;
  logic [43:0] lengths_data;

  logic        field_valid;
  logic [15:0] field_value;
  logic [4:0]  field_size;
  logic        field_flush;
  logic        field_end;
  logic        field_ready;

  logic        byte_valid;
  logic [7:0]  byte_data;
  logic        byte_end;
  logic        byte_ready;
  logic        flush_done;

  logic        funnel_valid;
  logic [2:0]  funnel_count;
  logic [55:0] funnel_data;
  logic        funnel_end;
  logic        funnel_ready;
  logic        word_valid;
  logic [69:0] word;
  logic [3:0]  packet_level;
  logic        packet_space;

  // block order lookups
  logic [5:0]  included;
  logic [2:0]  first_block;
  logic [2:0]  info_after;
  logic [2:0]  first_included;
  logic [2:0]  body_after;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      included[k] = blocks_q[k] && known[k] && passes[k] != 6'd0;
    end
    first_block = 3'd6;
    info_after = 3'd6;
    first_included = 3'd6;
    body_after = 3'd6;
    for (int k = 5; k >= 0; k--) begin
      if (build_blocks[k]) begin
        first_block = 3'(k);
      end
      if (blocks_q[k] && 3'(k) > info_block) begin
        info_after = 3'(k);
      end
      if (included[k]) begin
        first_included = 3'(k);
      end
      if (included[k] && 3'(k) > body_block) begin
        body_after = 3'(k);
      end
    end
  end

  // requests
  logic [2:0]  ask_block;
  logic [2:0]  ask_tile;
  logic        info_req;
  logic        body_req;
  logic [3:0]  body_beats;
  logic [3:0]  packet_free;

  assign ask_block = (state == BODY) ? body_block : info_next;
  assign ask_tile = tile_q[3*ask_block +: 3];
  assign packet_free = 4'(PACKET_DEPTH) - packet_level;
  assign body_beats = (packet_free >= 4'd11) ? 4'd8 : packet_free - 4'd3;
  assign info_req = (state == HEADER) && !info_wait && info_next != 3'd6
                    && lengths_fill <= 5'(LENGTH_DEPTH - LENGTH_BEATS);
  assign body_req = (state == BODY) && !body_wait && packet_free >= 4'd4 && funnel_ready;
  assign read_req = info_req || body_req;
  assign read_row = ask_tile >= 3'(ROW0_TILES);

  always_comb begin
    read_rq = '0;
    read_rq[35:33] = (state == BODY) ? OP_DATA : OP_INFO;
    read_rq[32:30] = ask_tile;
    read_rq[29:27] = slot_q;
    read_rq[26:24] = ask_block;
    if (state == BODY) begin
      read_rq[3:0] = body_beats;
    end
  end

  // INFO answer fields
  logic [3:0]  lane_valid;
  logic [10:0] beat_or;
  logic [10:0] length_or_new;
  logic [3:0]  increment_new;
  logic [4:0]  mb_block;
  logic        info_beat;
  logic        length_high;

  assign info_beat = (state == HEADER) && read_rs_valid;
  assign mb_block = mb_q[5*info_block[2:1] +: 5];

  always_comb begin
    beat_or = '0;
    length_high = 1'b0;
    for (int l = 0; l < 4; l++) begin
      lane_valid[l] = remaining > 6'(l);
      lengths_data[11*l +: 11] = read_rs_data[16*l +: 11];
      if (lane_valid[l]) begin
        beat_or = beat_or | read_rs_data[16*l +: 11];
        length_high = length_high || read_rs_data[16*l+11 +: 5] != 5'd0;
      end
    end
    length_or_new = info_first ? 11'd0 : (length_or | beat_or);
    // Lblock is 3 plus the increment, wide enough for the longest pass
    increment_new = '0;
    for (int b = 3; b < 11; b++) begin
      if (length_or_new[b]) begin
        increment_new = 4'(b - 2);
      end
    end
  end

  assign lengths_push = info_beat && !info_first;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      info_wait <= 1'b0;
      info_first <= 1'b0;
      info_next <= 3'd6;
      known <= '0;
      body_wait <= 1'b0;
      body_block <= 3'd6;
    end else begin
      case (state)
        IDLE: begin
          if (build_valid) begin
            info_next <= first_block;
            known <= '0;
            state <= HEADER;
          end
        end

        HEADER: begin
          if (read_grant) begin
            info_wait <= 1'b1;
            info_first <= 1'b1;
            info_next <= 3'd6;
          end
          if (info_beat) begin
            info_first <= 1'b0;
            if (read_rs_done) begin
              info_wait <= 1'b0;
              known[info_block] <= 1'b1;
              info_next <= info_after;
            end
          end
          if (flush_done) begin
            body_block <= first_included;
            state <= (first_included == 3'd6) ? IDLE : BODY;
          end
        end

        BODY: begin
          if (read_grant) begin
            body_wait <= 1'b1;
          end
          if (read_rs_done) begin
            body_wait <= 1'b0;
            if (read_rs_last) begin
              body_block <= body_after;
              if (body_after == 3'd6) begin
                state <= IDLE;
              end
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign build_taken = (state == IDLE) && build_valid;

  always_ff @(posedge clk) begin
    if (build_taken) begin
      slot_q <= build_slot;
      set_q <= build_set;
      blocks_q <= build_blocks;
      tile_q <= build_tile;
      mb_q <= build_set ? cfg_mb_1[15*build_level +: 15] : cfg_mb_0[15*build_level +: 15];
    end
  end

  always_ff @(posedge clk) begin
    if (state == HEADER && read_grant) begin
      info_block <= info_next;
    end
    if (info_beat) begin
      if (info_first) begin
        planes[info_block] <= read_rs_data[4:0];
        passes[info_block] <= read_rs_data[10:5];
        remaining <= read_rs_data[10:5];
      end else begin
        remaining <= (remaining > 6'd4) ? remaining - 6'd4 : 6'd0;
      end
      length_or <= length_or_new;
      if (read_rs_done) begin
        increment[info_block] <= increment_new;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_mb <= 1'b0;
    end else begin
      error_mb <= info_beat && info_first && read_rs_data[4:0] > mb_block;
    end
  end

  // header
  ft_length_fifo #(
    .DEPTH (LENGTH_DEPTH)
  ) u_lengths (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (lengths_push),
    .push_data  (lengths_data),
    .pop        (lengths_pop),
    .head       (lengths_head),
    .head_valid (lengths_valid),
    .fill       (lengths_fill)
  );

  ft_header_coder u_coder (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (build_taken),
    .blocks        (blocks_q),
    .mb            (mb_q),
    .known         (known),
    .planes        (planes),
    .passes        (passes),
    .increment     (increment),
    .lengths       (lengths_head),
    .lengths_valid (lengths_valid),
    .lengths_pop   (lengths_pop),
    .field_valid   (field_valid),
    .field_value   (field_value),
    .field_size    (field_size),
    .field_flush   (field_flush),
    .field_end     (field_end),
    .field_ready   (field_ready)
  );

  ft_bit_packer u_packer (
    .clk         (clk),
    .rst_n       (rst_n),
    .field_valid (field_valid),
    .field_value (field_value),
    .field_size  (field_size),
    .field_flush (field_flush),
    .field_end   (field_end),
    .field_ready (field_ready),
    .byte_valid  (byte_valid),
    .byte_data   (byte_data),
    .byte_end    (byte_end),
    .byte_ready  (byte_ready),
    .flush_done  (flush_done)
  );

  // header bytes, then body beats
  always_comb begin
    if (state == BODY) begin
      funnel_valid = read_rs_valid;
      funnel_count = read_rs_data[58:56];
      funnel_data = read_rs_data[55:0];
      funnel_end = read_rs_last && body_after == 3'd6;
    end else begin
      funnel_valid = byte_valid;
      funnel_count = 3'd1;
      funnel_data = {byte_data, 48'd0};
      funnel_end = byte_end;
    end
  end

  assign byte_ready = (state != BODY) && funnel_ready;

  ft_byte_funnel u_funnel (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (funnel_valid),
    .in_count   (funnel_count),
    .in_data    (funnel_data),
    .in_end     (funnel_end),
    .in_set     (set_q),
    .in_ready   (funnel_ready),
    .word_valid (word_valid),
    .word       (word),
    .word_space (packet_space)
  );

  ft_packet_fifo #(
    .DEPTH (PACKET_DEPTH)
  ) u_packets (
    .clk             (clk),
    .rst_n           (rst_n),
    .handshake_rst_n (handshake_rst_n),
    .push            (word_valid),
    .word            (word),
    .level           (packet_level),
    .space           (packet_space),
    .pkt_valid       (pkt_valid),
    .pkt_ready       (pkt_ready),
    .pkt_data        (pkt_data),
    .pkt_first       (pkt_first),
    .pkt_last        (pkt_last),
    .pkt_bytes       (pkt_bytes),
    .emitted_valid   (emitted_valid),
    .emitted_set     (emitted_set)
  );

  body_never_waits: assert property (@(posedge clk) disable iff (!rst_n)
    (state == BODY && read_rs_valid) |-> funnel_ready);
  info_one_answer: assert property (@(posedge clk) disable iff (!rst_n) read_rs_valid |-> (info_wait || body_wait));
  info_within_kept: assert property (@(posedge clk) disable iff (!rst_n)
    (info_beat && info_first) |-> read_rs_data[10:5] <= read_rs_data[17:12]);
  pass_length_range: assert property (@(posedge clk) disable iff (!rst_n) lengths_push |-> !length_high);

endmodule
