// Unit testbench of the east units: allocator, chain master and header builder, wired as at the top. It feeds
// the precinct queue, pulses st_done in each tile's dispatch order, answers both request chains as two tile
// rows would, and compares every packet word, emitted event and M_b error count with the case file.
module tb_east;

  parameter int N_TILES = 8;

  localparam int ROW0_TILES = N_TILES / 2;
  localparam int STREAM = 1 << 22;
  localparam int MAXP = 2048;
  localparam int NONE = 1 << 16;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic rst_n;
  logic handshake_rst_n;

  // precinct queue
  logic                prec_valid;
  logic                prec_ready;
  logic [2:0]          prec_slot;
  logic [2:0]          prec_level;
  logic                prec_set;
  logic [5:0]          prec_blocks;
  logic [17:0]         prec_tile;
  logic [N_TILES-1:0]  st_done;
  logic [127:0]        cfg_budget [2];
  logic [119:0]        cfg_mb [2];

  // rows
  logic [1:0]          rq_valid;
  logic [1:0][35:0]    rq_data;
  logic [1:0]          rs_valid;
  logic [1:0]          rs_last;
  logic [1:0][63:0]    rs_data;

  // packets and events
  logic                pkt_valid;
  logic                pkt_ready;
  logic [63:0]         pkt_data;
  logic                pkt_first;
  logic                pkt_last;
  logic [2:0]          pkt_bytes;
  logic                emitted_valid;
  logic                emitted_set;
  logic                error_mb;

  // east units as connected at the top
  logic                search_req;
  logic [35:0]         search_rq;
  logic                search_grant;
  logic [1:0]          search_rs_valid;
  logic [1:0][24:0]    search_rs_sum;
  logic                build_valid;
  logic [2:0]          build_slot;
  logic [2:0]          build_level;
  logic                build_set;
  logic [5:0]          build_blocks;
  logic [17:0]         build_tile;
  logic                build_taken;
  logic                read_req;
  logic                read_row;
  logic [35:0]         read_rq;
  logic                read_grant;
  logic                read_rs_valid;
  logic                read_rs_last;
  logic                read_rs_done;
  logic [63:0]         read_rs_data;

  ft_allocator #(
    .N_TILES (N_TILES)
  ) u_allocator (
    .clk             (clk),
    .rst_n           (rst_n),
    .prec_valid      (prec_valid),
    .prec_ready      (prec_ready),
    .prec_slot       (prec_slot),
    .prec_level      (prec_level),
    .prec_set        (prec_set),
    .prec_blocks     (prec_blocks),
    .prec_tile       (prec_tile),
    .st_done         (st_done),
    .cfg_budget_0    (cfg_budget[0]),
    .cfg_budget_1    (cfg_budget[1]),
    .search_req      (search_req),
    .search_rq       (search_rq),
    .search_grant    (search_grant),
    .search_rs_valid (search_rs_valid),
    .search_rs_sum   (search_rs_sum),
    .build_valid     (build_valid),
    .build_slot      (build_slot),
    .build_level     (build_level),
    .build_set       (build_set),
    .build_blocks    (build_blocks),
    .build_tile      (build_tile),
    .build_taken     (build_taken),
    .emitted_valid   (emitted_valid)
  );

  ft_chain_master u_chains (
    .clk             (clk),
    .rst_n           (rst_n),
    .search_req      (search_req),
    .search_rq       (search_rq),
    .search_grant    (search_grant),
    .search_rs_valid (search_rs_valid),
    .search_rs_sum   (search_rs_sum),
    .read_req        (read_req),
    .read_row        (read_row),
    .read_rq         (read_rq),
    .read_grant      (read_grant),
    .read_rs_valid   (read_rs_valid),
    .read_rs_last    (read_rs_last),
    .read_rs_done    (read_rs_done),
    .read_rs_data    (read_rs_data),
    .rq_valid        (rq_valid),
    .rq_data         (rq_data),
    .rs_valid        (rs_valid),
    .rs_last         (rs_last),
    .rs_data         (rs_data)
  );

  ft_header_builder #(
    .N_TILES (N_TILES)
  ) u_builder (
    .clk             (clk),
    .rst_n           (rst_n),
    .handshake_rst_n (handshake_rst_n),
    .build_valid     (build_valid),
    .build_slot      (build_slot),
    .build_level     (build_level),
    .build_set       (build_set),
    .build_blocks    (build_blocks),
    .build_tile      (build_tile),
    .build_taken     (build_taken),
    .cfg_mb_0        (cfg_mb[0]),
    .cfg_mb_1        (cfg_mb[1]),
    .read_req        (read_req),
    .read_row        (read_row),
    .read_rq         (read_rq),
    .read_grant      (read_grant),
    .read_rs_valid   (read_rs_valid),
    .read_rs_last    (read_rs_last),
    .read_rs_done    (read_rs_done),
    .read_rs_data    (read_rs_data),
    .pkt_valid       (pkt_valid),
    .pkt_ready       (pkt_ready),
    .pkt_data        (pkt_data),
    .pkt_first       (pkt_first),
    .pkt_last        (pkt_last),
    .pkt_bytes       (pkt_bytes),
    .emitted_valid   (emitted_valid),
    .emitted_set     (emitted_set),
    .error_mb        (error_mb)
  );

  // case file
  logic [31:0] stream [STREAM];
  int          precincts;
  int          p_set       [MAXP];
  int          p_level     [MAXP];
  int          p_blocks    [MAXP];
  int          p_tile      [MAXP][6];
  int          p_threshold [MAXP];
  int          p_errors    [MAXP];
  int          p_length    [MAXP];
  int          p_bytes_at  [MAXP];
  logic [127:0] p_budgets  [MAXP];
  logic [119:0] p_mbs      [MAXP];
  int          b_planes    [MAXP][6];
  int          b_kept      [MAXP][6];
  int          b_cut       [MAXP][6];
  int          b_points    [MAXP][6];
  int          b_records   [MAXP][6];
  int          b_body      [MAXP][6];
  int          expected_errors;
  int          total_words;
  int          failures;

  function automatic int stream_byte(int word_at, int index);
    return int'((stream[word_at + index / 4] >> (24 - 8 * (index % 4))) & 32'hFF);
  endfunction

  function automatic int record_length(int p, int k, int j);
    return int'(stream[b_records[p][k] + j][26:16]);
  endfunction

  function automatic int pass_length(int p, int k, int j);
    return (j == 0) ? record_length(p, k, 0) : record_length(p, k, j) - record_length(p, k, j - 1);
  endfunction

  // truncation point at a threshold
  function automatic int points_at(int p, int k, int threshold);
    int n;
    n = 0;
    for (int j = 0; j < b_kept[p][k]; j++) begin
      if (stream[b_records[p][k] + j][27] && int'(stream[b_records[p][k] + j][15:0]) >= threshold) begin
        n = j + 1;
      end
    end
    return n;
  endfunction

  function automatic int row_of(int tile);
    return (tile >= ROW0_TILES) ? 1 : 0;
  endfunction

  task automatic fail(string what);
    failures++;
    if (failures <= 20) begin
      $error("east: %s", what);
    end
  endtask

  string case_file;
  int    seed;
  int    ready_mode;

  initial begin
    int at;
    if (!$value$plusargs("case=%s", case_file)) begin
      $fatal(1, "east: no +case=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("ready=%d", ready_mode)) begin
      ready_mode = 0;
    end
    $readmemh(case_file, stream);
    at = 0;
    precincts = int'(stream[at]);
    at++;
    expected_errors = 0;
    total_words = 0;
    for (int p = 0; p < precincts; p++) begin
      p_set[p] = int'(stream[at][16]);
      p_level[p] = int'(stream[at][10:8]);
      p_blocks[p] = int'(stream[at][5:0]);
      for (int k = 0; k < 6; k++) begin
        p_tile[p][k] = int'((stream[at + 1] >> (3 * k)) & 32'h7);
      end
      p_threshold[p] = int'(stream[at + 2]);
      p_errors[p] = int'(stream[at + 3]);
      expected_errors += p_errors[p];
      at += 4;
      for (int l = 0; l < 8; l++) begin
        p_budgets[p][16*l +: 16] = stream[at + l][15:0];
        p_mbs[p][15*l +: 15] = stream[at + 8 + l][14:0];
      end
      at += 16;
      for (int k = 0; k < 6; k++) begin
        if (p_blocks[p][k]) begin
          b_planes[p][k] = int'(stream[at][7:0]);
          b_kept[p][k] = int'(stream[at][15:8]);
          b_cut[p][k] = int'(stream[at][16]);
          b_points[p][k] = int'(stream[at][31:24]);
          b_records[p][k] = at + 1;
          at += 1 + b_kept[p][k];
          b_body[p][k] = at;
          at += (b_kept[p][k] == 0) ? 0 : (record_length(p, k, b_kept[p][k] - 1) + 3) / 4;
        end
      end
      p_length[p] = int'(stream[at]);
      total_words += (p_length[p] + 7) / 8;
      p_bytes_at[p] = at + 1;
      at += 1 + (p_length[p] + 3) / 4;
    end
  end

  // random numbers
  logic [31:0] rand_state;

  initial begin
    #0;
    rand_state = 32'h2545F491 ^ 32'(seed * 7919);
  end

  function automatic logic [31:0] next_random(logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  int unsigned roll;
  always @(posedge clk) begin
    rand_state <= next_random(rand_state);
  end
  assign roll = rand_state;

  // reset
  int cycle;
  initial begin
    rst_n = 1'b0;
    handshake_rst_n = 1'b0;
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    handshake_rst_n <= cycle >= 3;
    rst_n <= cycle >= 4;
  end

  // precinct queue and done pulses in each tile's dispatch order
  int next_offer;
  int slot_owner  [8];
  int block_done  [MAXP];
  int tile_fifo   [N_TILES][64];
  int tile_rd     [N_TILES];
  int tile_wr     [N_TILES];
  int tile_wait   [N_TILES];
  int tile_held   [N_TILES];
  int set_held    [2];
  logic room;

  initial begin
    next_offer = 0;
    prec_valid = 1'b0;
    st_done = '0;
    for (int t = 0; t < N_TILES; t++) begin
      tile_rd[t] = 0;
      tile_wr[t] = 0;
      tile_wait[t] = 0;
      tile_held[t] = 0;
    end
    for (int p = 0; p < MAXP; p++) begin
      block_done[p] = 0;
    end
    set_held[0] = 0;
    set_held[1] = 0;
    cfg_budget[0] = '0;
    cfg_budget[1] = '0;
    cfg_mb[0] = '0;
    cfg_mb[1] = '0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (prec_valid && prec_ready) begin
        slot_owner[next_offer % 8] = next_offer;
        set_held[p_set[next_offer]]++;
        for (int k = 0; k < 6; k++) begin
          if (p_blocks[next_offer][k]) begin
            int t;
            t = p_tile[next_offer][k];
            tile_fifo[t][tile_wr[t] % 64] = next_offer * 8 + k;
            tile_held[t]++;
            if (tile_wr[t] == tile_rd[t]) begin
              tile_wait[t] = 3 + int'(roll % 40);
            end
            tile_wr[t]++;
          end
        end
        next_offer++;
      end
      // a tile takes a block for a bank credit (two banks), and holds at most six until their packet is out
      room = 1'b1;
      if (next_offer < precincts) begin
        for (int t = 0; t < N_TILES; t++) begin
          int need;
          need = 0;
          for (int k = 0; k < 6; k++) begin
            if (p_blocks[next_offer][k] && p_tile[next_offer][k] == t) begin
              need++;
            end
          end
          if (tile_held[t] + need > 6 || (tile_wr[t] - tile_rd[t]) + need > 2) begin
            room = 1'b0;
          end
        end
        // a set is rewritten only when none of its precincts is in flight
        if (!(prec_valid && !prec_ready) && (cfg_budget[p_set[next_offer]] != p_budgets[next_offer] ||
                            cfg_mb[p_set[next_offer]] != p_mbs[next_offer])) begin
          room = 1'b0;
          if (set_held[p_set[next_offer]] == 0) begin
            cfg_budget[p_set[next_offer]] = p_budgets[next_offer];
            cfg_mb[p_set[next_offer]] = p_mbs[next_offer];
          end
        end
      end
      if (next_offer < precincts && ((room && roll[7:5] != 3'd0) || (prec_valid && !prec_ready))) begin
        prec_valid <= 1'b1;
        prec_slot <= 3'(next_offer % 8);
        prec_level <= 3'(p_level[next_offer]);
        prec_set <= p_set[next_offer][0];
        prec_blocks <= 6'(p_blocks[next_offer]);
        for (int k = 0; k < 6; k++) begin
          prec_tile[3*k +: 3] <= 3'(p_tile[next_offer][k]);
        end
      end else begin
        prec_valid <= 1'b0;
      end

      for (int t = 0; t < N_TILES; t++) begin
        logic pulse;
        pulse = 1'b0;
        if (tile_rd[t] != tile_wr[t]) begin
          if (tile_wait[t] > 0) begin
            tile_wait[t]--;
          end else begin
            int entry;
            entry = tile_fifo[t][tile_rd[t] % 64];
            block_done[entry / 8] = block_done[entry / 8] | (1 << (entry % 8));
            tile_rd[t]++;
            pulse = 1'b1;
            tile_wait[t] = ((roll >> t) % 4 == 0) ? int'((roll >> 3) % 400) : int'((roll >> 5) % 12);
          end
        end
        st_done[t] <= pulse;
      end
    end
  end

  // two tile rows
  logic [63:0] answer_data [2][16];
  logic        answer_last [2][16];
  int          answer_count [2];
  int          answer_sent  [2];
  int          answer_delay [2];
  int          finals_seen  [MAXP];
  int          final_points [MAXP][6];
  int          info_seen    [MAXP];
  int          body_pass    [MAXP][6];
  int          body_offset  [MAXP][6];
  int          body_ended   [MAXP][6];

  initial begin
    for (int r = 0; r < 2; r++) begin
      answer_count[r] = 0;
      answer_sent[r] = 0;
    end
    for (int p = 0; p < MAXP; p++) begin
      finals_seen[p] = 0;
      info_seen[p] = 0;
      for (int k = 0; k < 6; k++) begin
        body_pass[p][k] = 0;
        body_offset[p][k] = 0;
        body_ended[p][k] = 0;
      end
    end
    rs_valid = '0;
  end

  task automatic answer(int r, logic [35:0] rq);
    int op;
    int tile;
    int p;
    int k;
    int threshold;
    op = int'(rq[35:33]);
    tile = int'(rq[32:30]);
    p = slot_owner[rq[29:27]];
    k = int'(rq[26:24]);
    threshold = int'(rq[15:0]);
    answer_count[r] = 0;
    answer_sent[r] = 0;
    answer_delay[r] = 1 + int'(roll % 20);

    if (op == 1 || op == 2) begin
      int lengths;
      int points;
      if ((block_done[p] & p_blocks[p]) != p_blocks[p]) begin
        fail($sformatf("precinct %0d searched before all its blocks are coded", p));
      end
      if (op == 2) begin
        int expected;
        expected = rq[16] ? NONE : threshold;
        if (expected != p_threshold[p]) begin
          fail($sformatf("precinct %0d final threshold %0h, expected %0h", p, expected, p_threshold[p]));
        end
        finals_seen[p]++;
      end
      lengths = 0;
      points = 0;
      for (int j = 0; j < 6; j++) begin
        if (p_blocks[p][j] && row_of(p_tile[p][j]) == r) begin
          int n;
          n = points_at(p, j, threshold);
          if (op == 2) begin
            final_points[p][j] = rq[16] ? 0 : n;
          end
          points += n;
          lengths += (n == 0) ? 0 : record_length(p, j, n - 1);
        end
      end
      answer_data[r][0] = {39'd0, 9'(points), 16'(lengths)};
      answer_last[r][0] = 1'b1;
      answer_count[r] = 1;
    end else if (op == 3) begin
      int n;
      if (finals_seen[p] != 2) begin
        fail($sformatf("INFO of precinct %0d before its FINAL on both rows", p));
      end
      if (!p_blocks[p][k] || tile != p_tile[p][k] || row_of(tile) != r) begin
        fail($sformatf("INFO of precinct %0d block %0d to tile %0d on row %0d", p, k, tile, r));
      end
      if (info_seen[p] >= (1 << k)) begin
        fail($sformatf("INFO of precinct %0d block %0d out of order", p, k));
      end
      info_seen[p] = info_seen[p] | (1 << k);
      n = final_points[p][k];
      if (n != b_points[p][k]) begin
        fail($sformatf("precinct %0d block %0d truncation point %0d, expected %0d", p, k, n, b_points[p][k]));
      end
      answer_data[r][0] = {46'd0, 6'(b_kept[p][k]), 1'(b_cut[p][k]), 6'(n), 5'(b_planes[p][k])};
      answer_last[r][0] = (n == 0);
      answer_count[r] = 1;
      for (int j = 0; j < n; j += 4) begin
        logic [63:0] beat;
        beat = '0;
        for (int l = 0; l < 4; l++) begin
          if (j + l < n) begin
            beat[16*l +: 16] = 16'(pass_length(p, k, j + l));
          end
        end
        answer_data[r][answer_count[r]] = beat;
        answer_last[r][answer_count[r]] = (j + 4 >= n);
        answer_count[r]++;
      end
    end else if (op == 4) begin
      int beats;
      int n;
      beats = int'(rq[3:0]);
      n = final_points[p][k];
      if (!p_blocks[p][k] || tile != p_tile[p][k] || row_of(tile) != r || !info_seen[p][k] || n == 0) begin
        fail($sformatf("DATA of precinct %0d block %0d to tile %0d on row %0d", p, k, tile, r));
      end
      if (beats < 1 || beats > 8 || body_ended[p][k]) begin
        fail($sformatf("DATA of precinct %0d block %0d asks %0d beats", p, k, beats));
      end
      for (int i = 0; i < beats && !body_ended[p][k]; i++) begin
        logic [63:0] beat;
        int count;
        int start;
        while (body_pass[p][k] < n && body_offset[p][k] == pass_length(p, k, body_pass[p][k])) begin
          body_pass[p][k]++;
          body_offset[p][k] = 0;
        end
        beat = '0;
        count = 0;
        if (body_pass[p][k] < n) begin
          start = (body_pass[p][k] == 0) ? 0 : record_length(p, k, body_pass[p][k] - 1);
          while (count < 7 && body_offset[p][k] < pass_length(p, k, body_pass[p][k])) begin
            beat[55 - 8 * count -: 8] = 8'(stream_byte(b_body[p][k], start + body_offset[p][k]));
            body_offset[p][k]++;
            count++;
          end
          while (body_pass[p][k] < n && body_offset[p][k] == pass_length(p, k, body_pass[p][k])) begin
            body_pass[p][k]++;
            body_offset[p][k] = 0;
          end
        end
        beat[58:56] = 3'(count);
        body_ended[p][k] = (body_pass[p][k] >= n);
        answer_data[r][answer_count[r]] = beat;
        answer_last[r][answer_count[r]] = body_ended[p][k];
        answer_count[r]++;
      end
    end else begin
      fail($sformatf("request %h on row %0d", rq, r));
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      for (int r = 0; r < 2; r++) begin
        logic send;
        send = 1'b0;
        if (rq_valid[r]) begin
          if (answer_sent[r] != answer_count[r]) begin
            fail($sformatf("request on row %0d before the last beat of the previous response", r));
          end
          answer(r, rq_data[r]);
        end else if (answer_sent[r] != answer_count[r]) begin
          if (answer_delay[r] > 0) begin
            answer_delay[r]--;
          end else if (((roll >> (4 * r)) & 32'h7) != 0) begin
            send = 1'b1;
          end
        end
        rs_valid[r] <= send;
        if (send) begin
          rs_data[r] <= answer_data[r][answer_sent[r]];
          rs_last[r] <= answer_last[r][answer_sent[r]];
          answer_sent[r]++;
        end else begin
          rs_data[r] <= {roll, roll};
          rs_last[r] <= roll[9];
        end
      end
    end
  end

  // packet sink
  int packet;
  int packet_byte;
  int words;
  int emitted;
  int errors_seen;
  int stall;

  initial begin
    packet = 0;
    packet_byte = 0;
    words = 0;
    emitted = 0;
    errors_seen = 0;
    stall = 0;
    pkt_ready = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (pkt_valid && pkt_ready) begin
        int remaining;
        int valid_bytes;
        remaining = p_length[packet] - packet_byte;
        valid_bytes = (remaining < 8) ? remaining : 8;
        if (packet >= precincts) begin
          fail("word after the last packet");
        end else begin
          if (pkt_first != (packet_byte == 0)) begin
            fail($sformatf("packet %0d byte %0d: pkt_first %0d", packet, packet_byte, pkt_first));
          end
          if (pkt_last != (remaining <= 8)) begin
            fail($sformatf("packet %0d byte %0d: pkt_last %0d", packet, packet_byte, pkt_last));
          end
          if (pkt_bytes != (pkt_last ? 3'(valid_bytes) : 3'd0)) begin
            fail($sformatf("packet %0d byte %0d: pkt_bytes %0d", packet, packet_byte, pkt_bytes));
          end
          // bytes past the end of the packet are zero
          for (int i = 0; i < 8; i++) begin
            int expected;
            expected = (i < valid_bytes) ? stream_byte(p_bytes_at[packet], packet_byte + i) : 0;
            if (int'(pkt_data[63 - 8 * i -: 8]) != expected) begin
              fail($sformatf("packet %0d byte %0d: %02h, expected %02h", packet, packet_byte + i,
                             pkt_data[63 - 8 * i -: 8], expected));
            end
          end
          words++;
          packet_byte += 8;
          if (pkt_last || remaining <= 8) begin
            packet++;
            packet_byte = 0;
          end
        end
      end

      if (emitted_valid) begin
        if (emitted >= precincts || emitted_set != p_set[emitted][0]) begin
          fail($sformatf("emitted event %0d with set %0d", emitted, emitted_set));
        end
        for (int k = 0; k < 6; k++) begin
          if (p_blocks[emitted][k]) begin
            tile_held[p_tile[emitted][k]]--;
          end
        end
        set_held[p_set[emitted]]--;
        emitted++;
      end
      if (error_mb) begin
        errors_seen++;
      end

      // ready patterns: free, random, and long stalls
      if (stall > 0) begin
        stall--;
        pkt_ready <= 1'b0;
      end else if (ready_mode == 0) begin
        pkt_ready <= 1'b1;
      end else if (ready_mode == 1) begin
        pkt_ready <= roll[3];
      end else begin
        pkt_ready <= roll[4:2] != 3'd0;
        if (roll[15:6] == 10'd0) begin
          stall <= 200 + int'(roll[27:16]);
        end
      end
    end
  end

  // no unknown control output once the logic is out of reset
  always @(posedge clk) begin
    if (rst_n && $isunknown({prec_ready, rq_valid, pkt_valid, pkt_first, pkt_last, pkt_bytes, emitted_valid,
                              emitted_set, error_mb, build_valid, search_req, read_req})) begin
      fail("unknown control output after reset");
    end
  end

  // end of run
  initial begin
    failures = 0;
  end

  always @(posedge clk) begin
    if (cycle > 200 + 4000 * precincts + 40 * total_words) begin
      fail($sformatf("time-out with %0d of %0d packets", packet, precincts));
      $display("east: FAIL after %0d cycles", cycle);
      $display("0 passed, 1 failed");
      $finish;
    end
    if (rst_n && packet == precincts && emitted == precincts) begin
      if (errors_seen != expected_errors) begin
        fail($sformatf("%0d M_b errors, expected %0d", errors_seen, expected_errors));
      end
      $display("east: %0d precincts, %0d words, %0d M_b errors in %0d cycles, %0d failures",
               precincts, words, errors_seen, cycle, failures);
      if (failures == 0) begin
        $display("1 passed, 0 failed");
      end else begin
        $display("0 passed, 1 failed");
      end
      $finish;
    end
  end

endmodule
