// Shared definitions of the cluster and tile testbenches
`ifndef FERGANA_TB_PKG_SV
`define FERGANA_TB_PKG_SV

package fergana_tb_pkg;

  // ring message types
  localparam logic [1:0] RING_WRITE = 2'd0;
  localparam logic [1:0] RING_READ = 2'd1;
  localparam logic [1:0] RING_RESPONSE = 2'd2;
  localparam logic [1:0] RING_OTHER = 2'd3;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_TILE_ENABLE = 8'h01;
  localparam logic [7:0] REG_ERROR = 8'h02;
  localparam logic [7:0] REG_EPOCH = 8'h03;
  localparam logic [7:0] REG_BUDGET = 8'h08;
  localparam logic [7:0] REG_MB = 8'h10;
  localparam logic [7:0] REG_WEIGHT = 8'h18;
  localparam logic [7:0] REG_DECISIONS = 8'h20;
  localparam logic [7:0] REG_BUSY = 8'h28;
  localparam logic [7:0] REG_BLOCKS = 8'h30;
  localparam logic [7:0] REG_CUTS = 8'h31;
  localparam logic [7:0] REG_DROPPED = 8'h32;
  localparam logic [7:0] REG_PRECINCTS = 8'h33;

  localparam logic [31:0] ID_VALUE = 32'h4654_3101;
  localparam logic [31:0] BUDGET_RESET = 32'h0000_0800;
  localparam logic [31:0] MB_RESET = 32'h0000_2D6B;
  localparam logic [31:0] WEIGHT_RESET = 32'h0010_1010;

  // request operations on the readback chain
  localparam logic [2:0] OP_THRESH = 3'd1;
  localparam logic [2:0] OP_FINAL = 3'd2;
  localparam logic [2:0] OP_INFO = 3'd3;
  localparam logic [2:0] OP_DATA = 3'd4;

  function automatic logic [47:0] ring_message(logic [1:0] kind, logic [5:0] node, logic [7:0] address, logic [31:0] data);
    return {kind, node, address, data};
  endfunction

  function automatic string ring_text(logic [47:0] message);
    string kinds[4] = '{"write", "read", "response", "other"};
    return $sformatf("%s node %0d reg 0x%02h data 0x%08h", kinds[message[47:46]], message[45:40], message[39:32],
                     message[31:0]);
  endfunction

  function automatic int count_ones(logic [31:0] value);
    int ones = 0;
    for (int i = 0; i < 32; i++)
      ones += value[i];
    return ones;
  endfunction

  // Blocks of a precinct descriptor: a slot wider than 32 columns has a right block
  function automatic int precinct_blocks(logic [63:0] descriptor);
    int blocks = 0;
    int width;
    for (int slot = 0; slot < 3; slot++) begin
      width = descriptor[19 + 13 * slot +: 7];
      if (width > 0)
        blocks += (width > 32) ? 2 : 1;
    end
    return blocks;
  endfunction

  // Data beats that a precinct descriptor announces
  function automatic int precinct_beats(logic [63:0] descriptor);
    int beats = 0;
    int width;
    int height;
    for (int slot = 0; slot < 3; slot++) begin
      width = descriptor[19 + 13 * slot +: 7];
      height = descriptor[26 + 13 * slot +: 6];
      beats += width * ((height + 3) / 4);
    end
    return beats;
  endfunction

  // Key=value summary of a generated case
  class case_summary;
    string values[string];
    string path;

    function bit read(string file);
      int fd;
      string line;
      int equals;
      path = file;
      fd = $fopen(file, "r");
      if (fd == 0)
        return 0;
      while (!$feof(fd)) begin
        line = "";
        void'($fgets(line, fd));
        while (line.len() > 0 && (line.getc(line.len() - 1) == "\n" || line.getc(line.len() - 1) == "\r"))
          line = line.substr(0, line.len() - 2);
        equals = -1;
        for (int i = 0; i < line.len(); i++)
          if (equals < 0 && line.getc(i) == "=")
            equals = i;
        if (equals > 0)
          values[line.substr(0, equals - 1)] = line.substr(equals + 1, line.len() - 1);
      end
      $fclose(fd);
      return 1;
    endfunction

    function bit has(string key);
      return values.exists(key);
    endfunction

    function longint number(string key);
      if (!values.exists(key)) begin
        $display("ERROR: %s has no key %s", path, key);
        return -1;
      end
      return values[key].atoi();
    endfunction

    function string text(string key);
      return values.exists(key) ? values[key] : "";
    endfunction
  endclass

endpackage

`endif
