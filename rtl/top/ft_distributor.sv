// Precinct distributor. At each descriptor we give every code-block a tile, the one with the least coding work
// outstanding by our own estimate, then tag the precinct with the set in effect and queue it for the packet side.
// Credits are taken per slot: a slot's block descriptors wait until their tiles hold credits, and its data beats
// follow down the load chain of each block's row, counted from the descriptor alone, so an early descriptor is
// preceded by zero beats that complete the open precinct.
module ft_distributor #(
  parameter int N_TILES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                handshake_rst_n,

  // coefficient input
  input  logic                coef_valid,
  input  logic                coef_desc,
  input  logic                coef_last,
  input  logic [1:0]          coef_band,
  input  logic [63:0]         coef_data,
  output logic                coef_ready,

  // configuration in effect
  input  logic                cfg_loaded,
  input  logic                cfg_active,
  input  logic [N_TILES-1:0]  cfg_tile_enable,
  input  logic [191:0]        cfg_weight,

  // credit pulses, one per tile
  input  logic [N_TILES-1:0]  credit,

  // load chains, row 0 and row 1
  output logic [1:0]          ld_valid,
  output logic [1:0]          ld_desc,
  output logic [1:0][2:0]     ld_tile,
  output logic [1:0][63:0]    ld_data,

  // precinct queue
  output logic                prec_valid,
  input  logic                prec_ready,
  output logic [2:0]          prec_slot,
  output logic [2:0]          prec_level,
  output logic                prec_set,
  output logic [5:0]          prec_blocks,
  output logic [17:0]         prec_tile,

  // precincts per set and in flight
  output logic                tag_valid,
  output logic                tag_set,
  input  logic                emitted_valid,

  // status events
  output logic                beat_dropped,
  output logic                format_error
);

  localparam int ROW0_TILES = N_TILES / 2;
  localparam int MAX_PRECINCTS = 8;

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    ASSIGN,
    COMMIT,
    SLOT,
    DATA
  } state_t;

  // coefficient queue
  logic        head_valid;
  logic        head_desc;
  logic        head_last;
  logic [1:0]  head_band;
  logic [63:0] head_data;
  logic        pop;

  ft_coef_skid u_skid (
    .clk             (clk),
    .rst_n           (rst_n),
    .handshake_rst_n (handshake_rst_n),
    .coef_valid      (coef_valid),
    .coef_desc       (coef_desc),
    .coef_last       (coef_last),
    .coef_band       (coef_band),
    .coef_data       (coef_data),
    .coef_ready      (coef_ready),
    .open            (cfg_loaded),
    .head_valid      (head_valid),
    .head_desc       (head_desc),
    .head_last       (head_last),
    .head_band       (head_band),
    .head_data       (head_data),
    .pop             (pop)
  );

  // descriptor fields
  logic [2:0] desc_level;
  logic [6:0] desc_width  [3];
  logic [5:0] desc_height [3];
  logic [6:0] clip_width  [3];
  logic [5:0] clip_height [3];
  logic [2:0] desc_present;
  logic [2:0] desc_bad;
  logic       desc_stray;
  logic [5:0] desc_blocks;

  assign desc_level = head_data[18:16];
  assign desc_width[0] = head_data[25:19];
  assign desc_height[0] = head_data[31:26];
  assign desc_width[1] = head_data[38:32];
  assign desc_height[1] = head_data[44:39];
  assign desc_width[2] = head_data[51:45];
  assign desc_height[2] = head_data[57:52];

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      desc_present[s] = (desc_width[s] != 7'd0) && (s == 0 || desc_level != 3'd0);
      desc_bad[s] = desc_present[s] && (desc_width[s] > 7'd64 || desc_height[s] == 6'd0 || desc_height[s] > 6'd32);
      clip_width[s] = (desc_width[s] > 7'd64) ? 7'd64 : desc_width[s];
      if (desc_height[s] == 6'd0) begin
        clip_height[s] = 6'd1;
      end else if (desc_height[s] > 6'd32) begin
        clip_height[s] = 6'd32;
      end else begin
        clip_height[s] = desc_height[s];
      end
      desc_blocks[2*s] = desc_present[s];
      desc_blocks[2*s+1] = desc_present[s] && (desc_width[s] > 7'd32);
    end
  end

  // A level-0 precinct has only its LL slot, so sizes in slots 1 and 2 are a format fault.
  assign desc_stray = (desc_level == 3'd0) && (desc_width[1] != 7'd0 || desc_width[2] != 7'd0);

  // precinct registers
  state_t              state;
  logic [2:0]          level_q;
  logic [6:0]          width_q       [3];
  logic [5:0]          height_q      [3];
  logic [2:0]          stripe_last_q [3];
  logic [2:0]          present_q;
  logic [5:0]          blocks_q;
  logic                set_q;
  logic [N_TILES-1:0]  enable_q;
  logic [23:0]         weight_q;
  logic                paired_q;
  logic [1:0]          need_q        [6];
  logic [5:0]          needy_q;
  logic [2:0]          group_q;
  logic [2:0]          cursor_q;
  logic [N_TILES-1:0]  taken_q;
  logic [2:0]          last_tile_q;
  logic [2:0]          pick_q        [6];
  logic [1:0]          credit_q      [N_TILES];
  logic [2:0]          next_slot_q;
  logic [2:0]          this_slot_q;
  logic [3:0]          inflight_q;
  logic [1:0]          sub_q;
  logic [2:0]          stripe_q;
  logic [5:0]          column_q;
  logic [1:0]          pending_q;
  logic                pad_q;
  logic                drop_q;

  // Tiles are handed out in block order. With fewer than six tiles enabled, block k + 3 goes with block k,
  // so the group of block k asks for two credits; block k + 3 forms its own group only when k is absent.
  logic [3:0]          enabled_count;
  logic                paired;
  logic [1:0]          need_new      [6];
  logic [5:0]          needy_new;
  logic [2:0]          first_group_new;

  always_comb begin
    enabled_count = '0;
    for (int t = 0; t < N_TILES; t++) begin
      enabled_count = enabled_count + 4'(cfg_tile_enable[t]);
    end
    paired = enabled_count < 4'd6;
    for (int g = 0; g < 6; g++) begin
      if (!paired) begin
        need_new[g] = {1'b0, blocks_q[g]};
      end else if (g < 3) begin
        need_new[g] = blocks_q[g] ? 2'd1 + 2'(blocks_q[g+3]) : 2'd0;
      end else begin
        need_new[g] = {1'b0, blocks_q[g] && !blocks_q[g-3]};
      end
      needy_new[g] = need_new[g] != 2'd0;
    end
    first_group_new = 3'd6;
    for (int g = 5; g >= 0; g--) begin
      if (needy_new[g]) begin
        first_group_new = 3'(g);
      end
    end
  end

  // Outstanding work of each tile, in planes times stripe columns, so one unit is about four coder cycles. A
  // block adds (P + 1) times its beats when its slot has been sent, the count falls by one every fourth cycle,
  // and it is cleared whenever both credits of the tile are home. The sign decision rounds the estimate up on
  // purpose: a count that is too high is cleared by the credits, one that is too low makes a busy tile look free.
  localparam int WORK_W = 13;

  logic [WORK_W-1:0]  work_q [N_TILES];
  logic [1:0]         prescale_q;
  logic [1:0]         cost_valid_q;
  logic [2:0]         cost_tile_q [2];
  logic [WORK_W-1:0]  cost_q [2];

  // The allocator queues at most four blocks a tile that are not yet done. A tile chosen without the credits
  // its blocks need can still hold two blocks that are not coded, and blocks coded shortly before may not
  // have reported done, so we count each tile's credit pulses until it has been quiet for at least 2,048
  // cycles and choose such a tile only while its debt, its recent pulses and the blocks asked for add up to
  // four at most. A tile that holds the credits is always a candidate.
  logic [9:0]         tick_q;
  logic [2:0]         recent_q [N_TILES];
  logic [1:0]         age_q    [N_TILES];

  // tile search: least work first, ties to the first tile after the previous pick
  logic                  need_two_q;
  logic [N_TILES-1:0]    fits_one_q;
  logic [N_TILES-1:0]    fits_two_q;
  logic [N_TILES-1:0]    candidate;
  logic [WORK_W+2:0]     key      [N_TILES];
  logic [3:0]            rank     [N_TILES];
  logic [N_TILES-1:0]    below    [N_TILES];
  logic [N_TILES-1:0]    least;
  logic                  found;
  logic [2:0]            hit_tile;
  logic                  searched_q;
  logic                  sizing;
  logic                  found_q;
  logic [2:0]            hit_q;
  logic [2:0]            next_group;
  logic [2:0]            first_group;

  // The ranks differ from tile to tile, so no two keys are equal, and the least key among the candidates is
  // the one below every other candidate's. All pairs are compared at once, so that the candidate flags, and
  // need_two_q behind them, reach hit_q through one AND instead of three compare-and-select levels.
  always_comb begin
    for (int t = 0; t < N_TILES; t++) begin
      rank[t] = (4'(t) > 4'(cursor_q)) ? 4'(t) - 4'(cursor_q) - 4'd1 : 4'(t) + 4'(N_TILES) - 4'(cursor_q) - 4'd1;
      candidate[t] = enable_q[t] && !taken_q[t] && (need_two_q ? fits_two_q[t] : fits_one_q[t]);
      key[t] = {work_q[t], rank[t][2:0]};
    end
    for (int t = 0; t < N_TILES; t++) begin
      below[t] = '0;
      for (int u = 0; u < t; u++) begin
        below[t][u] = key[t] < key[u];
        below[u][t] = !below[t][u];
      end
    end
    for (int t = 0; t < N_TILES; t++) begin
      least[t] = candidate[t];
      for (int u = 0; u < N_TILES; u++) begin
        if (u != t && candidate[u] && !below[t][u]) begin
          least[t] = 1'b0;
        end
      end
    end
    found = |candidate;
    hit_tile = '0;
    for (int t = 0; t < N_TILES; t++) begin
      hit_tile = hit_tile | (least[t] ? 3'(t) : 3'd0);
    end
    next_group = 3'd6;
    for (int g = 5; g >= 0; g--) begin
      if (needy_q[g] && 3'(g) > group_q) begin
        next_group = 3'(g);
      end
    end
    first_group = 3'd6;
    for (int g = 5; g >= 0; g--) begin
      if (needy_q[g]) begin
        first_group = 3'(g);
      end
    end
  end

  // tiles per block from the picks
  logic [2:0]  tile_of_block [6];
  logic [17:0] tile_bus;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      if (!blocks_q[k]) begin
        tile_of_block[k] = 3'd0;
      end else if (paired_q && k >= 3 && blocks_q[k-3]) begin
        tile_of_block[k] = pick_q[k-3];
      end else begin
        tile_of_block[k] = pick_q[k];
      end
      tile_bus[3*k +: 3] = tile_of_block[k];
    end
  end

  // commit
  logic set_changed;
  logic room;
  logic commit;

  // The allocator's ready comes from the far strip, so it only clears prec_valid, and a precinct commits only
  // into an empty queue register. The allocator has room for all eight precincts that may be in flight and
  // takes each one in the cycle after its commit, which is never a COMMIT state, so this costs no cycle.
  assign set_changed = cfg_active != set_q;
  assign room = (inflight_q < 4'(MAX_PRECINCTS)) && !prec_valid;
  assign commit = (state == COMMIT) && !set_changed && room;

  assign tag_valid = commit;
  assign tag_set = set_q;

  // slot order
  logic [1:0] first_sub;
  logic [1:0] after_sub;
  logic       last_sub;

  always_comb begin
    first_sub = present_q[0] ? 2'd0 : (present_q[1] ? 2'd1 : 2'd2);
    last_sub = 1'b1;
    after_sub = sub_q;
    if (sub_q == 2'd0 && present_q[1]) begin
      after_sub = 2'd1;
      last_sub = 1'b0;
    end else if (sub_q != 2'd2 && present_q[2]) begin
      after_sub = 2'd2;
      last_sub = 1'b0;
    end
  end

  // the current slot
  logic [6:0] slot_width;
  logic [5:0] slot_height;
  logic [2:0] slot_stripe_last;
  logic [7:0] slot_weight;
  logic [2:0] left_tile;
  logic [2:0] right_tile;
  logic [3:0] right_blocks;

  always_comb begin
    case (sub_q)
      2'd0: begin
        slot_width = width_q[0];
        slot_height = height_q[0];
        slot_stripe_last = stripe_last_q[0];
        slot_weight = weight_q[7:0];
        left_tile = tile_of_block[0];
        right_tile = tile_of_block[1];
      end
      2'd1: begin
        slot_width = width_q[1];
        slot_height = height_q[1];
        slot_stripe_last = stripe_last_q[1];
        slot_weight = weight_q[15:8];
        left_tile = tile_of_block[2];
        right_tile = tile_of_block[3];
      end
      default: begin
        slot_width = width_q[2];
        slot_height = height_q[2];
        slot_stripe_last = stripe_last_q[2];
        slot_weight = weight_q[23:16];
        left_tile = tile_of_block[4];
        right_tile = tile_of_block[5];
      end
    endcase
  end

  assign right_blocks = {1'b0, blocks_q[5], blocks_q[3], blocks_q[1]};

  // position in the slot
  logic [2:0] left_block;
  logic       left_row;
  logic       right_row;
  logic [2:0] data_tile;
  logic       data_row;
  logic       column_end;
  logic       stripe_end;
  logic       final_beat;
  logic [1:0] band_expected;

  assign left_block = {sub_q, 1'b0};
  assign left_row = left_tile >= 3'(ROW0_TILES);
  assign right_row = right_tile >= 3'(ROW0_TILES);
  assign data_tile = column_q[5] ? right_tile : left_tile;
  assign data_row = column_q[5] ? right_row : left_row;
  assign column_end = {1'b0, column_q} == slot_width - 7'd1;
  assign stripe_end = stripe_q == slot_stripe_last;
  assign final_beat = column_end && stripe_end && last_sub;
  assign band_expected = (level_q == 3'd0) ? 2'd0 : sub_q + 2'd1;

  // credits of the slot's tiles
  logic left_credit;
  logic right_credit;

  always_comb begin
    left_credit = 1'b0;
    right_credit = 1'b0;
    for (int t = 0; t < N_TILES; t++) begin
      if (left_tile == 3'(t) && credit_q[t] != 2'd0) begin
        left_credit = 1'b1;
      end
      if (right_tile == 3'(t) && credit_q[t] != 2'd0) begin
        right_credit = 1'b1;
      end
    end
  end

  // block descriptor beats of the current slot
  logic [63:0] block_desc [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      block_desc[h] = '0;
      if (h == 0) begin
        block_desc[h][5:0] = (slot_width > 7'd32) ? 6'd32 : slot_width[5:0];
      end else begin
        block_desc[h][5:0] = 6'(slot_width - 7'd32);
      end
      block_desc[h][11:6] = slot_height;
      block_desc[h][13:12] = band_expected;
      block_desc[h][16:14] = level_q;
      block_desc[h][24:17] = slot_weight;
      block_desc[h][27:25] = left_block + 3'(h);
      block_desc[h][30:28] = this_slot_q;
    end
  end

  // beats for the two rows
  logic [1:0]       send;
  logic [1:0]       send_desc;
  logic [1:0][2:0]  send_tile;
  logic [1:0][63:0] send_data;
  logic [1:0]       pending_next;
  logic             beat_out;
  logic             early_desc;
  logic             beat_fault;
  logic             idle_drop;
  logic             idle_fault;

  always_comb begin
    send = '0;
    send_desc = '0;
    send_tile = '0;
    send_data = '0;
    pending_next = pending_q;
    beat_out = 1'b0;
    early_desc = 1'b0;
    beat_fault = 1'b0;
    pop = 1'b0;
    idle_drop = 1'b0;
    idle_fault = 1'b0;

    case (state)
      IDLE: begin
        if (head_valid) begin
          pop = 1'b1;
          if (head_desc) begin
            idle_fault = |desc_bad || desc_stray;
          end else if (drop_q) begin
            idle_drop = 1'b1;
          end else begin
            idle_fault = 1'b1;
          end
        end
      end

      SLOT: begin
        for (int r = 0; r < 2; r++) begin
          if (pending_q[0] && left_row == r[0] && left_credit) begin
            send[r] = 1'b1;
            send_desc[r] = 1'b1;
            send_tile[r] = left_tile;
            send_data[r] = block_desc[0];
            pending_next[0] = 1'b0;
          end else if (pending_q[1] && right_row == r[0] && right_credit) begin
            send[r] = 1'b1;
            send_desc[r] = 1'b1;
            send_tile[r] = right_tile;
            send_data[r] = block_desc[1];
            pending_next[1] = 1'b0;
          end
        end
      end

      DATA: begin
        early_desc = !pad_q && head_valid && head_desc;
        beat_out = pad_q || head_valid;
        pop = !pad_q && head_valid && !head_desc;
        beat_fault = pop && (head_band != band_expected || head_last != final_beat);
        for (int r = 0; r < 2; r++) begin
          if (beat_out && data_row == r[0]) begin
            send[r] = 1'b1;
            send_tile[r] = data_tile;
            send_data[r] = (pad_q || head_desc) ? 64'd0 : head_data;
          end
        end
      end

      default: begin
      end
    endcase
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      drop_q <= 1'b1;
      pad_q <= 1'b0;
      group_q <= '0;
      cursor_q <= '0;
      taken_q <= '0;
      need_two_q <= 1'b0;
      searched_q <= 1'b0;
      found_q <= 1'b0;
      hit_q <= '0;
      last_tile_q <= 3'(N_TILES - 1);
      needy_q <= '0;
      next_slot_q <= '0;
      this_slot_q <= '0;
      inflight_q <= '0;
      sub_q <= '0;
      stripe_q <= '0;
      column_q <= '0;
      pending_q <= '0;
      set_q <= 1'b0;
    end else begin
      inflight_q <= inflight_q + 4'(commit) - 4'(emitted_valid);

      case (state)
        IDLE: begin
          if (head_valid && head_desc) begin
            drop_q <= 1'b0;
            state <= PREPARE;
          end
        end

        PREPARE: begin
          set_q <= cfg_active;
          needy_q <= needy_new;
          group_q <= first_group_new;
          need_two_q <= first_group_new < 3'd6 && need_new[first_group_new] == 2'd2;
          searched_q <= 1'b0;
          cursor_q <= last_tile_q;
          taken_q <= '0;
          state <= (needy_new == 6'd0) ? COMMIT : ASSIGN;
        end

        ASSIGN: begin
          // The search result is registered, so each group takes two cycles. The first search waits for the
          // sizes of the last slot sent, which reach the work counters four cycles after its final beat.
          if (set_changed) begin
            searched_q <= 1'b0;
            state <= PREPARE;
          end else if (!searched_q) begin
            searched_q <= !sizing;
            found_q <= found;
            hit_q <= hit_tile;
          end else if (found_q) begin
            searched_q <= 1'b0;
            taken_q[hit_q] <= 1'b1;
            cursor_q <= hit_q;
            group_q <= next_group;
            need_two_q <= next_group < 3'd6 && need_q[next_group] == 2'd2;
            if (next_group == 3'd6) begin
              state <= COMMIT;
            end
          end else begin
            // a tile is held back only while it lacks credits and has given recent pulses, which age, so a
            // fresh pass can succeed later
            searched_q <= 1'b0;
            cursor_q <= last_tile_q;
            taken_q <= '0;
            group_q <= first_group;
            need_two_q <= first_group < 3'd6 && need_q[first_group] == 2'd2;
          end
        end

        COMMIT: begin
          if (set_changed) begin
            state <= PREPARE;
          end else if (room) begin
            this_slot_q <= next_slot_q;
            next_slot_q <= next_slot_q + 3'd1;
            if (needy_q != 6'd0) begin
              last_tile_q <= cursor_q;
            end
            if (blocks_q == 6'd0) begin
              state <= IDLE;
            end else begin
              sub_q <= first_sub;
              pending_q <= {right_blocks[first_sub], 1'b1};
              state <= SLOT;
            end
          end
        end

        SLOT: begin
          pending_q <= pending_next;
          stripe_q <= '0;
          column_q <= '0;
          if (pending_next == 2'b00) begin
            state <= DATA;
          end
        end

        DATA: begin
          if (early_desc) begin
            pad_q <= 1'b1;
          end
          if (beat_out) begin
            if (final_beat) begin
              pad_q <= 1'b0;
              state <= IDLE;
            end else if (column_end && stripe_end) begin
              sub_q <= after_sub;
              pending_q <= {right_blocks[after_sub], 1'b1};
              state <= SLOT;
            end else if (column_end) begin
              column_q <= '0;
              stripe_q <= stripe_q + 3'd1;
            end else begin
              column_q <= column_q + 6'd1;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // precinct fields, held from the descriptor
  always_ff @(posedge clk) begin
    if (state == IDLE && head_valid && head_desc) begin
      level_q <= desc_level;
      present_q <= desc_present;
      blocks_q <= desc_blocks;
      for (int s = 0; s < 3; s++) begin
        width_q[s] <= clip_width[s];
        height_q[s] <= clip_height[s];
        stripe_last_q[s] <= 3'((clip_height[s] - 6'd1) >> 2);
      end
    end
    if (state == PREPARE) begin
      enable_q <= cfg_tile_enable;
      paired_q <= paired;
      weight_q <= cfg_weight[24*level_q +: 24];
      for (int g = 0; g < 6; g++) begin
        need_q[g] <= need_new[g];
      end
    end
    if (state == ASSIGN && !set_changed && searched_q && found_q) begin
      pick_q[group_q] <= hit_q;
    end
  end

  // credits: taken as each block descriptor leaves
  logic [1:0] credit_used [N_TILES];
  logic [2:0] credit_sum  [N_TILES];

  always_comb begin
    for (int t = 0; t < N_TILES; t++) begin
      credit_sum[t] = 3'(credit_q[t]) + 3'(credit[t]);
      credit_used[t] = '0;
      for (int r = 0; r < 2; r++) begin
        if (send_desc[r] && send_tile[r] == 3'(t)) begin
          credit_used[t] = credit_used[t] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < N_TILES; t++) begin
      if (!rst_n) begin
        credit_q[t] <= 2'd2;
      end else begin
        credit_q[t] <= credit_q[t] + 2'(credit[t]) - credit_used[t];
      end
    end
  end

  // Recent credit pulses; age counts ticks of 1,024 cycles since the last pulse and clears the count at three.
  // The fits are registered. No block leaves while we search, and a pulse lowers the debt as it raises the
  // count, so a fit one cycle old is never too generous.
  logic [3:0] debt_recent [N_TILES];

  always_comb begin
    for (int t = 0; t < N_TILES; t++) begin
      debt_recent[t] = 4'(2'd2 - credit_q[t]) + 4'(recent_q[t]);
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < N_TILES; t++) begin
      fits_one_q[t] <= credit_q[t] != 2'd0 || debt_recent[t] <= 4'd3;
      fits_two_q[t] <= credit_q[t] == 2'd2 || debt_recent[t] <= 4'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_q <= '0;
      for (int t = 0; t < N_TILES; t++) begin
        recent_q[t] <= '0;
        age_q[t] <= '0;
      end
    end else begin
      tick_q <= tick_q + 10'd1;
      for (int t = 0; t < N_TILES; t++) begin
        if (credit[t]) begin
          recent_q[t] <= (recent_q[t] == 3'd4) ? 3'd4 : recent_q[t] + 3'd1;
          age_q[t] <= '0;
        end else if (tick_q == '1 && recent_q[t] != '0) begin
          if (age_q[t] == 2'd2) begin
            recent_q[t] <= '0;
            age_q[t] <= '0;
          end else begin
            age_q[t] <= age_q[t] + 2'd1;
          end
        end
      end
    end
  end

  // Block sizes: planes from the magnitudes, beats from the descriptor. The magnitudes are taken from the
  // load chain registers a cycle after each beat leaves, which keeps the OR tree off the FIFO read path.
  logic        beat_q;
  logic        beat_half_q;
  logic        beat_row_q;
  logic        slot_end_q;
  logic [14:0] beat_magnitude;
  logic [14:0] or_q [2];
  logic [14:0] or_next [2];
  logic [3:0]  stripes;
  logic [8:0]  block_beats [2];
  logic        slot_done;

  logic [1:0]  size_blocks_q;
  logic [14:0] size_or_q [2];
  logic [8:0]  size_beats_q [2];
  logic [1:0]  size_valid_q;
  logic [2:0]  size_tile_q [2];
  logic [3:0]  size_planes [2];

  always_comb begin
    beat_magnitude = ld_data[beat_row_q][14:0] | ld_data[beat_row_q][30:16] | ld_data[beat_row_q][46:32]
                   | ld_data[beat_row_q][62:48];
    for (int h = 0; h < 2; h++) begin
      or_next[h] = or_q[h] | ((beat_q && beat_half_q == h[0]) ? beat_magnitude : 15'd0);
    end
    stripes = 4'(slot_stripe_last) + 4'd1;
    block_beats[0] = 9'(stripes) * ((slot_width > 7'd32) ? 9'd32 : 9'(slot_width));
    block_beats[1] = (slot_width > 7'd32) ? 9'(stripes) * 9'(slot_width - 7'd32) : 9'd0;
    slot_done = state == DATA && beat_out && column_end && stripe_end;
    for (int h = 0; h < 2; h++) begin
      size_planes[h] = '0;
      for (int b = 0; b < 15; b++) begin
        if (size_or_q[h][b]) begin
          size_planes[h] = 4'(b + 1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q <= 1'b0;
      slot_end_q <= 1'b0;
      size_valid_q <= '0;
      cost_valid_q <= '0;
      or_q[0] <= '0;
      or_q[1] <= '0;
    end else begin
      beat_q <= state == DATA && beat_out;
      slot_end_q <= slot_done;
      size_valid_q <= slot_end_q ? size_blocks_q : 2'b00;
      cost_valid_q <= size_valid_q;
      for (int h = 0; h < 2; h++) begin
        or_q[h] <= slot_end_q ? 15'd0 : or_next[h];
      end
    end
  end

  assign sizing = slot_end_q || size_valid_q != '0 || cost_valid_q != '0;

  always_ff @(posedge clk) begin
    beat_half_q <= column_q[5];
    beat_row_q <= data_row;
    if (slot_done) begin
      size_blocks_q <= {slot_width > 7'd32, 1'b1};
      size_beats_q <= block_beats;
      size_tile_q[0] <= left_tile;
      size_tile_q[1] <= right_tile;
    end
    if (slot_end_q) begin
      size_or_q <= or_next;
    end
    for (int h = 0; h < 2; h++) begin
      cost_q[h] <= (size_planes[h] == 4'd0) ? '0 : WORK_W'(size_planes[h] + 4'd1) * WORK_W'(size_beats_q[h]);
      cost_tile_q[h] <= size_tile_q[h];
    end
  end

  // Work counters. A block's size arrives a few cycles after its slot, and a small block may be credited back
  // before that, so we count per tile the blocks sent and not yet sized, and the sized ones still to come
  // that belong to blocks already credited back. Tiles code in load order, so a credit pulse belongs to a
  // block not yet sized exactly when every block not credited back is unsized. Such a size is dropped.
  logic [1:0]          unsized_q [N_TILES];
  logic [1:0]          stale_q   [N_TILES];
  logic [1:0]          stale_new [N_TILES];
  logic [N_TILES-1:0]  size_in;
  logic [N_TILES-1:0]  work_add;
  logic [WORK_W:0]     work_sum  [N_TILES];

  always_comb begin
    for (int t = 0; t < N_TILES; t++) begin
      size_in[t] = 1'b0;
      work_sum[t] = {1'b0, work_q[t]};
      for (int h = 0; h < 2; h++) begin
        if (cost_valid_q[h] && cost_tile_q[h] == 3'(t)) begin
          size_in[t] = 1'b1;
          work_sum[t] = {1'b0, work_q[t]} + {1'b0, cost_q[h]};
        end
      end
      stale_new[t] = stale_q[t];
      if (credit[t] && unsized_q[t] - stale_q[t] == 2'd2 - credit_q[t]) begin
        stale_new[t] = stale_new[t] + 2'd1;
      end
      work_add[t] = size_in[t] && stale_new[t] == '0;
      if (size_in[t] && stale_new[t] != '0) begin
        stale_new[t] = stale_new[t] - 2'd1;
      end
    end
  end

  // a cycle that adds a block skips its decrement
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale_q <= '0;
      for (int t = 0; t < N_TILES; t++) begin
        work_q[t] <= '0;
        unsized_q[t] <= '0;
        stale_q[t] <= '0;
      end
    end else begin
      prescale_q <= prescale_q + 2'd1;
      for (int t = 0; t < N_TILES; t++) begin
        unsized_q[t] <= unsized_q[t] + credit_used[t] - 2'(size_in[t]);
        stale_q[t] <= stale_new[t];
        if (credit_sum[t] == 3'd2) begin
          work_q[t] <= '0;
        end else if (work_add[t]) begin
          work_q[t] <= work_sum[t][WORK_W] ? '1 : work_sum[t][WORK_W-1:0];
        end else if (prescale_q == 2'd3 && work_q[t] != '0) begin
          work_q[t] <= work_q[t] - 1'b1;
        end
      end
    end
  end

  // precinct queue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prec_valid <= 1'b0;
    end else if (commit) begin
      prec_valid <= 1'b1;
    end else if (prec_ready) begin
      prec_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      prec_slot <= next_slot_q;
      prec_level <= level_q;
      prec_set <= set_q;
      prec_blocks <= blocks_q;
      prec_tile <= tile_bus;
    end
  end

  // load chain registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_valid <= '0;
    end else begin
      ld_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    ld_desc <= send_desc;
    ld_tile <= send_tile;
    ld_data <= send_data;
  end

  // status events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_dropped <= 1'b0;
      format_error <= 1'b0;
    end else begin
      beat_dropped <= idle_drop;
      format_error <= idle_fault || early_desc || beat_fault;
    end
  end

  // checks

  for (genvar t = 0; t < N_TILES; t++) begin : g_credit_check
    credit_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credit_sum[t] <= 3'd2);
    credit_for_block: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credit_used[t] <= 2'(credit_q[t]));
    unsized_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      unsized_q[t] <= 2'd2 && stale_q[t] <= unsized_q[t] && !(size_in[t] && unsized_q[t] == '0));
  end

  inflight_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(emitted_valid && inflight_q == 4'd0) && inflight_q <= 4'(MAX_PRECINCTS));

endmodule
