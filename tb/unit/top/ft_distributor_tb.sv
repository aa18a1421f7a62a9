// Unit testbench of the distributor with tile, packet side and configuration models.
`timescale 1ns / 1ps

module ft_distributor_tb;

  parameter int N_TILES = 8;

  localparam int ROW0_TILES = N_TILES / 2;

  // run settings
  string test_name;
  int    seed;
  int    precinct_total;
  int    valid_pct;
  int    ready_pct;
  int    code_delay;
  int    fault_pct;
  int    emit_delay;
  bit    coding_time = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "normal";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng_state = 32'(seed) * 32'h9E37_79B9 + 32'h1234_5677;
  end

  // one generator for every process, so the seed alone fixes the run
  logic [31:0] rng_state = 32'h1234_5677;

  function automatic logic [31:0] random_word();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // clock and resets
  logic clk = 1'b0;
  logic rst_n;
  logic handshake_rst_n;

  always #0.5 clk = !clk;

  // dut
  logic                coef_valid;
  logic                coef_desc;
  logic                coef_last;
  logic [1:0]          coef_band;
  logic [63:0]         coef_data;
  logic                coef_ready;
  logic                cfg_loaded;
  logic                cfg_active;
  logic [N_TILES-1:0]  cfg_tile_enable;
  logic [191:0]        cfg_weight;
  logic [N_TILES-1:0]  credit;
  logic [1:0]          ld_valid;
  logic [1:0]          ld_desc;
  logic [1:0][2:0]     ld_tile;
  logic [1:0][63:0]    ld_data;
  logic                prec_valid;
  logic                prec_ready;
  logic [2:0]          prec_slot;
  logic [2:0]          prec_level;
  logic                prec_set;
  logic [5:0]          prec_blocks;
  logic [17:0]         prec_tile;
  logic                tag_valid;
  logic                tag_set;
  logic                emitted_valid;
  logic                beat_dropped;
  logic                format_error;

  ft_distributor #(.N_TILES(N_TILES)) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .handshake_rst_n (handshake_rst_n),
    .coef_valid      (coef_valid),
    .coef_desc       (coef_desc),
    .coef_last       (coef_last),
    .coef_band       (coef_band),
    .coef_data       (coef_data),
    .coef_ready      (coef_ready),
    .cfg_loaded      (cfg_loaded),
    .cfg_active      (cfg_active),
    .cfg_tile_enable (cfg_tile_enable),
    .cfg_weight      (cfg_weight),
    .credit          (credit),
    .ld_valid        (ld_valid),
    .ld_desc         (ld_desc),
    .ld_tile         (ld_tile),
    .ld_data         (ld_data),
    .prec_valid      (prec_valid),
    .prec_ready      (prec_ready),
    .prec_slot       (prec_slot),
    .prec_level      (prec_level),
    .prec_set        (prec_set),
    .prec_blocks     (prec_blocks),
    .prec_tile       (prec_tile),
    .tag_valid       (tag_valid),
    .tag_set         (tag_set),
    .emitted_valid   (emitted_valid),
    .beat_dropped    (beat_dropped),
    .format_error    (format_error)
  );

  // failures
  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL %0t %s", $time, text);
  endfunction

  // precinct as sent, with the data the tiles must see (missing beats as zeros)
  class Precinct;
    int          level;
    int          width [3];
    int          height [3];
    logic [63:0] words [$];
    int          set;
    int          slot;
    logic [2:0]  tile [6];
    logic [23:0] weights;
    int          blocks_done;
    int          emit_at;

    function bit present(int s);
      return width[s] != 0 && (s == 0 || level != 0);
    endfunction

    function bit block(int k);
      int s = k / 2;
      if (!present(s)) return 0;
      return (k % 2 == 0) || width[s] > 32;
    endfunction

    function logic [5:0] blocks();
      logic [5:0] mask;
      for (int k = 0; k < 6; k++) mask[k] = block(k);
      return mask;
    endfunction

    function int block_count();
      int count = 0;
      for (int k = 0; k < 6; k++) count += block(k);
      return count;
    endfunction

    function int stripes(int s);
      return (height[s] + 3) / 4;
    endfunction

    function int slot_beats(int s);
      return present(s) ? stripes(s) * width[s] : 0;
    endfunction

    function int total_beats();
      return slot_beats(0) + slot_beats(1) + slot_beats(2);
    endfunction

    function int band(int s);
      return level == 0 ? 0 : s + 1;
    endfunction

    function logic [63:0] word(int s, int stripe, int column);
      int offset = 0;
      for (int i = 0; i < s; i++) offset += slot_beats(i);
      return words[offset + stripe * width[s] + column];
    endfunction

    function logic [63:0] descriptor();
      logic [63:0] d = '0;
      d[15:0] = 16'(random_word());
      d[18:16] = 3'(level);
      d[25:19] = 7'(width[0]);
      d[31:26] = 6'(height[0]);
      d[38:32] = 7'(width[1]);
      d[44:39] = 6'(height[1]);
      d[51:45] = 7'(width[2]);
      d[57:52] = 6'(height[2]);
      return d;
    endfunction
  endclass

  // block expected at one tile
  class Block;
    Precinct     owner;
    int          k;
    int          received;

    function int slot_index();
      return k / 2;
    endfunction

    function int block_width();
      int w = owner.width[k / 2];
      return (k % 2 == 0) ? ((w > 32) ? 32 : w) : w - 32;
    endfunction

    function int beats();
      return owner.stripes(k / 2) * block_width();
    endfunction

    function logic [63:0] descriptor();
      logic [63:0] d = '0;
      d[5:0] = 6'(block_width());
      d[11:6] = 6'(owner.height[k / 2]);
      d[13:12] = 2'(owner.band(k / 2));
      d[16:14] = 3'(owner.level);
      d[24:17] = owner.weights[8 * (k / 2) +: 8];
      d[27:25] = 3'(k);
      d[30:28] = 3'(owner.slot);
      return d;
    endfunction

    function logic [63:0] data(int index);
      int w = block_width();
      int stripe = index / w;
      int column = index % w + ((k % 2) ? 32 : 0);
      return owner.word(k / 2, stripe, column);
    endfunction
  endclass

  // beats offered on the coefficient input
  typedef struct {
    logic        desc;
    logic        last;
    logic [1:0]  band;
    logic [63:0] data;
    int          precinct;
  } beat_t;

  beat_t   send_queue [$];
  Precinct generated [$];
  int      faults_injected = 0;
  int      fault_turn = 0;

  function automatic int pick_width();
    int roll = random_range(0, 9);
    if (roll < 2) return 0;
    if (roll < 5) return random_range(1, 32);
    if (roll < 8) return random_range(33, 64);
    return (roll == 8) ? 64 : 32;
  endfunction

  task automatic generate_precinct(input bit big, input bit faulty);
    Precinct p = new();
    int      sent;
    int      total;
    int      index;
    int      fault_kind;
    int      fault_beat;
    beat_t   b;

    // faults: 0 cut short, 1 band, 2 last flag, 3 stray beat after, 4 level 0 with sizes in slot 1
    fault_kind = faulty ? fault_turn % 5 : 5;
    fault_turn += faulty;
    p.level = (fault_kind == 4) ? 0 : random_range(0, 7);
    for (int s = 0; s < 3; s++) begin
      p.width[s] = big ? 64 : pick_width();
      p.height[s] = big ? 32 : random_range(1, 32);
      if (p.level == 0 && s > 0) begin
        p.width[s] = 0;
      end
    end
    if (fault_kind == 4) begin
      p.width[1] = random_range(1, 64);
      faults_injected++;
    end
    total = p.total_beats();
    sent = total;
    fault_beat = (total > 0) ? random_range(0, total - 1) : 0;
    if (fault_kind == 0 && total > 0) begin
      sent = fault_beat;
    end

    b.desc = 1'b1;
    b.last = 1'b0;
    b.band = 2'(random_word());
    b.data = p.descriptor();
    b.precinct = generated.size();
    send_queue.push_back(b);

    index = 0;
    for (int s = 0; s < 3; s++) begin
      // with coding times, each slot's magnitudes stay below a plane count of its own
      logic [15:0] field_mask;
      field_mask = coding_time ? {1'b1, 15'((32'd1 << random_range(0, 15)) - 1)} : 16'hFFFF;
      for (int beat = 0; beat < p.slot_beats(s); beat++) begin
        logic [63:0] word;
        word = {random_word(), random_word()} & {4{field_mask}};
        if (index < sent) begin
          b.desc = 1'b0;
          b.band = 2'(p.band(s));
          b.last = (index == total - 1);
          b.data = word;
          if (index == fault_beat && fault_kind == 1) begin
            b.band = b.band ^ 2'(1 + random_range(0, 2));
          end
          if (index == fault_beat && fault_kind == 2) begin
            b.last = !b.last;
          end
          send_queue.push_back(b);
          p.words.push_back(word);
        end else begin
          p.words.push_back(64'd0);
        end
        index++;
      end
    end
    if (fault_kind <= 2 && total > 0) begin
      faults_injected++;
    end
    if (fault_kind == 3) begin
      b.desc = 1'b0;
      b.last = 1'b0;
      b.band = 2'(random_word());
      b.data = {random_word(), random_word()};
      b.precinct = -1;
      send_queue.push_back(b);
      faults_injected++;
    end
    generated.push_back(p);
  endtask

  // configuration sets
  logic [N_TILES-1:0] set_enable [2];
  logic [191:0]       set_weight [2];
  int                 set_count [2];

  function automatic logic [N_TILES-1:0] random_enable();
    logic [N_TILES-1:0] mask;
    int                 count;
    do begin
      mask = N_TILES'(random_word());
      if (random_range(0, 2) == 0) begin
        mask = '1;
      end
      count = $countones(mask);
    end while (count < 3);
    return mask;
  endfunction

  function automatic void write_set(input int s);
    set_enable[s] = random_enable();
    for (int l = 0; l < 8; l++) begin
      set_weight[s][24*l +: 24] = 24'(random_word());
    end
  endfunction

  assign cfg_tile_enable = set_enable[cfg_active];
  assign cfg_weight = set_weight[cfg_active];

  // tile models: load chains, credit return after a coding delay (arrays sized for the largest cluster)
  int  outstanding [8];
  int  remaining [8];
  int  block_beats [8];
  int  coded_at [8];
  bit  all_home [8];
  int  block_key [8];
  logic [14:0] block_magnitudes [8];

  // sizes of each slot's blocks, handed to the work model when the slot's last block is complete
  typedef struct {
    int due;
    int tile;
    int cost;
    int order;
  } cost_t;

  // blocks of each tile in load order, and the cycle each was credited back
  int      sent_count [8];
  int      credited_count [8];
  int      block_sequence [8];
  int      credited_at [8][int];

  int      slot_left [32];
  cost_t   slot_costs [32][$];
  cost_t   costs_due [$];
  int  release_at [8][$];
  int  cycle = 0;

  typedef struct {
    logic        desc;
    logic [63:0] data;
  } load_t;

  load_t arrived [8][$];
  Block  current [8];
  Block  expected [8][$];

  function automatic int row_of(input int t);
    return (t >= ROW0_TILES) ? 1 : 0;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      for (int t = 0; t < N_TILES; t++) begin
        outstanding[t] = 0;
        remaining[t] = 0;
        coded_at[t] = 0;
        all_home[t] = 1'b1;
        sent_count[t] = 0;
        credited_count[t] = 0;
        credited_at[t].delete();
        release_at[t].delete();
        arrived[t].delete();
        current[t] = null;
        expected[t].delete();
      end
      credit <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (ld_valid[r]) begin
          int t;
          load_t l;
          t = int'(ld_tile[r]);
          if (t >= N_TILES || row_of(t) != r) begin
            fail($sformatf("beat for tile %0d on row %0d", t, r));
          end else begin
            l.desc = ld_desc[r];
            l.data = ld_data[r];
            arrived[t].push_back(l);
            if (ld_desc[r]) begin
              if (remaining[t] != 0) begin
                fail($sformatf("tile %0d: descriptor inside a block", t));
              end
              outstanding[t]++;
              if (outstanding[t] > 2) begin
                fail($sformatf("tile %0d: block sent without a credit", t));
              end
              remaining[t] = int'(ld_data[r][5:0]) * ((int'(ld_data[r][11:6]) + 3) / 4);
              block_beats[t] = remaining[t];
              block_key[t] = int'({ld_data[r][30:28], ld_data[r][27:26]});
              block_sequence[t] = sent_count[t]++;
              block_magnitudes[t] = '0;
            end else begin
              if (remaining[t] == 0) begin
                fail($sformatf("tile %0d: data beat outside a block", t));
              end else begin
                remaining[t]--;
                block_magnitudes[t] |= ld_data[r][14:0] | ld_data[r][30:16] | ld_data[r][46:32] | ld_data[r][62:48];
                if (remaining[t] == 0) begin
                  int planes;
                  planes = 0;
                  for (int i = 0; i < 15; i++) begin
                    if (block_magnitudes[t][i]) planes = i + 1;
                  end
                  begin
                    cost_t c;
                    int    key;
                    key = block_key[t];
                    c.tile = t;
                    c.order = block_sequence[t];
                    c.cost = (planes == 0) ? 0 : (planes + 1) * block_beats[t];
                    slot_costs[key].push_back(c);
                    slot_left[key]--;
                    if (slot_left[key] == 0) begin
                      foreach (slot_costs[key][i]) begin
                        c = slot_costs[key][i];
                        c.due = cycle + 2;
                        costs_due.push_back(c);
                      end
                      slot_costs[key].delete();
                    end
                  end
                  if (coding_time) begin
                    // one tile codes its blocks in order, about four cycles a beat and plane
                    coded_at[t] = ((coded_at[t] > cycle) ? coded_at[t] : cycle) +
                                  ((planes == 0) ? 1 : (planes + 1) * block_beats[t] * random_range(3, 5));
                    release_at[t].push_back(coded_at[t]);
                  end else begin
                    release_at[t].push_back(cycle + random_range(1, code_delay));
                  end
                end
              end
            end
          end
        end
      end
      for (int t = 0; t < N_TILES; t++) begin
        if (release_at[t].size() > 0 && release_at[t][0] <= cycle) begin
          void'(release_at[t].pop_front());
          outstanding[t]--;
          credited_at[t][credited_count[t]++] = cycle;
          credit[t] <= 1'b1;
        end else begin
          credit[t] <= 1'b0;
        end
        // the distributor sees every block sent so far credited back, if only for a cycle
        if (outstanding[t] == 0) all_home[t] = 1'b1;
      end
    end
  end

  // content check of what each tile received
  always @(posedge clk) begin
    if (rst_n) begin
      for (int t = 0; t < N_TILES; t++) begin
        while (arrived[t].size() > 0) begin
          load_t l;
          if (current[t] == null) begin
            if (expected[t].size() == 0) begin
              break;
            end
            current[t] = expected[t].pop_front();
            l = arrived[t].pop_front();
            if (!l.desc || l.data !== current[t].descriptor()) begin
              fail($sformatf("tile %0d: descriptor %h, expected %h", t, l.data, current[t].descriptor()));
            end
            current[t].received = 0;
          end else begin
            l = arrived[t].pop_front();
            if (l.desc || l.data !== current[t].data(current[t].received)) begin
              fail($sformatf("tile %0d: block %0d beat %0d is %h, expected %h", t, current[t].k,
                             current[t].received, l.data, current[t].data(current[t].received)));
            end
            current[t].received++;
          end
          if (current[t].received == current[t].beats()) begin
            current[t].owner.blocks_done++;
            current[t] = null;
          end
        end
      end
    end
  end

  // configuration and packet side models
  typedef struct {
    int                 set;
    logic [N_TILES-1:0] enable;
    logic [191:0]       weight;
  } tag_t;

  tag_t    tags [$];
  Precinct flight [$];
  int      accepted_index [$];
  int      slot_counter;
  int      emitted_count = 0;
  int      commits = 0;
  int      reload_at;
  int      paired_count = 0;
  int      most_in_flight = 0;
  int      switches = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      tags.delete();
      flight.delete();
      slot_counter = 0;
      set_count[0] = 0;
      set_count[1] = 0;
      emitted_valid <= 1'b0;
      prec_ready <= 1'b0;
      cfg_loaded <= 1'b0;
      cfg_active <= 1'b0;
      reload_at = cycle + random_range(5, 40);
    end else begin
      // reload after reset, and later updates into the free set
      if (!cfg_loaded && cycle >= reload_at) begin
        write_set(1);
        cfg_active <= 1'b1;
        cfg_loaded <= 1'b1;
      end else if (cfg_loaded && random_range(0, 299) == 0 && set_count[!cfg_active] == 0) begin
        write_set(!cfg_active);
        cfg_active <= !cfg_active;
        switches++;
      end

      // descriptor tags
      if (tag_valid) begin
        tag_t tg;
        commits++;
        if (tag_set !== cfg_active) begin
          fail("precinct tagged with a set not in effect");
        end
        tg.set = tag_set;
        tg.enable = set_enable[tag_set];
        tg.weight = set_weight[tag_set];
        tags.push_back(tg);
        set_count[tag_set]++;
      end

      // precinct queue
      if (prec_valid && prec_ready) begin
        Precinct p;
        tag_t    tg;
        if (accepted_index.size() == 0 || tags.size() == 0) begin
          fail("precinct entry without an accepted descriptor");
        end else begin
          p = generated[accepted_index.pop_front()];
          tg = tags.pop_front();
          check_precinct(p, tg);
          flight.push_back(p);
        end
      end
      prec_ready <= (random_range(0, 99) < ready_pct);

      // in-order emission once every block has arrived
      emitted_valid <= 1'b0;
      if (flight.size() > 0 && flight[0].blocks_done == flight[0].block_count()) begin
        if (flight[0].emit_at < 0) begin
          flight[0].emit_at = cycle + random_range(0, emit_delay);
        end else if (cycle >= flight[0].emit_at) begin
          Precinct p;
          p = flight.pop_front();
          emitted_valid <= 1'b1;
          set_count[p.set]--;
          emitted_count++;
        end
      end
      if (set_count[0] + set_count[1] > 8) begin
        fail("more than eight precincts in flight");
      end
      if (set_count[0] + set_count[1] > most_in_flight) begin
        most_in_flight = set_count[0] + set_count[1];
      end
    end
  end

  // tile choice and block expectations of one precinct
  task automatic check_precinct(input Precinct p, input tag_t tg);
    int         groups;
    int         picks_seen [$];
    bit         paired;
    logic [2:0] tile [6];
    int         group_tile [6];

    p.set = tg.set;
    p.slot = slot_counter;
    p.weights = tg.weight[24 * p.level +: 24];
    p.blocks_done = 0;
    p.emit_at = -1;

    slot_counter = (slot_counter + 1) % 8;

    if (prec_set !== 1'(tg.set)) fail("precinct set differs from its tag");
    if (prec_slot !== 3'(p.slot)) fail($sformatf("precinct slot %0d, expected %0d", prec_slot, p.slot));
    if (prec_level !== 3'(p.level)) fail("precinct level");
    if (prec_blocks !== p.blocks()) fail($sformatf("blocks %b, expected %b", prec_blocks, p.blocks()));

    paired = $countones(tg.enable) < 6;
    paired_count += paired;
    for (int k = 0; k < 6; k++) begin
      tile[k] = prec_tile[3*k +: 3];
      p.tile[k] = tile[k];
      if (p.block(k) && (int'(tile[k]) >= N_TILES || !tg.enable[tile[k]])) begin
        fail($sformatf("block %0d given to tile %0d, not enabled", k, tile[k]));
      end
    end

    // pairs k and k + 3 share a tile with fewer than six tiles; every other choice is distinct
    for (int a = 0; a < 6; a++) begin
      for (int b = a + 1; b < 6; b++) begin
        if (p.block(a) && p.block(b)) begin
          if (paired && b == a + 3 && tile[a] != tile[b]) fail($sformatf("pair %0d,%0d split", a, b));
          if (!(paired && b == a + 3) && tile[a] == tile[b]) fail($sformatf("blocks %0d,%0d share tile", a, b));
        end
      end
    end

    // the choices seen one by one must be the blocks' tiles, in block order
    groups = 0;
    for (int k = 0; k < 6; k++) begin
      if (p.block(k) && !(paired && k >= 3 && p.block(k - 3))) begin
        group_tile[groups++] = tile[k];
      end
    end
    if (committed_picks.size() == 0) begin
      fail("precinct entry without the choices that made it");
    end else begin
      picks_seen = committed_picks.pop_front();
      if (picks_seen.size() != groups) begin
        fail($sformatf("%0d choices seen for %0d groups", picks_seen.size(), groups));
      end else begin
        for (int g = 0; g < groups; g++) begin
          if (picks_seen[g] != group_tile[g]) begin
            fail($sformatf("group %0d on tile %0d, chosen %0d", g, group_tile[g], picks_seen[g]));
          end
        end
      end
    end
    for (int k = 0; k < 6; k++) begin
      if (p.block(k)) begin
        Block b = new();
        b.owner = p;
        b.k = k;
        expected[tile[k]].push_back(b);
      end
    end
  endtask

  // Choice rule. Each group of a precinct takes, among the enabled tiles not yet taken, the one with the least
  // outstanding work: (P + 1) times the beats of each block sent and not credited back, added when its slot's
  // last beat has left, less one every fourth cycle, zero while both credits are home. A tile qualifies when
  // it holds the credits the group needs, or while blocks sent and not credited back, its recent credit
  // pulses and the blocks asked for stay within four. Ties go to the first tile after the previous choice.
  real work_model [8];
  real work_then [8];
  int  adds_since_clear [8];
  int  adds_then [8];
  int  idle_cycles [8];
  int  idle_then [8];
  int  last_change [8];
  int  changed_then [8];
  bit  uncertain [8];
  bit  uncertain_then [8];
  int  outstanding_then [8];
  int  pulse_times [8][$];
  int  descriptor_order [$];
  int  assigned_count;
  int  current_picks [$];
  int  committed_picks [$][$];
  int  previous_pick;
  int  committed_last;
  int  choices_checked = 0;
  int  ties_checked = 0;
  int  loads_checked = 0;
  int  loads_ordered = 0;
  int  credits_lent = 0;

  // pulses of tile t since the last quiet gap of at least the given length
  function automatic int pulses_since_gap(input int t, input int gap);
    int count = 0;
    int later = cycle;
    for (int i = pulse_times[t].size() - 1; i >= 0; i--) begin
      if (later - pulse_times[t][i] >= gap) break;
      count++;
      later = pulse_times[t][i];
    end
    return count;
  endfunction

  function automatic int pulses_within(input int t, input int span);
    int count = 0;
    foreach (pulse_times[t][i]) begin
      if (cycle - pulse_times[t][i] < span) count++;
    end
    return count;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < 8; t++) begin
        work_model[t] = 0.0;
        adds_since_clear[t] = 0;
        idle_cycles[t] = 0;
        last_change[t] = 0;
        uncertain[t] = 1'b0;
        pulse_times[t].delete();
      end
      costs_due.delete();
      for (int i = 0; i < 32; i++) begin
        slot_left[i] = 0;
        slot_costs[i].delete();
      end
      descriptor_order.delete();
      assigned_count = 0;
      current_picks.delete();
      committed_picks.delete();
      previous_pick = N_TILES - 1;
      committed_last = N_TILES - 1;
    end else begin
      check_choice();
      for (int t = 0; t < N_TILES; t++) begin
        work_then[t] = work_model[t];
        adds_then[t] = adds_since_clear[t];
        idle_then[t] = idle_cycles[t];
        changed_then[t] = last_change[t];
        uncertain_then[t] = uncertain[t];
        if (credit[t]) pulse_times[t].push_back(cycle);
        while (pulse_times[t].size() > 8) void'(pulse_times[t].pop_front());
        idle_cycles[t] = (outstanding[t] == 0) ? idle_cycles[t] + 1 : 0;
        if (outstanding[t] != outstanding_then[t]) last_change[t] = cycle;
        for (int i = 0; i < costs_due.size(); i++) begin
          if (costs_due[i].tile == t && costs_due[i].due <= cycle) begin
            int back;
            back = credited_at[t].exists(costs_due[i].order) ? credited_at[t][costs_due[i].order] : cycle + 100;
            // a block credited back before its size arrives adds nothing; too close to call, the tile is left out
            if (back > cycle - 4 && back < cycle + 4) uncertain[t] = 1'b1;
            if (back >= cycle) begin
              work_model[t] += costs_due[i].cost;
              if (work_model[t] > 8191.0) work_model[t] = 8191.0;
              adds_since_clear[t]++;
            end
            last_change[t] = cycle;
            costs_due.delete(i);
            i--;
          end
        end
        outstanding_then[t] = outstanding[t];
        if (all_home[t]) begin
          all_home[t] = 1'b0;
          uncertain[t] = 1'b0;
          if (work_model[t] != 0.0) last_change[t] = cycle;
          work_model[t] = 0.0;
          adds_since_clear[t] = 0;
        end else if (work_model[t] > 0.0) begin
          work_model[t] = (work_model[t] > 0.25) ? work_model[t] - 0.25 : 0.0;
        end
      end
    end
  end

  // A choice becomes visible in the cycle after its search, which saw the model as it stood a cycle earlier.
  task automatic check_choice();
    Precinct p;
    int      chosen;
    int      group;
    int      need;
    bit      paired;
    bit      eligible;
    real     least;
    int      least_tile;
    int      expected;
    int      tolerance;

    if (int'(dut.state) == 1) begin
      current_picks.delete();
      previous_pick = committed_last;
    end
    if (tag_valid) begin
      Precinct q;
      q = generated[descriptor_order[assigned_count]];
      for (int u = 0; u < 3; u++) begin
        slot_left[(assigned_count % 8) * 4 + u] = q.block(2 * u) + q.block(2 * u + 1);
        slot_costs[(assigned_count % 8) * 4 + u].delete();
      end
      committed_picks.push_back(current_picks);
      if (current_picks.size() > 0) committed_last = current_picks[current_picks.size() - 1];
      current_picks.delete();
      assigned_count++;
    end
    if (int'(dut.state) != 2 || !dut.searched_q || cfg_active != dut.set_q) return;
    if (!dut.found_q) begin
      current_picks.delete();
      previous_pick = committed_last;
      return;
    end
    if (assigned_count >= descriptor_order.size()) begin
      fail("a tile chosen with no descriptor accepted");
      return;
    end

    p = generated[descriptor_order[assigned_count]];
    chosen = int'(dut.hit_q);
    group = int'(dut.group_q);
    paired = $countones(set_enable[cfg_active]) < 6;
    need = (paired && group < 3 && p.block(group + 3)) ? 2 : 1;

    // the allocator's done queue: without the credits, blocks not credited back, recent pulses and this group
    // stay within four
    if (outstanding_then[chosen] + need > 2) credits_lent++;
    if (outstanding_then[chosen] + need > 2 && cycle - changed_then[chosen] >= 16 &&
        outstanding_then[chosen] + pulses_within(chosen, 2048) + need > 4) begin
      fail($sformatf("tile %0d chosen with %0d blocks out and %0d recent credits for %0d more", chosen,
                     outstanding_then[chosen], pulses_within(chosen, 2048), need));
    end

    // least work among the tiles that surely qualify
    least = 1.0e9;
    least_tile = -1;
    expected = -1;
    for (int i = 1; i <= N_TILES; i++) begin
      int t = (previous_pick + i) % N_TILES;
      if (!set_enable[cfg_active][t] || t inside {current_picks}) continue;
      eligible = outstanding_then[t] + need <= 2 || outstanding_then[t] + pulses_since_gap(t, 3072) + need <= 4;
      if (!eligible) continue;
      if (cycle - changed_then[t] < 16 || uncertain_then[t]) continue;
      if (work_then[t] < least) begin
        least = work_then[t];
        least_tile = t;
      end
      if (expected < 0 && outstanding_then[t] == 0 && idle_then[t] > 4) expected = t;
    end
    if (least_tile >= 0 && cycle - changed_then[chosen] >= 16 && !uncertain_then[chosen]) begin
      tolerance = 2 + adds_then[chosen] + adds_then[least_tile];
      loads_checked++;
      for (int t = 0; t < N_TILES; t++) begin
        if (t != least_tile && set_enable[cfg_active][t] && !(t inside {current_picks}) &&
            work_then[t] > least + tolerance) begin
          loads_ordered++;
          break;
        end
      end
      if (work_then[chosen] > least + tolerance) begin
        fail($sformatf("tile %0d chosen with work %0.1f, tile %0d had %0.1f", chosen, work_then[chosen],
                       least_tile, least));
      end
    end

    // between idle tiles the first after the previous choice wins, unless a busy tile ahead of it may tie
    if (expected >= 0) begin
      bit ambiguous = 0;
      for (int i = 1; i <= N_TILES; i++) begin
        int t = (previous_pick + i) % N_TILES;
        if (t == expected) break;
        if (set_enable[cfg_active][t] && !(t inside {current_picks}) && work_then[t] <= 2.0 + adds_then[t]) begin
          ambiguous = 1;
        end
      end
      if (!ambiguous) begin
        ties_checked++;
        if (chosen != expected) fail($sformatf("tile %0d chosen, idle tile %0d comes first after %0d", chosen,
                                                expected, previous_pick));
      end
    end

    choices_checked++;
    current_picks.push_back(chosen);
    previous_pick = chosen;
  endtask

  // coefficient driver
  int  dropped_expected = 0;
  int  dropped_seen = 0;
  int  errors_seen = 0;
  bit  dropping = 1'b0;
  int  beats_taken = 0;
  int  first_take = -1;
  int  last_take = 0;
  bit  holding = 1'b0;
  bit  loaded_before = 1'b0;

  always @(posedge clk) begin
    loaded_before <= cfg_loaded;
    if (beat_dropped) dropped_seen++;
    if (format_error) errors_seen++;

    if (coef_ready && !rst_n) fail("coef_ready high with the logic in reset");
    if (coef_ready && !loaded_before) fail("coef_ready high before the reload");

    if (coef_valid && coef_ready) begin
      beat_t b;
      b = send_queue.pop_front();
      beats_taken++;
      if (first_take < 0) first_take = cycle;
      last_take = cycle;
      if (b.desc) begin
        dropping = 1'b0;
        accepted_index.push_back(b.precinct);
        descriptor_order.push_back(b.precinct);
      end else if (dropping) begin
        dropped_expected++;
      end
      holding = 1'b0;
    end

    if (!holding || !coef_valid) begin
      if (send_queue.size() > 0 && random_range(0, 99) < valid_pct) begin
        coef_valid <= 1'b1;
        coef_desc <= send_queue[0].desc;
        coef_last <= send_queue[0].last;
        coef_band <= send_queue[0].band;
        coef_data <= send_queue[0].data;
        holding = 1'b1;
      end else begin
        coef_valid <= 1'b0;
        coef_desc <= 1'(random_word());
        coef_data <= {random_word(), random_word()};
      end
    end
  end

  // resets as the synchronizer gives them: handshake flops one cycle ahead of the logic on both edges
  task automatic core_reset(input int cycles);
    @(negedge clk);
    handshake_rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    handshake_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    // the sender goes on from where it was; everything the cluster held is lost
    accepted_index.delete();
    dropping = 1'b1;
  endtask

  // main sequence
  int watchdog;
  int initial_beats;

  initial begin
    rst_n = 1'b0;
    handshake_rst_n = 1'b0;
    coef_valid = 1'b0;
    coef_desc = 1'b0;
    coef_last = 1'b0;
    coef_band = '0;
    coef_data = '0;
    credit = '0;
    write_set(0);
    write_set(1);
    precinct_total = 60;
    valid_pct = 70;
    ready_pct = 70;
    code_delay = 400;
    fault_pct = 0;
    emit_delay = 30;
    case (test_name)
      "throughput": begin
        precinct_total = 24;
        valid_pct = 100;
        ready_pct = 100;
        code_delay = 20;
      end
      "faults": begin
        fault_pct = 30;
      end
      "reset": begin
        precinct_total = 40;
      end
      "backlog": begin
        precinct_total = 40;
        valid_pct = 100;
        code_delay = 30;
        emit_delay = 3000;
      end
      "coding": begin
        precinct_total = 30;
        valid_pct = 100;
        ready_pct = 100;
        coding_time = 1'b1;
      end
      default: begin
      end
    endcase

    // the last precinct stays clean, so a cut-short one before it always meets a descriptor
    for (int i = 0; i < precinct_total; i++) begin
      generate_precinct(test_name == "throughput", i < precinct_total - 1 && random_range(0, 99) < fault_pct);
    end
    initial_beats = send_queue.size();

    repeat (4) @(negedge clk);
    handshake_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    dropping = 1'b1;

    if (test_name == "reset") begin
      for (int r = 0; r < 3; r++) begin
        wait (send_queue.size() < initial_beats * (3 - r) / 4);
        // land inside a precinct's data
        do @(posedge clk); while (send_queue.size() == 0 || send_queue[0].desc);
        repeat (random_range(0, 3)) @(posedge clk);
        core_reset(random_range(1, 6));
      end
    end

    watchdog = 0;
    while ((send_queue.size() > 0 || flight.size() > 0 || accepted_index.size() > 0 || prec_valid) &&
           watchdog < 400000) begin
      @(posedge clk);
      watchdog++;
    end
    repeat (10) @(posedge clk);

    if (watchdog >= 400000) fail("time-out with beats or precincts left");
    for (int t = 0; t < N_TILES; t++) begin
      if (expected[t].size() != 0 || current[t] != null || arrived[t].size() != 0) begin
        fail($sformatf("tile %0d: blocks left over", t));
      end
    end
    if (dropped_seen != dropped_expected) begin
      fail($sformatf("dropped beats %0d, expected %0d", dropped_seen, dropped_expected));
    end
    if (errors_seen != faults_injected) begin
      fail($sformatf("format errors %0d, expected %0d", errors_seen, faults_injected));
    end
    if (test_name == "reset" && dropped_expected == 0) fail("reset run dropped no beat");
    if (test_name == "faults" && faults_injected == 0) fail("fault run injected no fault");

    $display("FIGURE distributor_precincts %0d", emitted_count);
    $display("FIGURE distributor_paired_precincts %0d", paired_count);
    $display("FIGURE distributor_most_in_flight %0d", most_in_flight);
    if (test_name == "backlog" && most_in_flight != 8) fail("backlog run never reached eight precincts in flight");
    $display("FIGURE distributor_set_switches %0d", switches);
    $display("FIGURE distributor_choices_checked %0d", choices_checked);
    $display("FIGURE distributor_load_checks %0d", loads_checked);
    $display("FIGURE distributor_tie_checks %0d", ties_checked);
    $display("FIGURE distributor_ordered_load_checks %0d", loads_ordered);
    $display("FIGURE distributor_choices_ahead_of_credits %0d", credits_lent);
    if (choices_checked == 0 || loads_checked == 0) fail("no tile choice was checked");
    $display("FIGURE distributor_format_errors %0d", errors_seen);
    $display("FIGURE distributor_dropped %0d", dropped_seen);
    $display("FIGURE distributor_beats_per_cycle %0.3f", real'(beats_taken) / real'(last_take - first_take + 1));
    if (test_name == "throughput" && real'(beats_taken) / real'(last_take - first_take + 1) < 0.97) begin
      fail("input below 0.97 beats a cycle");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d)", errors);
    end
    $finish;
  end

endmodule
