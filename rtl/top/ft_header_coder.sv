// Packet header field sequencer. For each slot in order, once the INFO answers of its blocks are in, we code
// each block's inclusion and zero bit-plane tag trees (one leaf, or two leaves under a root), its pass count,
// its Lblock increment and one length per pass, one field a cycle. A band with one or two blocks needs
// nothing more than the root and leaf states, which the slot registers hold. The packet's first bit is
// held back with the single zero of each empty band before it, until a block is found included, so an empty
// packet becomes one zero bit and the flush turns it into the byte 0x00.
module ft_header_coder (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic [5:0]       blocks,
  input  logic [14:0]      mb,

  // INFO answers per block
  input  logic [5:0]       known,
  input  logic [5:0][4:0]  planes,
  input  logic [5:0][5:0]  passes,
  input  logic [5:0][3:0]  increment,

  // pass lengths, four an entry
  input  logic [43:0]      lengths,
  input  logic             lengths_valid,
  output logic             lengths_pop,

  // header fields
  output logic             field_valid,
  output logic [15:0]      field_value,
  output logic [4:0]       field_size,
  output logic             field_flush,
  output logic             field_end,
  input  logic             field_ready
);

  typedef enum logic [3:0] {
    IDLE,
    SLOT,
    ROOT_VALUE,
    INCLUDE_A,
    INCLUDE_B,
    ROOT,
    LEAF,
    PASSES,
    LBLOCK,
    LENGTHS,
    FINISH,
    FLUSH
  } state_t;

  state_t      state;
  logic [1:0]  slot;
  logic        second;
  logic        started;
  logic [1:0]  pending;
  logic        two;
  logic        include_a;
  logic        include_b;
  logic [4:0]  zero_a;
  logic [4:0]  zero_b;
  logic [4:0]  zero_root;
  logic [4:0]  zeros;
  logic [5:0]  count;
  logic [1:0]  lane;

  // slot values
  logic [2:0]  block_a;
  logic [2:0]  block_b;
  logic [2:0]  block_now;
  logic [4:0]  mb_slot;
  logic [4:0]  zero_a_new;
  logic [4:0]  zero_b_new;
  logic        slot_known;
  logic        last_slot;

  assign block_a = {slot, 1'b0};
  assign block_b = {slot, 1'b1};
  assign block_now = {slot, second};
  assign mb_slot = mb[5*slot +: 5];
  assign zero_a_new = (planes[block_a] > mb_slot) ? 5'd0 : mb_slot - planes[block_a];
  assign zero_b_new = (planes[block_b] > mb_slot) ? 5'd0 : mb_slot - planes[block_b];
  assign slot_known = known[block_a] && (!blocks[block_b] || known[block_b]);
  assign last_slot = slot == 2'd2;

  // field of the current step
  logic        band_included;
  logic [1:0]  include_bits;
  logic [2:0]  include_size;
  logic [3:0]  increment_now;
  logic [5:0]  passes_now;
  logic [15:0] passes_code;
  logic [4:0]  passes_size;
  logic [4:0]  zero_leaf;
  logic        emit;
  logic [15:0] value;
  logic [4:0]  size;
  logic        can_emit;

  assign band_included = include_a || include_b;
  assign include_bits = two ? {1'b1, include_a} : 2'b01;
  assign include_size = two ? 3'd2 : 3'd1;
  assign increment_now = increment[block_now];
  assign passes_now = passes[block_now];
  assign zero_leaf = (second ? zero_b : zero_a) - (two ? zero_root : 5'd0);
  assign can_emit = !field_valid || field_ready;

  // pass count code words (ITU-T T.800, Table B.4)
  always_comb begin
    if (passes_now == 6'd1) begin
      passes_code = 16'd0;
      passes_size = 5'd1;
    end else if (passes_now == 6'd2) begin
      passes_code = 16'b10;
      passes_size = 5'd2;
    end else if (passes_now <= 6'd5) begin
      passes_code = {12'd0, 2'b11, 2'(passes_now - 6'd3)};
      passes_size = 5'd4;
    end else if (passes_now <= 6'd36) begin
      passes_code = {7'd0, 4'b1111, 5'(passes_now - 6'd6)};
      passes_size = 5'd9;
    end else begin
      passes_code = {9'b111111111, 7'(passes_now - 6'd37)};
      passes_size = 5'd16;
    end
  end

  always_comb begin
    emit = 1'b0;
    value = '0;
    size = '0;
    case (state)
      INCLUDE_A: begin
        if (band_included) begin
          emit = 1'b1;
          if (started) begin
            value = {14'd0, include_bits};
            size = 5'(include_size);
          end else begin
            // first bit and the held zeros of earlier empty bands
            value = (16'd1 << (5'(pending) + 5'(include_size))) | 16'(include_bits);
            size = 5'd1 + 5'(pending) + 5'(include_size);
          end
        end else if (started) begin
          emit = 1'b1;
          size = 5'd1;
        end
      end

      INCLUDE_B: begin
        emit = 1'b1;
        value = {15'd0, include_b};
        size = 5'd1;
      end

      ROOT, LEAF: begin
        emit = 1'b1;
        if (zeros >= 5'd16) begin
          size = 5'd16;
        end else begin
          value = 16'd1;
          size = zeros + 5'd1;
        end
      end

      PASSES: begin
        emit = 1'b1;
        value = passes_code;
        size = passes_size;
      end

      LBLOCK: begin
        emit = 1'b1;
        value = ((16'd1 << increment_now) - 16'd1) << 1;
        size = 5'(increment_now) + 5'd1;
      end

      LENGTHS: begin
        emit = lengths_valid;
        value = {5'd0, lengths[11*lane +: 11]};
        size = 5'(increment_now) + 5'd3;
      end

      FINISH: begin
        emit = !started;
        size = 5'd1;
      end

      default: begin
      end
    endcase
  end

  assign lengths_pop = (state == LENGTHS) && lengths_valid && can_emit && (lane == 2'd3 || count == 6'd1);

  // field register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_valid <= 1'b0;
      field_value <= '0;
      field_size <= '0;
      field_flush <= 1'b0;
      field_end <= 1'b0;
    end else if (can_emit) begin
      field_valid <= emit || (state == FLUSH);
      field_value <= value;
      field_size <= size;
      field_flush <= state == FLUSH;
      field_end <= !started;
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      slot <= '0;
      second <= 1'b0;
      started <= 1'b0;
      pending <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            slot <= '0;
            started <= 1'b0;
            pending <= '0;
            state <= SLOT;
          end
        end

        SLOT: begin
          second <= 1'b0;
          if (!blocks[block_a]) begin
            slot <= slot + 2'd1;
            state <= last_slot ? FINISH : SLOT;
          end else if (slot_known) begin
            state <= ROOT_VALUE;
          end
        end

        ROOT_VALUE: begin
          state <= INCLUDE_A;
        end

        INCLUDE_A: begin
          if (can_emit) begin
            if (band_included) begin
              started <= 1'b1;
              pending <= '0;
              if (include_a) begin
                state <= two ? ROOT : LEAF;
              end else begin
                state <= INCLUDE_B;
              end
            end else begin
              if (!started) begin
                pending <= pending + 2'd1;
              end
              slot <= slot + 2'd1;
              state <= last_slot ? FINISH : SLOT;
            end
          end
        end

        INCLUDE_B: begin
          if (can_emit) begin
            if (include_b) begin
              second <= 1'b1;
              state <= include_a ? LEAF : ROOT;
            end else begin
              slot <= slot + 2'd1;
              state <= last_slot ? FINISH : SLOT;
            end
          end
        end

        ROOT: begin
          if (can_emit && zeros < 5'd16) begin
            state <= LEAF;
          end
        end

        LEAF: begin
          if (can_emit && zeros < 5'd16) begin
            state <= PASSES;
          end
        end

        PASSES: begin
          if (can_emit) begin
            state <= LBLOCK;
          end
        end

        LBLOCK: begin
          if (can_emit) begin
            state <= LENGTHS;
          end
        end

        LENGTHS: begin
          if (can_emit && lengths_valid && count == 6'd1) begin
            if (!second && two) begin
              state <= INCLUDE_B;
            end else begin
              slot <= slot + 2'd1;
              state <= last_slot ? FINISH : SLOT;
            end
          end
        end

        FINISH: begin
          if (can_emit) begin
            state <= FLUSH;
          end
        end

        FLUSH: begin
          if (can_emit) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // slot registers and counters
  always_ff @(posedge clk) begin
    case (state)
      SLOT: begin
        two <= blocks[block_b];
        include_a <= passes[block_a] != 6'd0;
        include_b <= blocks[block_b] && passes[block_b] != 6'd0;
        zero_a <= zero_a_new;
        zero_b <= zero_b_new;
      end

      ROOT_VALUE: begin
        zero_root <= (two && zero_b < zero_a) ? zero_b : zero_a;
      end

      INCLUDE_A: begin
        zeros <= two ? zero_root : zero_a;
      end

      INCLUDE_B: begin
        zeros <= include_a ? zero_b - zero_root : zero_root;
      end

      ROOT, LEAF: begin
        if (can_emit) begin
          zeros <= (zeros >= 5'd16) ? zeros - 5'd16 : zero_leaf;
        end
      end

      LBLOCK: begin
        count <= passes_now;
        lane <= '0;
      end

      LENGTHS: begin
        if (can_emit && lengths_valid) begin
          count <= count - 6'd1;
          lane <= lane + 2'd1;
        end
      end

      default: begin
      end
    endcase
  end

  lengths_ready: assert property (@(posedge clk) disable iff (!rst_n) (state == LENGTHS) |-> lengths_valid);
  increment_range: assert property (@(posedge clk) disable iff (!rst_n) (state == LBLOCK) |-> increment_now <= 4'd8);

endmodule
