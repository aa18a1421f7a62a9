// Unit testbench of the ring node with the core-side configuration and status units across both clocks.
`timescale 1ns / 1ps

module ft_ring_node_tb;

  localparam int         N_TILES = 8;
  localparam logic [5:0] NODE_ID = 6'd1;
  localparam int         CFG_W = N_TILES + 440;

  int seed;

  initial begin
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

  // clocks and resets
  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;
  logic ring_rst_n;
  logic ring_hs_rst_n;
  logic core_rst_n;

  always #5.0 ring_clk = !ring_clk;
  always #0.5555 core_clk = !core_clk;

  // ring side
  logic               ring_in_valid;
  logic               ring_in_ready;
  logic [47:0]        ring_in_data;
  logic               ring_out_valid;
  logic               ring_out_ready;
  logic [47:0]        ring_out_data;

  // crossings
  logic               update_req;
  logic [CFG_W-1:0]   update_data;
  logic               update_ack;
  logic               reload_req;
  logic               stat_req;
  logic [7:0]         stat_addr;
  logic               stat_ack;
  logic [31:0]        stat_data;
  logic [1:0]         error_req;
  logic [1:0]         error_ack;

  // core side
  logic               tag_valid;
  logic               tag_set;
  logic               emitted_valid;
  logic               emitted_set;
  logic               loaded;
  logic               active;
  logic [N_TILES-1:0] tile_enable;
  logic [191:0]       weight;
  logic [127:0]       budget_0;
  logic [127:0]       budget_1;
  logic [119:0]       mb_0;
  logic [119:0]       mb_1;
  logic [N_TILES-1:0] st_done;
  logic [N_TILES-1:0] st_cut;
  logic [N_TILES-1:0] st_decision;
  logic [N_TILES-1:0] st_busy;
  logic               beat_dropped;
  logic               emitted;
  logic               format_error;
  logic               mb_error;

  ft_ring_node #(.N_TILES(N_TILES), .NODE_ID(NODE_ID)) dut (
    .clk             (ring_clk),
    .rst_n           (ring_rst_n),
    .handshake_rst_n (ring_hs_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_ready  (ring_out_ready),
    .ring_out_data   (ring_out_data),
    .update_req      (update_req),
    .update_data     (update_data),
    .update_ack      (update_ack),
    .reload_req      (reload_req),
    .stat_req        (stat_req),
    .stat_addr       (stat_addr),
    .stat_ack        (stat_ack),
    .stat_data       (stat_data),
    .error_req       (error_req),
    .error_ack       (error_ack)
  );

  ft_config #(.N_TILES(N_TILES)) u_config (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .update_req    (update_req),
    .update_data   (update_data),
    .update_ack    (update_ack),
    .reload_req    (reload_req),
    .tag_valid     (tag_valid),
    .tag_set       (tag_set),
    .emitted_valid (emitted_valid),
    .emitted_set   (emitted_set),
    .loaded        (loaded),
    .active        (active),
    .tile_enable   (tile_enable),
    .weight        (weight),
    .budget_0      (budget_0),
    .budget_1      (budget_1),
    .mb_0          (mb_0),
    .mb_1          (mb_1)
  );

  ft_status #(.N_TILES(N_TILES)) u_status (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .st_done      (st_done),
    .st_cut       (st_cut),
    .st_decision  (st_decision),
    .st_busy      (st_busy),
    .beat_dropped (beat_dropped),
    .emitted      (emitted),
    .format_error (format_error),
    .mb_error     (mb_error),
    .stat_req     (stat_req),
    .stat_addr    (stat_addr),
    .stat_ack     (stat_ack),
    .stat_data    (stat_data),
    .error_req    (error_req),
    .error_ack    (error_ack)
  );

  // failures
  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL %0t %s", $time, text);
  endfunction

  // register model
  logic [N_TILES-1:0] m_enable;
  logic [2:0]         m_error;
  logic [15:0]        m_budget [8];
  logic [14:0]        m_mb [8];
  logic [23:0]        m_weight [8];
  int                 takes;

  function automatic void model_reset();
    m_enable = '1;
    m_error = '0;
    for (int l = 0; l < 8; l++) begin
      m_budget[l] = 16'h0800;
      m_mb[l] = 15'h2D6B;
      m_weight[l] = 24'h101010;
    end
  endfunction

  // status counters as driven
  longint m_decisions [N_TILES];
  longint m_busy [N_TILES];
  longint m_blocks;
  longint m_cuts;
  longint m_dropped;
  longint m_precincts;

  function automatic void counters_reset();
    for (int t = 0; t < N_TILES; t++) begin
      m_decisions[t] = 0;
      m_busy[t] = 0;
    end
    m_blocks = 0;
    m_cuts = 0;
    m_dropped = 0;
    m_precincts = 0;
  endfunction

  function automatic logic [31:0] status_value(input logic [7:0] addr);
    if (addr >= 8'h20 && addr < 8'h20 + N_TILES) return 32'(m_decisions[addr - 8'h20]);
    if (addr >= 8'h28 && addr < 8'h28 + N_TILES) return 32'(m_busy[addr - 8'h28]);
    case (addr)
      8'h30: return 32'(m_blocks);
      8'h31: return 32'(m_cuts);
      8'h32: return 32'(m_dropped);
      8'h33: return 32'(m_precincts);
      default: return 32'd0;
    endcase
  endfunction

  // response the node must give to a message, applied to the model
  function automatic logic [47:0] expect_message(input logic [47:0] message);
    logic [1:0]  kind = message[47:46];
    logic [7:0]  addr = message[39:32];
    logic [31:0] value = message[31:0];
    logic [31:0] result = '0;
    bit          write;

    if (message[45:40] != NODE_ID || kind > 2'd1) begin
      return message;
    end
    write = kind == 2'd0;
    if (addr >= 8'h20 && addr <= 8'h33) begin
      result = status_value(addr);
    end else if (addr == 8'h00) begin
      result = 32'h4654_3101;
    end else if (addr == 8'h01) begin
      if (write) begin
        if ($countones(value[N_TILES-1:0]) >= 3) begin
          m_enable = value[N_TILES-1:0];
        end else begin
          m_error[0] = 1'b1;
        end
      end
      result = 32'(m_enable);
    end else if (addr == 8'h02) begin
      if (write) begin
        m_error = m_error & ~value[2:0];
      end
      result = 32'(m_error);
    end else if (addr == 8'h03) begin
      result = 32'(takes % 256);
    end else if (addr[7:3] == 5'h01) begin
      if (write) m_budget[addr[2:0]] = value[15:0];
      result = 32'(m_budget[addr[2:0]]);
    end else if (addr[7:3] == 5'h02) begin
      if (write) m_mb[addr[2:0]] = value[14:0];
      result = 32'(m_mb[addr[2:0]]);
    end else if (addr[7:3] == 5'h03) begin
      if (write) m_weight[addr[2:0]] = value[23:0];
      result = 32'(m_weight[addr[2:0]]);
    end
    return {2'd2, message[45:32], result};
  endfunction

  function automatic bit is_status(input logic [47:0] message);
    return message[45:40] == NODE_ID && message[47:46] <= 2'd1 && message[39:32] >= 8'h20 && message[39:32] <= 8'h33;
  endfunction

  // ring driver and monitor
  logic [47:0] send_queue [$];
  logic [47:0] expect_queue [$];
  int          valid_pct = 100;
  int          ready_pct = 100;
  int          status_open = 0;
  int          accepted = 0;
  int          delivered = 0;
  int          status_reads = 0;
  int          all_takes = 0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      // everything inside the node is lost
      expect_queue.delete();
      status_open = 0;
      model_reset();
      takes = 0;
    end

    if (ring_in_ready && !ring_rst_n) fail("ring_in_ready high with the logic in reset");

    if (ring_out_valid && ring_out_ready) begin
      logic [47:0] want;
      delivered++;
      if (expect_queue.size() == 0) begin
        fail($sformatf("unexpected message %h", ring_out_data));
      end else begin
        want = expect_queue.pop_front();
        if (ring_out_data !== want) fail($sformatf("message %h, expected %h", ring_out_data, want));
      end
    end

    if (ring_in_valid && ring_in_ready) begin
      if (status_open > 0) fail("message taken while a status read waits for the core");
      if (is_status(ring_in_data)) begin
        status_open++;
        status_reads++;
      end
      expect_queue.push_back(expect_message(ring_in_data));
      void'(send_queue.pop_front());
      accepted++;
    end

    ring_out_ready <= (random_range(0, 99) < ready_pct);
    if (!ring_in_valid || ring_in_ready) begin
      if (send_queue.size() > 0 && random_range(0, 99) < valid_pct) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= send_queue[0];
      end else begin
        ring_in_valid <= 1'b0;
        ring_in_data <= {random_word(), 16'(random_word())};
      end
    end
  end

  // A status response leaves the queue head; the next message may be taken after it is in the output register.
  always @(posedge ring_clk) begin
    if (ring_rst_n && dut.pop && dut.head_status) begin
      status_open = (status_open > 0) ? status_open - 1 : 0;
    end
  end

  // updates the core has taken
  logic ack_before;

  always @(posedge core_clk) begin
    ack_before <= update_ack;
    if (update_ack && !ack_before) begin
      takes++;
      all_takes++;
    end
  end

  // status pulses
  bit pulses_on = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      counters_reset();
      st_done <= '0;
      st_cut <= '0;
      st_decision <= '0;
      st_busy <= '0;
      beat_dropped <= 1'b0;
      emitted <= 1'b0;
    end else begin
      for (int t = 0; t < N_TILES; t++) begin
        m_decisions[t] += st_decision[t];
        m_busy[t] += st_busy[t];
        m_blocks += st_done[t];
        m_cuts += st_done[t] && st_cut[t];
      end
      m_dropped += beat_dropped;
      m_precincts += emitted;
      if (pulses_on) begin
        st_done <= N_TILES'(random_word()) & N_TILES'(random_word());
        st_cut <= N_TILES'(random_word());
        st_decision <= N_TILES'(random_word());
        st_busy <= N_TILES'(random_word());
        beat_dropped <= 1'(random_word());
        emitted <= 1'(random_word());
      end else begin
        st_done <= '0;
        st_cut <= '0;
        st_decision <= '0;
        st_busy <= '0;
        beat_dropped <= 1'b0;
        emitted <= 1'b0;
      end
    end
  end

  // sequencing tasks
  function automatic logic [47:0] message(input int kind, input logic [5:0] node, input logic [7:0] addr,
                                          input logic [31:0] value);
    return {2'(kind), node, addr, value};
  endfunction

  task automatic drain();
    int guard = 0;
    while ((send_queue.size() > 0 || expect_queue.size() > 0) && guard < 20000) begin
      @(posedge ring_clk);
      guard++;
    end
    if (guard >= 20000) fail("ring traffic did not drain");
  endtask

  // wait until no update is in flight and the core has nothing left to take
  task automatic settle();
    int guard = 0;
    do begin
      repeat (8) @(posedge ring_clk);
      guard++;
    end while ((update_req || update_ack || reload_req || dut.dirty_q) && guard < 2000);
    if (guard >= 2000) fail("configuration update never completed");
  endtask

  task automatic access(input int kind, input logic [7:0] addr, input logic [31:0] value);
    send_queue.push_back(message(kind, NODE_ID, addr, value));
  endtask

  task automatic check_core_set();
    logic [127:0] budget;
    logic [119:0] mb;
    budget = active ? budget_1 : budget_0;
    mb = active ? mb_1 : mb_0;
    if (!loaded) fail("core configuration not loaded");
    if (tile_enable !== m_enable) fail($sformatf("core tile enable %h, ring %h", tile_enable, m_enable));
    for (int l = 0; l < 8; l++) begin
      if (budget[16*l +: 16] !== m_budget[l]) fail($sformatf("core budget[%0d] %h, ring %h", l, budget[16*l +: 16], m_budget[l]));
      if (mb[15*l +: 15] !== m_mb[l]) fail($sformatf("core mb[%0d] %h, ring %h", l, mb[15*l +: 15], m_mb[l]));
      if (weight[24*l +: 24] !== m_weight[l]) fail($sformatf("core weight[%0d] %h, ring %h", l, weight[24*l +: 24], m_weight[l]));
    end
  endtask

  task automatic read_everything();
    for (int a = 0; a < 64; a++) begin
      access(1, 8'(a), random_word());
    end
    drain();
  endtask

  task automatic random_traffic(input int count, input bit with_writes);
    for (int i = 0; i < count; i++) begin
      int roll = random_range(0, 9);
      logic [7:0] addr = 8'(random_range(0, 31));
      // EPOCH moves with updates in flight, so it is read only when the ring is quiet
      if (addr == 8'h03) addr = 8'h04;
      if (roll < 3) begin
        send_queue.push_back(message(random_range(0, 3), 6'(random_range(2, 63)), 8'(random_word()), random_word()));
      end else if (roll < 4) begin
        send_queue.push_back(message(random_range(2, 3), NODE_ID, 8'(random_word()), random_word()));
      end else if (roll < 7 || !with_writes) begin
        access(1, addr, random_word());
      end else if (addr == 8'h01) begin
        access(0, addr, (random_range(0, 3) == 0) ? 32'(3'b110) : random_word());
      end else if (addr != 8'h02) begin
        access(0, addr, random_word());
      end
    end
  endtask

  // resets as the synchronizer gives them
  task automatic pulse_ring_reset();
    @(negedge ring_clk);
    ring_hs_rst_n = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (random_range(1, 4)) @(negedge ring_clk);
    ring_hs_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (random_range(3, 20)) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // main sequence
  int start_cycle;
  int cycles;

  initial begin
    ring_rst_n = 1'b0;
    ring_hs_rst_n = 1'b0;
    core_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_out_ready = 1'b1;
    tag_valid = 1'b0;
    tag_set = 1'b0;
    emitted_valid = 1'b0;
    emitted_set = 1'b0;
    format_error = 1'b0;
    mb_error = 1'b0;
    model_reset();
    counters_reset();
    takes = 0;
    repeat (3) @(negedge ring_clk);
    core_rst_n = 1'b1;
    ring_hs_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // reset values, and the first update taken by the core
    settle();
    if (takes != 1) fail($sformatf("%0d updates after the resets, expected 1", takes));
    read_everything();
    check_core_set();

    // programming under random valid and back-pressure
    valid_pct = 60;
    ready_pct = 60;
    random_traffic(400, 1'b1);
    drain();
    settle();
    check_core_set();
    access(1, 8'h03, 0);
    drain();

    // full rate: one message a cycle
    valid_pct = 100;
    ready_pct = 100;
    random_traffic(10, 1'b0);
    drain();
    for (int i = 0; i < 200; i++) begin
      send_queue.push_back(message(3, 6'd9, 8'(i), random_word()));
    end
    start_cycle = accepted;
    cycles = 0;
    while (send_queue.size() > 0) begin
      @(posedge ring_clk);
      cycles++;
    end
    drain();
    $display("FIGURE ring_messages_per_cycle %0.3f", 200.0 / real'(cycles));
    if (cycles > 203) fail($sformatf("200 messages took %0d ring cycles", cycles));

    // an update waits while the free set still has precincts
    settle();
    for (int i = 0; i < 2; i++) begin
      @(negedge core_clk);
      tag_valid = 1'b1;
      tag_set = active;
    end
    @(negedge core_clk);
    tag_valid = 1'b0;
    // the first write goes into the free set at once, the second, close behind it, must wait for the old set
    access(0, 8'h08, 32'h1111);
    access(0, 8'h09, 32'h2222);
    drain();
    repeat (20) @(posedge ring_clk);
    if (!update_req) fail("second update not waiting");
    if ((active ? budget_1[31:16] : budget_0[31:16]) === 16'h2222) fail("update taken with precincts of its set in flight");
    for (int i = 0; i < 2; i++) begin
      @(negedge core_clk);
      emitted_valid = 1'b1;
      emitted_set = !active;
    end
    @(negedge core_clk);
    emitted_valid = 1'b0;
    settle();
    check_core_set();

    // status counters
    pulses_on = 1'b1;
    repeat (300) @(posedge core_clk);
    pulses_on = 1'b0;
    repeat (4) @(posedge core_clk);
    valid_pct = 70;
    ready_pct = 70;
    for (int a = 8'h20; a <= 8'h35; a++) begin
      access(random_range(0, 1), 8'(a), random_word());
      send_queue.push_back(message(0, 6'd7, 8'(a), random_word()));
    end
    drain();

    // error flags: refused enable, format and M_b events, write one to clear
    access(0, 8'h01, 32'h3);
    access(1, 8'h02, 0);
    drain();
    @(negedge core_clk);
    format_error = 1'b1;
    @(negedge core_clk);
    format_error = 1'b0;
    repeat (12) @(posedge ring_clk);
    m_error[1] = 1'b1;
    access(1, 8'h02, 0);
    drain();
    @(negedge core_clk);
    mb_error = 1'b1;
    @(negedge core_clk);
    mb_error = 1'b0;
    repeat (12) @(posedge ring_clk);
    m_error[2] = 1'b1;
    access(1, 8'h02, 0);
    access(0, 8'h02, 32'h5);
    access(0, 8'h02, 32'h2);
    drain();
    if (m_error != 3'b000) fail("error flags not cleared");

    // core reset alone: the core reloads the programmed set
    random_traffic(60, 1'b1);
    drain();
    settle();
    pulse_core_reset();
    if (loaded) fail("core loaded straight after its reset");
    settle();
    check_core_set();
    read_everything();

    // core reset in the middle of an update
    access(0, 8'h10, 32'h1234);
    drain();
    repeat (random_range(0, 3)) @(posedge ring_clk);
    pulse_core_reset();
    settle();
    check_core_set();

    // ring reset alone: reset values reach the core as one update, with no write after the reset
    random_traffic(40, 1'b1);
    drain();
    settle();
    random_traffic(40, 1'b0);
    pulse_ring_reset();
    drain();
    settle();
    check_core_set();
    read_everything();

    // and once more with writes in flight across the reset
    random_traffic(40, 1'b1);
    pulse_ring_reset();
    drain();
    settle();
    check_core_set();
    read_everything();

    repeat (20) @(posedge ring_clk);
    $display("FIGURE ring_messages_checked %0d", delivered);
    $display("FIGURE ring_status_reads %0d", status_reads);
    $display("FIGURE ring_updates_taken %0d", all_takes);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d)", errors);
    end
    $finish;
  end

  initial begin
    #4ms;
    fail("watchdog");
    $finish;
  end

endmodule
