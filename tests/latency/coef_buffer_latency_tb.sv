// Read latency of the coefficient buffer, from the edge that takes rd_en to the edge that registers the word
`timescale 1ns/1ps

module coef_buffer_latency_tb;

  localparam int LIMIT = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic write_en = 1'b0;
  logic write_bank = 1'b0;
  logic [7:0] write_addr = '0;
  logic [63:0] write_data = '0;
  logic read_bank = 1'b0;
  logic rd_en = 1'b0;
  logic [7:0] rd_addr = '0;
  wire [63:0] rd_data;

  t1_coef_buffer dut (
    .clk(clk),
    .code_clk(clk),
    .rst_n(rst_n),
    .write_en(write_en),
    .write_bank(write_bank),
    .write_addr(write_addr),
    .write_data(write_data),
    .read_bank(read_bank),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data)
  );

  real period_ns = 1.111;
  int errors = 0;
  int latency = -1;
  longint cycle = 0;

  initial begin : clock
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      if (clk)
        cycle++;
    end
  end

  // a word that names its bank, fill and address
  function automatic logic [63:0] word(int fill, int address);
    logic [31:0] mixed = 32'(address) * 32'h9E37_79B1 ^ 32'(fill) * 32'h7F4A_7C15;
    return {mixed, 8'(fill), 8'(address), ~8'(address), 8'h5A};
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // words expected on rd_data, by the cycle at which they must stand
  logic [63:0] expected[longint];

  always @(posedge clk) begin
    #(period_ns * 0.1);
    if (latency > 0 && expected.exists(cycle)) begin
      if (rd_data !== expected[cycle])
        fail($sformatf("read data %016h, expected %016h", rd_data, expected[cycle]));
      expected.delete(cycle);
    end
  end

  task automatic drive_write(bit bank, int address, logic [63:0] data);
    write_en <= 1'b1;
    write_bank <= bank;
    write_addr <= 8'(address);
    write_data <= data;
  endtask

  task automatic drive_read(bit bank, int address);
    rd_en <= 1'b1;
    read_bank <= bank;
    rd_addr <= 8'(address);
  endtask

  task automatic idle();
    write_en <= 1'b0;
    rd_en <= 1'b0;
  endtask

  // One bank is read every cycle that the stream asks while the other is written with a new fill
  task automatic stream(bit bank, int fill_read, int fill_write);
    int address;
    for (int i = 0; i < 256; i++) begin
      @(posedge clk);
      #(period_ns * 0.2);
      idle();
      drive_write(!bank, i, word(fill_write, i));
      if ($urandom_range(3) != 0) begin
        address = $urandom_range(255);
        drive_read(bank, address);
        expected[cycle + 1 + latency] = word(fill_read, address);
      end
    end
    @(posedge clk);
    #(period_ns * 0.2);
    idle();
  endtask

  initial begin : main
    int address;
    longint issued;
    void'($urandom(7));
    repeat (5) @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b1;

    // both banks filled
    for (int bank = 0; bank < 2; bank++)
      for (int i = 0; i < 256; i++) begin
        @(posedge clk);
        #(period_ns * 0.2);
        drive_write(bank, i, word(bank, i));
      end
    @(posedge clk);
    #(period_ns * 0.2);
    idle();
    repeat (3) @(posedge clk);

    // single reads: the first edge after the one that took rd_en at which the word stands
    for (int trial = 0; trial < 8; trial++) begin
      address = (37 * trial + 11) % 256;
      @(posedge clk);
      #(period_ns * 0.2);
      drive_read(trial % 2, address);
      @(posedge clk);
      issued = cycle;
      #(period_ns * 0.2);
      idle();
      for (int wait_cycles = 1; wait_cycles <= 8; wait_cycles++) begin
        @(posedge clk);
        #(period_ns * 0.1);
        if (rd_data === word(trial % 2, address)) begin
          if (latency < 0)
            latency = int'(cycle - issued);
          else if (latency != cycle - issued)
            fail($sformatf("read of %0d came after %0d cycles, earlier reads after %0d", address, cycle - issued, latency));
          break;
        end
        if (wait_cycles == 8)
          fail($sformatf("read of bank %0d address %0d never came", trial % 2, address));
      end
      repeat (2) @(posedge clk);
    end

    // back-to-back reads of one bank while the load side rewrites the other, then swapped
    if (latency > 0) begin
      stream(0, 0, 2);
      stream(1, 2, 3);
      stream(0, 3, 4);
      repeat (LIMIT + 2) @(posedge clk);
      if (expected.size() != 0)
        fail($sformatf("%0d reads were never checked", expected.size()));
    end

    $display("FIGURE coef_read_latency_cycles %0d", latency);
    if (latency < 1 || latency > LIMIT)
      fail($sformatf("read latency %0d cycles, the limit is %0d", latency, LIMIT));
    if (errors == 0)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL: %0d errors", errors);
    $finish;
  end

  initial begin : watchdog
    #100000;
    $display("LATENCY FAIL: watchdog");
    $finish;
  end

endmodule
