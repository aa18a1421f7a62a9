// Load unit. The chain register passes every beat east one cycle later, and the beats that carry this tile's
// number are taken off: a descriptor opens a block in the next free bank, and data beats are written into that
// bank at {stripe, column}. The magnitudes are ORed on the way in, so P is known in the cycle after the last beat.
module t1_load (
  input  logic        clk,
  input  logic        load_clk,
  input  logic        rst_n,
  input  logic [2:0]  tile_id,

  // load chain
  input  logic        ld_in_valid,
  input  logic        ld_in_desc,
  input  logic [2:0]  ld_in_tile,
  input  logic [63:0] ld_in_data,
  output logic        ld_out_valid,
  output logic        ld_out_desc,
  output logic [2:0]  ld_out_tile,
  output logic [63:0] ld_out_data,

  // block table
  output logic        desc_valid,
  output logic [30:0] desc_data,
  output logic        desc_bank,
  output logic        loaded_valid,
  output logic [4:0]  loaded_planes,

  // coefficient buffer
  output logic        write_en,
  output logic        write_bank,
  output logic [7:0]  write_addr,
  output logic [63:0] write_data,

  // clock gate
  output logic        active
);

  // chain register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_out_valid <= 1'b0;
    end else begin
      ld_out_valid <= ld_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    ld_out_desc <= ld_in_desc;
    ld_out_tile <= ld_in_tile;
    ld_out_data <= ld_in_data;
  end

  // beats of this tile
  logic        mine;
  logic        filling;
  logic        finishing;
  logic        next_bank;
  logic        block_bank;
  logic [4:0]  last_column;
  logic [2:0]  last_stripe;
  logic [4:0]  column;
  logic [2:0]  stripe;
  logic [14:0] magnitude_or;
  logic [14:0] beat_magnitude;
  logic        beat;
  logic [2:0]  desc_last_stripe;

  assign mine = ld_out_valid && ld_out_tile == tile_id;
  assign desc_valid = mine && ld_out_desc;
  assign desc_data = ld_out_data[30:0];
  assign desc_bank = next_bank;
  assign beat = mine && !ld_out_desc && filling;
  assign beat_magnitude = ld_out_data[14:0] | ld_out_data[30:16] | ld_out_data[46:32] | ld_out_data[62:48];
  assign desc_last_stripe = 3'((ld_out_data[10:6] - 5'd1) >> 2);

  always_ff @(posedge load_clk) begin
    if (!rst_n) begin
      filling <= 1'b0;
      finishing <= 1'b0;
      next_bank <= 1'b0;
    end else begin
      finishing <= 1'b0;
      if (desc_valid) begin
        filling <= 1'b1;
        next_bank <= !next_bank;
      end else if (beat && column == last_column && stripe == last_stripe) begin
        filling <= 1'b0;
        finishing <= 1'b1;
      end
    end
  end

  always_ff @(posedge load_clk) begin
    if (desc_valid) begin
      block_bank <= next_bank;
      last_column <= ld_out_data[4:0] - 5'd1;
      last_stripe <= desc_last_stripe;
      column <= '0;
      stripe <= '0;
      magnitude_or <= '0;
    end else if (beat) begin
      magnitude_or <= magnitude_or | beat_magnitude;
      if (column == last_column) begin
        column <= '0;
        stripe <= stripe + 3'd1;
      end else begin
        column <= column + 5'd1;
      end
    end
  end

  // bank write
  assign write_en = beat;
  assign write_bank = block_bank;
  assign write_addr = {stripe, column};
  assign write_data = ld_out_data;

  // planes of the loaded block
  always_comb begin
    loaded_planes = '0;
    for (int p = 0; p < 15; p++) begin
      if (magnitude_or[p]) begin
        loaded_planes = 5'(p + 1);
      end
    end
  end

  assign loaded_valid = finishing;
  assign active = mine || filling || finishing;

  one_block_at_a_time: assert property (@(posedge clk) disable iff (!rst_n) !(desc_valid && filling));
  no_stray_beat: assert property (@(posedge clk) disable iff (!rst_n)
    !(mine && !ld_out_desc && !filling));

endmodule
