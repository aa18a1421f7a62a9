// Reads a run of consecutive records through the pool's readback port, one a cycle when granted, and returns
// them in order three cycles after each grant. An abort drops everything still in flight.
module t1_record_reader (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [6:0]  first,
  input  logic [5:0]  count,
  input  logic        abort,

  output logic        read_req,
  output logic [6:0]  read_record,
  input  logic        read_grant,
  input  logic [27:0] rdata_even,
  input  logic [27:0] rdata_odd,

  output logic        data_valid,
  output logic [27:0] data
);

  logic [5:0] left;
  logic [1:0] epoch;
  logic       issued_valid;
  logic       issued_odd;
  logic [1:0] issued_epoch;
  logic       read_valid;
  logic       read_odd;
  logic [1:0] read_epoch;

  assign read_req = left != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left <= '0;
      epoch <= '0;
      issued_valid <= 1'b0;
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      if (start) begin
        left <= count;
      end else if (abort) begin
        left <= '0;
      end else if (read_grant) begin
        left <= left - 6'd1;
      end
      if (abort) begin
        epoch <= epoch + 2'd1;
      end
      issued_valid <= read_req && read_grant && !abort;
      read_valid <= issued_valid;
      data_valid <= read_valid && read_epoch == epoch && !abort;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_record <= first;
    end else if (read_grant) begin
      read_record <= read_record + 7'd1;
    end
    issued_odd <= read_record[0];
    issued_epoch <= epoch;
    read_odd <= issued_odd;
    read_epoch <= issued_epoch;
    if (read_valid) begin
      data <= read_odd ? rdata_odd : rdata_even;
    end
  end

  // the word is taken in the cycle after the macro's read, two edges after the grant
  read_after_grant: assert property (@(posedge clk) disable iff (!rst_n)
    read_valid |-> $past(read_req && read_grant, 2));

endmodule
