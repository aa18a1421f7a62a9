// Scan shift bench; scripts/scan_shift.py fills in the chain table and the design instance
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = @CHAINS@;
  localparam int CLOCKS = @CLOCKS@;
  localparam int LENGTH [CHAINS] = '{@LENGTHS@};
  localparam bit INVERT [CHAINS] = '{@INVERTS@};
  localparam int CLOCK_OF [CHAINS] = '{@CLOCK_OF@};
  localparam string CLOCK_NAME [CLOCKS] = '{@CLOCK_NAMES@};
  localparam realtime PERIOD [CLOCKS] = '{@PERIODS@};
  localparam int SHIFTS [CLOCKS] = '{@SHIFTS@};

  logic [CLOCKS-1:0] clock = '0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  int finished = 0;
  int failed = 0;

  // clocks
  for (genvar k = 0; k < CLOCKS; k++) begin : g_clock
    initial forever #(PERIOD[k] / 2) clock[k] = ~clock[k];
  end

@DUT@

  // Each chain takes one new bit before every rising edge of its clock and is read at the falling
  // edge. After n edges the output must show the bit taken at edge n - L + 1, inverted when the
  // chain holds an odd number of inversions.
  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    localparam int K = CLOCK_OF[c];
    localparam int L = LENGTH[c];
    bit sent [];
    logic [31:0] lfsr;
    logic expected;
    int compared = 0;
    int mismatches = 0;
    int unknown = 0;
    int first_bad = -1;

    initial begin
      sent = new[SHIFTS[K] + 2];
      lfsr = 32'h1ace_b00c ^ (c * 32'h9e37_79b9) | 32'd1;
      sent[1] = lfsr[0];
      scan_in[c] = sent[1];

      for (int edges = 1; edges <= SHIFTS[K]; edges++) begin
        @(negedge clock[K]);
        if (edges >= L) begin
          expected = sent[edges - L + 1] ^ INVERT[c];
          compared++;
          if ($isunknown(scan_out[c]) || scan_out[c] !== expected) begin
            if ($isunknown(scan_out[c])) unknown++;
            else mismatches++;
            if (first_bad < 0) begin
              first_bad = edges;
              $display("chain %0d: edge %0d out %b, expected %b", c, edges, scan_out[c], expected);
            end
          end
        end
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        sent[edges + 1] = lfsr[0];
        scan_in[c] = lfsr[0];
      end

      if (compared <= L || mismatches || unknown) failed++;
      $display("CHAIN %0d clock %s length %0d invert %0d shifts %0d compared %0d mismatches %0d unknown %0d first_bad %0d %s",
               c, CLOCK_NAME[K], L, INVERT[c], SHIFTS[K], compared, mismatches, unknown, first_bad,
               (compared > L && mismatches == 0 && unknown == 0) ? "PASS" : "FAIL");
      finished++;
    end
  end

  initial begin
    wait (finished == CHAINS);
    if (failed) $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    else $display("SCAN PASS");
    $finish;
  end

  // watchdog: every chain must finish within its shifts and a few periods
  initial begin
    realtime limit;
    limit = 0;
    for (int k = 0; k < CLOCKS; k++) limit = (SHIFTS[k] + 4) * PERIOD[k] > limit ? (SHIFTS[k] + 4) * PERIOD[k] : limit;
    #(limit);
    $display("SCAN FAIL: watchdog at %0t, %0d of %0d chains finished", $realtime, finished, CHAINS);
    $finish;
  end

endmodule
