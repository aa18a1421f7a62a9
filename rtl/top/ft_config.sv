// Core copy of the configuration. Two sets are kept, and precincts are counted per set from their descriptor to
// their emitted packet. An update from the ring node is written into the set not in effect once no precinct of
// that set is left, and that set then takes effect; the acknowledge waits until then. After a core reset we ask
// the node for a reload and keep the coefficient input closed until the first update has been taken.
module ft_config #(
  parameter int N_TILES = 8,
  parameter int CFG_W = N_TILES + 440
) (
  input  logic                clk,
  input  logic                rst_n,

  // update handshake with the ring node
  input  logic                update_req,
  input  logic [CFG_W-1:0]    update_data,
  output logic                update_ack,
  output logic                reload_req,

  // precinct accounting
  input  logic                tag_valid,
  input  logic                tag_set,
  input  logic                emitted_valid,
  input  logic                emitted_set,

  // set in effect, for the distributor
  output logic                loaded,
  output logic                active,
  output logic [N_TILES-1:0]  tile_enable,
  output logic [191:0]        weight,

  // both sets, for the packet side
  output logic [127:0]        budget_0,
  output logic [127:0]        budget_1,
  output logic [119:0]        mb_0,
  output logic [119:0]        mb_1
);

  localparam int MB_LSB = 128;
  localparam int WEIGHT_LSB = 248;
  localparam int ENABLE_LSB = 440;
  localparam int MAX_PRECINCTS = 8;

  // register reset values, in update bus order
  localparam logic [CFG_W-1:0] CFG_RESET = {
    {N_TILES{1'b1}},
    {8{24'h101010}},
    {8{15'h2D6B}},
    {8{16'h0800}}
  };

  logic              request;
  logic [CFG_W-1:0]  set_q   [2];
  logic [3:0]        count_q [2];
  logic              ack_q;
  logic              reload_q;
  logic              loaded_q;
  logic              active_q;
  logic              take;

  t1_sync u_request_sync (
    .clk (clk),
    .d   (update_req),
    .q   (request)
  );

  assign take = request && !ack_q && (count_q[!active_q] == 4'd0);

  // update into the free set, then switch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_q[0] <= CFG_RESET;
      set_q[1] <= CFG_RESET;
      active_q <= 1'b0;
      ack_q <= 1'b0;
      reload_q <= 1'b1;
      loaded_q <= 1'b0;
    end else begin
      if (take) begin
        set_q[!active_q] <= update_data;
        active_q <= !active_q;
        ack_q <= 1'b1;
        reload_q <= 1'b0;
        loaded_q <= 1'b1;
      end else if (!request) begin
        ack_q <= 1'b0;
      end
    end
  end

  // precincts per set
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!rst_n) begin
        count_q[s] <= '0;
      end else begin
        count_q[s] <= count_q[s] + 4'(tag_valid && tag_set == s[0]) - 4'(emitted_valid && emitted_set == s[0]);
      end
    end
  end

  assign update_ack = ack_q;
  assign reload_req = reload_q;
  assign loaded = loaded_q;
  assign active = active_q;
  assign tile_enable = set_q[active_q][ENABLE_LSB +: N_TILES];
  assign weight = set_q[active_q][WEIGHT_LSB +: 192];
  assign budget_0 = set_q[0][0 +: 128];
  assign budget_1 = set_q[1][0 +: 128];
  assign mb_0 = set_q[0][MB_LSB +: 120];
  assign mb_1 = set_q[1][MB_LSB +: 120];

  for (genvar s = 0; s < 2; s++) begin : g_count_check
    count_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      count_q[s] <= 4'(MAX_PRECINCTS) && !(emitted_valid && emitted_set == s[0] && count_q[s] == 4'd0));
  end

endmodule
