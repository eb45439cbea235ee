// Behavioural model of fakeram7_64x256

module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] mem [0:63];

  // Stuck-bit injection for the BIST fault simulation only.
  reg         stuck_on;
  integer     stuck_bit;
  integer     stuck_value;
  reg [1023:0] stuck_macro;
  reg [1023:0] own_path;

  initial begin
    stuck_on    = 1'b0;
    stuck_bit   = 0;
    stuck_value = 0;
    own_path    = 0;
    if ($value$plusargs("stuck_macro=%s", stuck_macro)) begin
      $sformat(own_path, "%m");
      if (!$value$plusargs("stuck_bit=%d", stuck_bit))
        stuck_bit = 0;
      if (!$value$plusargs("stuck_value=%d", stuck_value))
        stuck_value = 0;
      stuck_on = path_has(own_path, stuck_macro);
      if (stuck_on)
        $display("fakeram7_64x256: bit %0d stuck at %0d in %m", stuck_bit, stuck_value);
    end
  end

  // find the plusarg text inside the instance path
  // A '*' in the text stands for any characters, so that a key such as
  // u_lane2.*fine_delay also finds a macro whose netlist renamed its parents.
  function path_has(input [1023:0] path, input [1023:0] key);
    integer path_len, key_len, start, index, part_start, part_len, found;
    reg match;
    begin
      path_len = 0;
      key_len = 0;
      for (index = 0; index < 128; index = index + 1) begin
        if (path[8*index +: 8] != 8'd0) path_len = index + 1;
        if (key[8*index +: 8] != 8'd0) key_len = index + 1;
      end

      // Strings are stored last character first, so the key is walked from its top
      // byte (the first character) down, one '*'-separated part at a time.
      path_has = (key_len > 0);
      found = path_len;
      part_start = key_len - 1;
      while (path_has && part_start >= 0) begin
        part_len = 0;
        while (part_start - part_len >= 0 && key[8*(part_start - part_len) +: 8] != "*")
          part_len = part_len + 1;
        if (part_len > 0) begin
          match = 1'b0;
          for (start = found - 1; start - part_len + 1 >= 0 && !match; start = start - 1) begin
            match = 1'b1;
            for (index = 0; index < part_len; index = index + 1)
              if (path[8*(start - index) +: 8] != key[8*(part_start - index) +: 8])
                match = 1'b0;
            if (match) found = start - part_len + 1;
          end
          if (!match) path_has = 1'b0;
        end
        part_start = part_start - part_len - 1;
      end
    end
  endfunction

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
        if (stuck_on)
          rd_out[stuck_bit] <= stuck_value[0];
      end
    end
  end

endmodule
