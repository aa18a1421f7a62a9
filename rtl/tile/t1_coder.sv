// Coding pipeline of one tile: context modeler, decision FIFO, MQ coder and output packer. A block starts with
// start, and is done when the event of its last pass has left, or one cycle after the ring cuts it. A cut
// clears every stage, so the block's remaining decisions are dropped and its segments start clean.
module t1_coder (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [5:0]  start_width,
  input  logic [5:0]  start_height,
  input  logic [1:0]  start_band,
  input  logic [4:0]  start_planes,
  input  logic        start_parity,
  output logic        busy,

  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  logic [63:0] rd_data,

  output logic        word_valid,
  output logic [63:0] word_data,
  input  logic        word_ready,
  input  logic        word_cut,

  output logic        pass_valid,
  output logic [5:0]  pass_index,
  output logic [3:0]  pass_plane,
  output logic [1:0]  pass_kind,
  output logic [10:0] pass_nsig,
  output logic [10:0] pass_nref,
  output logic [10:0] pass_length,

  output logic        done,
  output logic        done_cut,
  output logic [5:0]  done_kept,

  output logic        st_decision,
  output logic        st_busy
);

  // block parameters
  logic       parity;
  logic [5:0] passes;
  logic       begin_coding;

  always_ff @(posedge core_clk) begin
    if (start) begin
      parity <= start_parity;
      passes <= start_planes == 5'd0 ? 6'd0 : 6'(3 * start_planes - 2);
    end
  end

  assign begin_coding = start && start_planes != 5'd0;

  // block control
  logic       cutting;
  logic       clear;
  logic [5:0] kept;
  logic       finished;

  assign clear = cutting;

  assign finished = busy && !done && !cutting && (kept == passes || (pass_valid && kept + 6'd1 == passes));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      cutting <= 1'b0;
      done <= 1'b0;
      done_cut <= 1'b0;
      kept <= '0;
    end else begin
      done <= 1'b0;
      cutting <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        kept <= '0;
        done_cut <= 1'b0;
      end else if (done) begin
        busy <= 1'b0;
      end
      if (pass_valid && !cutting) begin
        kept <= kept + 6'd1;
      end
      if (word_valid && !word_ready && word_cut) begin
        cutting <= 1'b1;
      end
      if (cutting) begin
        done <= 1'b1;
        done_cut <= 1'b1;
      end else if (finished) begin
        done <= 1'b1;
      end
    end
  end

  assign done_kept = kept;

  // modeler and decision FIFO
  logic [1:0] push;
  logic [8:0] first_entry;
  logic [8:0] second_entry;
  logic       room;
  logic       head_valid;
  logic [8:0] head;
  logic       pop;
  logic       stall;

  t1_modeler u_modeler (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .begin_block  (begin_coding),
    .width        (start_width),
    .height       (start_height),
    .band         (start_band),
    .planes       (start_planes),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .push         (push),
    .first_entry  (first_entry),
    .second_entry (second_entry),
    .room         (room)
  );

  t1_decision_fifo u_fifo (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .push         (push),
    .first_entry  (first_entry),
    .second_entry (second_entry),
    .room         (room),
    .pop          (pop),
    .head_valid   (head_valid),
    .head         (head)
  );

  // MQ coder and packer
  logic        out_valid;
  logic        out_end;
  logic [1:0]  out_kind;
  logic [1:0]  out_count;
  logic [23:0] out_bytes;
  logic [10:0] out_significant;
  logic [10:0] out_refined;

  t1_mq_coder u_mq (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .clear           (clear),
    .stall           (stall),
    .head_valid      (head_valid),
    .head            (head),
    .pop             (pop),
    .out_valid       (out_valid),
    .out_end         (out_end),
    .out_kind        (out_kind),
    .out_count       (out_count),
    .out_bytes       (out_bytes),
    .out_significant (out_significant),
    .out_refined     (out_refined)
  );

  t1_packer u_packer (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .begin_block    (begin_coding),
    .planes         (start_planes),
    .parity         (parity),
    .in_valid       (out_valid),
    .in_end         (out_end),
    .in_kind        (out_kind),
    .in_count       (out_count),
    .in_bytes       (out_bytes),
    .in_significant (out_significant),
    .in_refined     (out_refined),
    .stall          (stall),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_ready     (word_ready),
    .hold           (cutting),
    .pass_valid     (pass_valid),
    .pass_index     (pass_index),
    .pass_plane     (pass_plane),
    .pass_kind      (pass_kind),
    .pass_nsig      (pass_nsig),
    .pass_nref      (pass_nref),
    .pass_length    (pass_length)
  );

  // status pulses
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      st_decision <= 1'b0;
      st_busy <= 1'b0;
    end else begin
      st_decision <= pop && !head[8];
      st_busy <= pop;
    end
  end

  // The coder takes an entry in every cycle in which the FIFO holds one, unless the ring holds back the
  // packer or the block is being cut.
  coder_never_idles: assert property (@(posedge core_clk) disable iff (!rst_n || cutting)
    head_valid && !stall |-> pop);
  start_when_idle: assert property (@(posedge core_clk) disable iff (!rst_n) start |-> !busy);

endmodule
