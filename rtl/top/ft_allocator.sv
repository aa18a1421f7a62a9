// Rate allocator. Precincts from the distributor's queue are held in order, and each tile's done pulses mark
// its oldest outstanding block as coded, following the dispatch order of the queue. When every block of the
// oldest unallocated precinct is coded, we search its slope threshold with THRESH requests on both rows
// (fit(0) first, then 16 bisection steps), fix the truncation points with FINAL and hand the precinct to the
// header builder. An entry is released when its packet has been emitted.
module ft_allocator #(
  parameter int N_TILES = 8
) (
  input  logic                clk,
  input  logic                rst_n,

  // precinct queue
  input  logic                prec_valid,
  output logic                prec_ready,
  input  logic [2:0]          prec_slot,
  input  logic [2:0]          prec_level,
  input  logic                prec_set,
  input  logic [5:0]          prec_blocks,
  input  logic [17:0]         prec_tile,

  // done pulses, one per tile
  input  logic [N_TILES-1:0]  st_done,

  // precinct budgets of both sets, level l at bits 16l+15:16l
  input  logic [127:0]        cfg_budget_0,
  input  logic [127:0]        cfg_budget_1,

  // threshold requests to both rows
  output logic                search_req,
  output logic [35:0]         search_rq,
  input  logic                search_grant,
  input  logic [1:0]          search_rs_valid,
  input  logic [1:0][24:0]    search_rs_sum,

  // allocated precincts, oldest first
  output logic                build_valid,
  output logic [2:0]          build_slot,
  output logic [2:0]          build_level,
  output logic                build_set,
  output logic [5:0]          build_blocks,
  output logic [17:0]         build_tile,
  input  logic                build_taken,

  // the oldest precinct's packet has left
  input  logic                emitted_valid
);

  localparam int SLOTS = 8;
  localparam logic [2:0] OP_THRESH = 3'd1;
  localparam logic [2:0] OP_FINAL = 3'd2;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    ASK,
    WAIT,
    ADD,
    JUDGE,
    FINAL,
    FINAL_WAIT
  } state_t;

  // queue input register
  logic        entry_valid;
  logic [2:0]  entry_level;
  logic        entry_set;
  logic [5:0]  entry_blocks;
  logic [17:0] entry_tile;
  logic        accept;
  logic        ready_q;

  assign accept = prec_valid && ready_q;
  assign prec_ready = ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      entry_level <= prec_level;
      entry_set <= prec_set;
      entry_blocks <= prec_blocks;
      entry_tile <= prec_tile;
    end
  end

  // Pointers carry one wrap bit: tail is the next free entry, alloc the next to search, build the next for
  // the header builder and head the oldest whose packet is not yet out.
  logic [3:0]  tail_q;
  logic [3:0]  alloc_q;
  logic [3:0]  build_q;
  logic [3:0]  head_q;
  logic [3:0]  held;
  logic [3:0]  held_next;

  assign held = (tail_q - head_q) + 4'(entry_valid);
  assign held_next = held + 4'(accept) - 4'(emitted_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      tail_q <= '0;
      build_q <= '0;
      head_q <= '0;
    end else begin
      ready_q <= held_next < 4'(SLOTS);
      if (entry_valid) begin
        tail_q <= tail_q + 4'd1;
      end
      if (build_taken) begin
        build_q <= build_q + 4'd1;
      end
      if (emitted_valid) begin
        head_q <= head_q + 4'd1;
      end
    end
  end

  // precinct table
  logic [2:0]  level_q  [SLOTS];
  logic        set_q    [SLOTS];
  logic [5:0]  blocks_q [SLOTS];
  logic [17:0] tile_q   [SLOTS];
  logic [5:0]  coded_q  [SLOTS];

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      level_q[tail_q[2:0]] <= entry_level;
      set_q[tail_q[2:0]] <= entry_set;
      blocks_q[tail_q[2:0]] <= entry_blocks;
      tile_q[tail_q[2:0]] <= entry_tile;
    end
  end

  // done tracking
  logic [N_TILES-1:0]  done_q;
  logic [1:0]          push       [N_TILES];
  logic [5:0]          push_first [N_TILES];
  logic [5:0]          push_second[N_TILES];
  logic [5:0]          done_head  [N_TILES];
  logic [N_TILES-1:0]  done_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= '0;
    end else begin
      done_q <= st_done;
    end
  end

  always_comb begin
    for (int t = 0; t < N_TILES; t++) begin
      push[t] = 2'b00;
      push_first[t] = '0;
      push_second[t] = '0;
      for (int k = 0; k < 6; k++) begin
        if (entry_valid && entry_blocks[k] && entry_tile[3*k +: 3] == 3'(t)) begin
          if (!push[t][0]) begin
            push[t][0] = 1'b1;
            push_first[t] = {tail_q[2:0], 3'(k)};
          end else begin
            push[t][1] = 1'b1;
            push_second[t] = {tail_q[2:0], 3'(k)};
          end
        end
      end
    end
  end

  for (genvar t = 0; t < N_TILES; t++) begin : g_tile
    ft_done_fifo #(
      .DEPTH (4)
    ) u_pending (
      .clk          (clk),
      .rst_n        (rst_n),
      .push         (push[t]),
      .first_entry  (push_first[t]),
      .second_entry (push_second[t]),
      .pop          (done_q[t]),
      .head         (done_head[t]),
      .empty        (done_empty[t])
    );
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (entry_valid && tail_q[2:0] == 3'(s)) begin
        coded_q[s] <= '0;
      end else begin
        for (int t = 0; t < N_TILES; t++) begin
          if (done_q[t] && done_head[t][5:3] == 3'(s)) begin
            coded_q[s][done_head[t][2:0]] <= 1'b1;
          end
        end
      end
    end
  end

  // threshold search
  state_t       state;
  logic [2:0]   search_slot;
  logic [2:0]   search_count;
  logic [15:0]  budget_q;
  logic [18:0]  limit_q;
  logic         first_q;
  logic [15:0]  floor_q;
  logic [15:0]  probe_q;
  logic [15:0]  final_q;
  logic         none_q;
  logic [1:0]   got_q;
  logic [15:0]  length_q  [2];
  logic [8:0]   points_q  [2];
  logic [16:0]  length_sum;
  logic [9:0]   point_sum;
  logic         ready_to_search;
  logic [15:0]  budget_pick;
  logic [2:0]   block_count;
  logic [18:0]  total;
  logic         fit;
  logic [15:0]  floor_new;
  logic [1:0]   got_new;

  assign ready_to_search = (alloc_q != tail_q) && (coded_q[alloc_q[2:0]] == blocks_q[alloc_q[2:0]]);
  assign budget_pick = set_q[alloc_q[2:0]] ? cfg_budget_1[16*level_q[alloc_q[2:0]] +: 16]
                                           : cfg_budget_0[16*level_q[alloc_q[2:0]] +: 16];

  always_comb begin
    block_count = '0;
    for (int k = 0; k < 6; k++) begin
      block_count = block_count + 3'(blocks_q[alloc_q[2:0]][k]);
    end
  end

  // fit: body + 4 + 8 B + 2 N within the budget, with 4 + 8 B already taken off the limit
  assign total = {2'b00, length_sum} + {8'd0, point_sum, 1'b0};
  assign fit = $signed(total) <= $signed(limit_q);
  assign floor_new = fit ? floor_q : (floor_q | probe_q);
  assign got_new = got_q | search_rs_valid;

  always_comb begin
    search_req = (state == ASK) || (state == FINAL);
    search_rq = '0;
    search_rq[29:27] = search_slot;
    if (state == FINAL) begin
      search_rq[35:33] = OP_FINAL;
      search_rq[16] = none_q;
      search_rq[15:0] = final_q;
    end else begin
      search_rq[35:33] = OP_THRESH;
      search_rq[15:0] = floor_q | probe_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (search_rs_valid[r]) begin
        length_q[r] <= search_rs_sum[r][15:0];
        points_q[r] <= search_rs_sum[r][24:16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      alloc_q <= '0;
      got_q <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (ready_to_search) begin
            state <= LOAD;
          end
        end

        LOAD: begin
          state <= ASK;
        end

        ASK: begin
          if (search_grant) begin
            got_q <= '0;
            state <= WAIT;
          end
        end

        WAIT: begin
          got_q <= got_new;
          if (got_new == 2'b11) begin
            state <= ADD;
          end
        end

        ADD: begin
          state <= JUDGE;
        end

        JUDGE: begin
          if (first_q ? fit : probe_q[0]) begin
            state <= FINAL;
          end else begin
            state <= ASK;
          end
        end

        FINAL: begin
          if (search_grant) begin
            got_q <= '0;
            state <= FINAL_WAIT;
          end
        end

        FINAL_WAIT: begin
          got_q <= got_new;
          if (got_new == 2'b11) begin
            alloc_q <= alloc_q + 4'd1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        search_slot <= alloc_q[2:0];
        search_count <= block_count;
        budget_q <= budget_pick;
      end

      LOAD: begin
        limit_q <= {3'b000, budget_q} - 19'(7'd4 + {search_count, 3'b000});
        first_q <= 1'b1;
        floor_q <= '0;
        probe_q <= '0;
      end

      ADD: begin
        length_sum <= {1'b0, length_q[0]} + {1'b0, length_q[1]};
        point_sum <= {1'b0, points_q[0]} + {1'b0, points_q[1]};
      end

      JUDGE: begin
        if (first_q) begin
          first_q <= 1'b0;
          probe_q <= 16'h8000;
          final_q <= '0;
          none_q <= 1'b0;
        end else begin
          floor_q <= floor_new;
          probe_q <= probe_q >> 1;
          final_q <= floor_new + 16'd1;
          none_q <= &floor_new;
        end
      end

      default: begin
      end
    endcase
  end

  // allocated precincts for the header builder
  assign build_valid = build_q != alloc_q;
  assign build_slot = build_q[2:0];
  assign build_level = level_q[build_q[2:0]];
  assign build_set = set_q[build_q[2:0]];
  assign build_blocks = blocks_q[build_q[2:0]];
  assign build_tile = tile_q[build_q[2:0]];

  queue_in_slot_order: assert property (@(posedge clk) disable iff (!rst_n)
    accept |-> prec_slot == (tail_q[2:0] + 3'(entry_valid)));
  done_has_block: assert property (@(posedge clk) disable iff (!rst_n) (done_q & done_empty) == '0);
  release_after_build: assert property (@(posedge clk) disable iff (!rst_n) emitted_valid |-> head_q != build_q);
  build_after_alloc: assert property (@(posedge clk) disable iff (!rst_n) build_taken |-> build_valid);

endmodule
