// Output packer: gathers the final bytes of each live segment into ring words of seven bytes and queues the words,
// with each pass event behind the words of its end entry, in entry order. An event leaves once the words ahead of it
// are taken by the ring. Where a plane is a single stripe column its SPP ends before the MRP and CUP of the plane
// above, so that SPP event is held back and queued behind the CUP event, which keeps the events in pass order.
module t1_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        begin_block,
  input  logic [4:0]  planes,
  input  logic        parity,

  input  logic        in_valid,
  input  logic        in_end,
  input  logic [1:0]  in_kind,
  input  logic [1:0]  in_count,
  input  logic [23:0] in_bytes,
  input  logic [10:0] in_significant,
  input  logic [10:0] in_refined,
  output logic        stall,

  output logic        word_valid,
  output logic [63:0] word_data,
  input  logic        word_ready,
  input  logic        hold,

  output logic        pass_valid,
  output logic [5:0]  pass_index,
  output logic [3:0]  pass_plane,
  output logic [1:0]  pass_kind,
  output logic [10:0] pass_nsig,
  output logic [10:0] pass_nref,
  output logic [10:0] pass_length
);

  localparam int DEPTH = 8;
  localparam int PTR_W = 3;

  localparam logic [1:0] KIND_SPP = 2'd0;
  localparam logic [1:0] KIND_CUP = 2'd2;

  typedef struct packed {
    logic        has_word;
    logic        last;
    logic [55:0] bytes;
    logic [5:0]  index;
    logic [3:0]  plane;
    logic [1:0]  kind;
    logic [10:0] significant;
    logic [10:0] refined;
    logic [10:0] length;
  } item_t;

  // segment state
  logic [47:0] pending [3];
  logic [2:0]  pending_count [3];
  logic [10:0] length [3];
  logic [5:0]  index [3];
  logic [3:0]  plane [3];

  logic [71:0] gathered;
  logic [3:0]  total;
  logic [10:0] length_now;
  logic [23:0] new_bytes;
  logic [1:0]  slot;
  logic [47:0] pending_of_kind;
  logic [2:0]  count_of_kind;
  logic [10:0] length_of_kind;
  logic [5:0]  index_of_kind;
  logic [3:0]  plane_of_kind;

  // the coder never sends kind 3, which goes to segment 0
  assign slot = in_kind == 2'd2 ? 2'd2 : (in_kind == 2'd1 ? 2'd1 : 2'd0);

  always_comb begin
    pending_of_kind = pending[0];
    count_of_kind = pending_count[0];
    length_of_kind = length[0];
    index_of_kind = index[0];
    plane_of_kind = plane[0];
    for (int k = 1; k < 3; k++) begin
      if (in_kind == 2'(k)) begin
        pending_of_kind = pending[k];
        count_of_kind = pending_count[k];
        length_of_kind = length[k];
        index_of_kind = index[k];
        plane_of_kind = plane[k];
      end
    end
  end

  item_t       first_item;
  item_t       second_item;
  item_t       held_item;
  logic        held;
  logic        hold_back;
  logic        release_held;
  logic [2:0]  push;

  // bytes beyond the count are cleared so that a partial word is zero-filled
  always_comb begin
    new_bytes = in_bytes;
    if (in_count < 2'd3) begin
      new_bytes[7:0] = 8'd0;
    end
    if (in_count < 2'd2) begin
      new_bytes[15:8] = 8'd0;
    end
    if (in_count < 2'd1) begin
      new_bytes[23:16] = 8'd0;
    end
  end

  assign gathered = {pending_of_kind, 24'd0} | ({new_bytes, 48'd0} >> (7'd8 * 7'(count_of_kind)));
  assign total = 4'(count_of_kind) + 4'(in_count);
  assign length_now = length_of_kind + 11'(in_count);

  // an SPP pass that ends before the CUP pass of the plane above
  assign hold_back = in_end && in_kind == KIND_SPP && index[2] < index[0];
  assign release_held = in_end && in_kind == KIND_CUP && held;

  always_comb begin
    first_item.has_word = 1'b1;
    first_item.last = in_end && total <= 4'd7 && !hold_back;
    first_item.bytes = gathered[71:16];
    first_item.index = index_of_kind;
    first_item.plane = plane_of_kind;
    first_item.kind = in_kind;
    first_item.significant = in_significant;
    first_item.refined = in_refined;
    first_item.length = length_now;
    second_item = first_item;
    second_item.last = !hold_back;
    second_item.bytes = {gathered[15:0], 40'd0};
    push = 3'b000;
    if (in_valid && !stall) begin
      if (total >= 4'd7) begin
        push = in_end && total > 4'd7 ? 3'b011 : 3'b001;
      end else if (in_end) begin
        push = hold_back && total == 4'd0 ? 3'b000 : 3'b001;
        first_item.has_word = total != 4'd0;
      end
      if (release_held) begin
        push[2] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      held <= 1'b0;
    end else if (in_valid && !stall) begin
      if (hold_back) begin
        held <= 1'b1;
      end else if (release_held) begin
        held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && !stall && hold_back) begin
      held_item <= first_item;
      held_item.has_word <= 1'b0;
      held_item.last <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      for (int k = 0; k < 3; k++) begin
        pending_count[k] <= '0;
        length[k] <= '0;
      end
    end else if (in_valid && !stall) begin
      if (in_end) begin
        pending_count[in_kind] <= '0;
        length[in_kind] <= '0;
      end else begin
        pending_count[in_kind] <= total >= 4'd7 ? 3'(total - 4'd7) : 3'(total);
        length[in_kind] <= length_now;
      end
    end
  end

  // bytes past the count stay zero, so the next bytes can be merged in with an OR
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      for (int k = 0; k < 3; k++) begin
        pending[k] <= '0;
      end
    end else if (in_valid && !stall) begin
      if (in_end) begin
        pending[in_kind] <= '0;
      end else if (total >= 4'd7) begin
        pending[in_kind] <= {gathered[15:0], 32'd0};
      end else begin
        pending[in_kind] <= gathered[71:24];
      end
    end
  end

  // pass numbers and planes
  always_ff @(posedge clk) begin
    if (begin_block) begin
      index[0] <= 6'd1;
      index[1] <= 6'd2;
      index[2] <= 6'd0;
      plane[0] <= 4'(planes - 5'd2);
      plane[1] <= 4'(planes - 5'd2);
      plane[2] <= 4'(planes - 5'd1);
    end else if (in_valid && !stall && in_end) begin
      index[slot] <= index_of_kind + 6'd3;
      plane[slot] <= plane_of_kind - 4'd1;
    end
  end

  // queue of words and pass events
  item_t            queue [DEPTH];
  logic [PTR_W-1:0] write_pointer;
  logic [PTR_W-1:0] read_pointer;
  logic [PTR_W:0]   fill;
  item_t            head;
  logic             head_valid;
  logic             taken;
  logic             pop;
  logic [PTR_W:0]   pushed;

  assign head = queue[read_pointer];
  assign head_valid = fill != '0;
  assign pushed = (PTR_W+1)'(push[0]) + (PTR_W+1)'(push[1]) + (PTR_W+1)'(push[2]);

  // Three pushes in one cycle at most, so the coder stops while fewer than three places are free. That only
  // happens while the ring holds back its ready.
  assign stall = fill > (PTR_W+1)'(DEPTH - 3);

  assign word_valid = head_valid && head.has_word && !hold;
  assign word_data = {1'b0, parity, head.index, head.bytes};
  assign taken = word_valid && word_ready;
  assign pop = taken || (head_valid && !head.has_word && !hold);

  // the held event goes in after the items of the entry, which come first and in order
  always_ff @(posedge clk) begin
    if (push[0]) begin
      queue[write_pointer] <= first_item;
    end
    if (push[1]) begin
      queue[write_pointer + PTR_W'(1)] <= second_item;
    end
    if (push[2]) begin
      queue[write_pointer + PTR_W'(push[1]) + PTR_W'(1)] <= held_item;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      write_pointer <= write_pointer + PTR_W'(pushed);
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fill <= fill + pushed - (PTR_W+1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pass_valid <= 1'b0;
    end else begin
      pass_valid <= pop && head.last;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && head.last) begin
      pass_index <= head.index;
      pass_plane <= head.plane;
      pass_kind <= head.kind;
      pass_nsig <= head.significant;
      pass_nref <= head.refined;
      pass_length <= head.length;
    end
  end

  held_in_order: assert property (@(posedge clk) disable iff (!rst_n || clear)
    in_valid && !stall && hold_back |-> !held);
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n || clear)
    fill + pushed - (PTR_W+1)'(pop) <= (PTR_W+1)'(DEPTH));

endmodule
