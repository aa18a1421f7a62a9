// Record pool: two 64x28 macros form one store of 128 records, record r in macro r[0] at address r[6:1]. Each
// macro has a single port, taken in the order pass write, estimator access, readback read. Read data appears at
// the macro output after the second edge from the request; the requester registers it.
module t1_record_pool (
  input  logic        clk,
  input  logic        rst_n,

  // pass write from the estimator's event pipeline, always taken
  input  logic        pass_write,
  input  logic [6:0]  pass_record,
  input  logic [27:0] pass_data,

  // hull engine
  input  logic        engine_req,
  input  logic        engine_write,
  input  logic [6:0]  engine_record,
  input  logic [27:0] engine_data,
  output logic        engine_grant,

  // readback
  input  logic        read_req,
  input  logic [6:0]  read_record,
  output logic        read_grant,

  output logic [27:0] rdata_even,
  output logic [27:0] rdata_odd
);

  logic [1:0]  pool_ce;
  logic [1:0]  pool_we;
  logic [5:0]  pool_addr [2];
  logic [27:0] pool_wdata [2];
  logic [27:0] pool_rdata [2];
  logic        engine_blocked;
  logic        read_blocked;

  // port order
  assign engine_blocked = pass_write && pass_record[0] == engine_record[0];
  assign engine_grant = engine_req && !engine_blocked;
  assign read_blocked = (pass_write && pass_record[0] == read_record[0])
                     || (engine_req && engine_record[0] == read_record[0]);
  assign read_grant = read_req && !read_blocked;

  // macro input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_ce <= '0;
      pool_we <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        pool_ce[m] <= (pass_write && pass_record[0] == m[0])
                   || (engine_grant && engine_record[0] == m[0])
                   || (read_grant && read_record[0] == m[0]);
        pool_we[m] <= (pass_write && pass_record[0] == m[0])
                   || (engine_grant && engine_write && engine_record[0] == m[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (pass_write && pass_record[0] == m[0]) begin
        pool_addr[m] <= pass_record[6:1];
        pool_wdata[m] <= pass_data;
      end else if (engine_grant && engine_record[0] == m[0]) begin
        pool_addr[m] <= engine_record[6:1];
        pool_wdata[m] <= engine_data;
      end else if (read_grant && read_record[0] == m[0]) begin
        pool_addr[m] <= read_record[6:1];
      end
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_macro
    t1_sram_64x28 u_records (
      .clk   (clk),
      .ce    (pool_ce[m]),
      .we    (pool_we[m]),
      .addr  (pool_addr[m]),
      .wdata (pool_wdata[m]),
      .rdata (pool_rdata[m])
    );
  end

  granted_read_enables_macro: assert property (@(posedge clk) disable iff (!rst_n)
    read_grant |=> pool_ce[$past(read_record[0])] && !pool_we[$past(read_record[0])]);

  granted_engine_read_enables_macro: assert property (@(posedge clk) disable iff (!rst_n)
    engine_grant && !engine_write |=> pool_ce[$past(engine_record[0])] && !pool_we[$past(engine_record[0])]);

  assign rdata_even = pool_rdata[0];
  assign rdata_odd = pool_rdata[1];

endmodule
