// Coefficient pin registers and skid FIFO. The pins go straight into flops, and coef_ready comes from a flop
// that looks only at the FIFO fill count, so neither the input nor the output budget of the west edge reaches
// past the first register. The ready threshold leaves room for the three beats that can still arrive after
// the count reaches it.
module ft_coef_skid #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        handshake_rst_n,

  input  logic        coef_valid,
  input  logic        coef_desc,
  input  logic        coef_last,
  input  logic [1:0]  coef_band,
  input  logic [63:0] coef_data,
  output logic        coef_ready,

  input  logic        open,

  output logic        head_valid,
  output logic        head_desc,
  output logic        head_last,
  output logic [1:0]  head_band,
  output logic [63:0] head_data,
  input  logic        pop
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int ENTRY_W = 68;

  // pin registers
  logic               edge_valid;
  logic               edge_taken;
  logic               edge_desc;
  logic               edge_last;
  logic [1:0]         edge_band;
  logic [63:0]        edge_data;
  logic               ready_q;

  always_ff @(posedge clk) begin
    edge_valid <= coef_valid;
    edge_desc <= coef_desc;
    edge_last <= coef_last;
    edge_band <= coef_band;
    edge_data <= coef_data;
    edge_taken <= ready_q;
  end

  // queue
  logic [ENTRY_W-1:0] store [DEPTH];
  logic [PTR_W-1:0]   wr_ptr;
  logic [PTR_W-1:0]   rd_ptr;
  logic [PTR_W:0]     fill;
  logic               push;
  logic               take;

  assign push = edge_valid && edge_taken;
  assign take = pop && head_valid;

  always_ff @(posedge clk) begin
    if (push) begin
      store[wr_ptr] <= {edge_desc, edge_last, edge_band, edge_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        wr_ptr <= wr_ptr + 1'b1;
      end
      if (take) begin
        rd_ptr <= rd_ptr + 1'b1;
      end
      fill <= fill + (PTR_W+1)'(push) - (PTR_W+1)'(take);
    end
  end

  assign head_valid = fill != '0;
  assign {head_desc, head_last, head_band, head_data} = store[rd_ptr];

  // ready from the fill count alone
  always_ff @(posedge clk) begin
    if (!handshake_rst_n || !rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= open && (fill <= (PTR_W+1)'(DEPTH - 3));
    end
  end

  assign coef_ready = ready_q;

  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> (fill != (PTR_W+1)'(DEPTH)));

endmodule
