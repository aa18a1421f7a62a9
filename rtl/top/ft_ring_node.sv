// Register ring node in ring_clk. Messages enter a two-entry queue and leave through one output register, one a
// cycle; reads and writes addressed to this node are replaced by their response, everything else passes on in
// order. Status reads wait at the head of the queue for the core's answer, and the input is closed while one is
// queued. The configuration registers are copied into a snapshot that is offered to the core by a four-phase
// handshake after every accepted write, after our own reset and when the core asks for a reload.
module ft_ring_node #(
  parameter int         N_TILES = 8,
  parameter logic [5:0] NODE_ID = 6'd1,
  parameter int         CFG_W = N_TILES + 440
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                handshake_rst_n,

  // ring
  input  logic                ring_in_valid,
  output logic                ring_in_ready,
  input  logic [47:0]         ring_in_data,
  output logic                ring_out_valid,
  input  logic                ring_out_ready,
  output logic [47:0]         ring_out_data,

  // configuration updates to the core
  output logic                update_req,
  output logic [CFG_W-1:0]    update_data,
  input  logic                update_ack,
  input  logic                reload_req,

  // status reads from the core
  output logic                stat_req,
  output logic [7:0]          stat_addr,
  input  logic                stat_ack,
  input  logic [31:0]         stat_data,

  // error events from the core (bit 0 input format, bit 1 M_b)
  input  logic [1:0]          error_req,
  output logic [1:0]          error_ack
);

  localparam logic [31:0] ID_VALUE = 32'h4654_3101;
  localparam logic [1:0]  TYPE_WRITE = 2'd0;
  localparam logic [1:0]  TYPE_READ = 2'd1;
  localparam logic [1:0]  TYPE_RESPONSE = 2'd2;

  // crossings from the core
  logic       ack_seen;
  logic       reload_seen;
  logic       stat_ack_seen;
  logic [1:0] error_seen;

  t1_sync u_update_ack_sync (
    .clk (clk),
    .d   (update_ack),
    .q   (ack_seen)
  );

  t1_sync u_reload_sync (
    .clk (clk),
    .d   (reload_req),
    .q   (reload_seen)
  );

  t1_sync u_stat_ack_sync (
    .clk (clk),
    .d   (stat_ack),
    .q   (stat_ack_seen)
  );

  for (genvar b = 0; b < 2; b++) begin : g_error_sync
    t1_sync u_error_sync (
      .clk (clk),
      .d   (error_req[b]),
      .q   (error_seen[b])
    );
  end

  // message classes
  function automatic logic is_mine(input logic [7:0] route);
    return route[5:0] == NODE_ID && (route[7:6] == TYPE_WRITE || route[7:6] == TYPE_READ);
  endfunction

  function automatic logic is_status(input logic [15:0] route);
    return is_mine(route[15:8]) && route[7:0] >= 8'h20 && route[7:0] <= 8'h33;
  endfunction

  // input queue
  logic [47:0] queue_q  [2];
  logic [1:0]  status_q;
  logic [1:0]  fill_q;
  logic        ready_q;
  logic        push;
  logic        pop;
  logic [47:0] head;
  logic        head_valid;
  logic        head_status;

  assign push = ring_in_valid && ready_q;
  assign head = queue_q[0];
  assign head_valid = fill_q != 2'd0;
  assign head_status = status_q[0];

  logic [1:0] fill_next;
  logic       status_next;

  always_comb begin
    fill_next = fill_q + 2'(push) - 2'(pop);
    status_next = push && is_status(ring_in_data[47:32]);
    if (fill_q == 2'd2 && !pop) begin
      status_next = status_next || status_q[0] || status_q[1];
    end else if (fill_q == 2'd2 || (fill_q == 2'd1 && !pop)) begin
      status_next = status_next || (pop ? status_q[1] : status_q[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q <= '0;
      status_q <= '0;
    end else begin
      fill_q <= fill_next;
      if (pop) begin
        status_q[0] <= (fill_q == 2'd2) ? status_q[1] : (push && is_status(ring_in_data[47:32]));
        status_q[1] <= (fill_q == 2'd2) && push && is_status(ring_in_data[47:32]);
      end else if (push) begin
        status_q[fill_q[0]] <= is_status(ring_in_data[47:32]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      queue_q[0] <= (fill_q == 2'd2) ? queue_q[1] : ring_in_data;
      queue_q[1] <= ring_in_data;
    end else if (push) begin
      queue_q[fill_q[0]] <= ring_in_data;
    end
  end

  // A status access anywhere in the queue closes the input until the core has answered it.
  always_ff @(posedge clk) begin
    if (!handshake_rst_n || !rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= fill_next != 2'd2 && !status_next;
    end
  end

  assign ring_in_ready = ready_q;

  // registers
  logic [N_TILES-1:0] enable_q;
  logic [2:0]         error_q;
  logic [7:0]         epoch_q;
  logic [15:0]        budget_q [8];
  logic [14:0]        mb_q     [8];
  logic [23:0]        weight_q [8];
  logic [1:0]         error_ack_q;

  // access decode at the head
  logic [1:0]  head_type;
  logic [7:0]  head_addr;
  logic [31:0] head_value;
  logic        head_mine;
  logic        head_write;
  logic [2:0]  head_index;
  logic        enable_write;
  logic        enable_refused;
  logic        budget_write;
  logic        mb_write;
  logic        weight_write;
  logic        error_write;
  logic        config_write;
  logic [3:0]  enable_count;
  logic [2:0]  error_set;
  logic [2:0]  error_next;
  logic [31:0] read_value;

  assign head_type = head[47:46];
  assign head_addr = head[39:32];
  assign head_value = head[31:0];
  assign head_index = head_addr[2:0];
  assign head_mine = is_mine(head[47:40]);
  assign head_write = head_mine && head_type == TYPE_WRITE && pop;

  always_comb begin
    enable_count = '0;
    for (int t = 0; t < N_TILES; t++) begin
      enable_count = enable_count + 4'(head_value[t]);
    end
  end

  assign enable_write = head_write && head_addr == 8'h01;
  assign enable_refused = enable_write && enable_count < 4'd3;
  assign budget_write = head_write && head_addr[7:3] == 5'h01;
  assign mb_write = head_write && head_addr[7:3] == 5'h02;
  assign weight_write = head_write && head_addr[7:3] == 5'h03;
  assign error_write = head_write && head_addr == 8'h02;
  assign config_write = (enable_write && !enable_refused) || budget_write || mb_write || weight_write;

  // error flags: events win over a clear in the same cycle
  always_comb begin
    error_set = {error_seen[1] && !error_ack_q[1], error_seen[0] && !error_ack_q[0], enable_refused};
    error_next = error_q;
    if (error_write) begin
      error_next = error_next & ~head_value[2:0];
    end
    error_next = error_next | error_set;
  end

  // value after the access
  always_comb begin
    read_value = '0;
    case (head_addr[7:3])
      5'h00: begin
        case (head_index)
          3'd0: read_value = ID_VALUE;
          3'd1: read_value = 32'((enable_write && !enable_refused) ? head_value[N_TILES-1:0] : enable_q);
          3'd2: read_value = 32'(error_next);
          3'd3: read_value = 32'(epoch_q);
          default: read_value = '0;
        endcase
      end
      5'h01: read_value = 32'(budget_write ? head_value[15:0] : budget_q[head_index]);
      5'h02: read_value = 32'(mb_write ? head_value[14:0] : mb_q[head_index]);
      5'h03: read_value = 32'(weight_write ? head_value[23:0] : weight_q[head_index]);
      default: read_value = '0;
    endcase
  end

  // status read handshake
  logic stat_req_q;
  logic stat_done;

  assign stat_done = head_valid && head_status && stat_req_q && stat_ack_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_req_q <= 1'b0;
      stat_addr <= '0;
    end else if (stat_done) begin
      stat_req_q <= 1'b0;
    end else if (head_valid && head_status && !stat_req_q && !stat_ack_seen) begin
      stat_req_q <= 1'b1;
      stat_addr <= head_addr;
    end
  end

  assign stat_req = stat_req_q;

  // output register
  logic        out_free;
  logic [47:0] out_message;

  assign out_free = !ring_out_valid || ring_out_ready;
  assign pop = head_valid && out_free && (!head_status || stat_done);

  always_comb begin
    out_message = head;
    if (head_mine) begin
      out_message[47:46] = TYPE_RESPONSE;
      out_message[31:0] = head_status ? stat_data : read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!handshake_rst_n || !rst_n) begin
      ring_out_valid <= 1'b0;
    end else if (out_free) begin
      ring_out_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      ring_out_data <= out_message;
    end
  end

  // register writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= '1;
      error_q <= '0;
      // follow the request through reset, so an event already counted is not flagged again afterwards
      error_ack_q <= error_seen;
      for (int l = 0; l < 8; l++) begin
        budget_q[l] <= 16'h0800;
        mb_q[l] <= 15'h2D6B;
        weight_q[l] <= 24'h101010;
      end
    end else begin
      error_q <= error_next;
      error_ack_q <= error_seen;
      if (enable_write && !enable_refused) begin
        enable_q <= head_value[N_TILES-1:0];
      end
      if (budget_write) begin
        budget_q[head_index] <= head_value[15:0];
      end
      if (mb_write) begin
        mb_q[head_index] <= head_value[14:0];
      end
      if (weight_write) begin
        weight_q[head_index] <= head_value[23:0];
      end
    end
  end

  assign error_ack = error_ack_q;

  // configuration update
  logic update_req_q;
  logic dirty_q;
  logic start;

  assign start = !update_req_q && !ack_seen && (dirty_q || config_write || reload_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_req_q <= 1'b0;
      dirty_q <= 1'b1;
      epoch_q <= '0;
    end else begin
      if (start) begin
        update_req_q <= 1'b1;
      end else if (update_req_q && ack_seen) begin
        update_req_q <= 1'b0;
        epoch_q <= epoch_q + 8'd1;
      end
      if (config_write) begin
        dirty_q <= !start;
      end else if (start) begin
        dirty_q <= 1'b0;
      end
    end
  end

  // The snapshot has no reset, so a ring reset cannot change the data under a request the core still sees.
  always_ff @(posedge clk) begin
    if (start) begin
      update_data[440 +: N_TILES] <= (enable_write && !enable_refused) ? head_value[N_TILES-1:0] : enable_q;
      for (int l = 0; l < 8; l++) begin
        update_data[16*l +: 16] <= (budget_write && head_index == 3'(l)) ? head_value[15:0] : budget_q[l];
        update_data[128 + 15*l +: 15] <= (mb_write && head_index == 3'(l)) ? head_value[14:0] : mb_q[l];
        update_data[248 + 24*l +: 24] <= (weight_write && head_index == 3'(l)) ? head_value[23:0] : weight_q[l];
      end
    end
  end

  assign update_req = update_req_q;

endmodule
