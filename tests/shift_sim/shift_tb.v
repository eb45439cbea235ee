// Scan shift through every chain

`timescale 1ns/1ps

module shift_tb;

`ifdef SHIFT_TOP
  localparam integer CHAINS = 32;
`else
  localparam integer CHAINS = 8;
`endif
  localparam integer MAX_CYCLES = 4096;
  localparam integer WINDOW = 64;
  localparam real SHIFT_HALF = 2.5;
  localparam real SAMPLE_AHEAD = 0.5;
  localparam real TCK_HALF = 10.0;

  integer errors = 0;
  integer chain;
  integer index;

  // read the expected chains
  // Each table line is: chain, length in shift cycles, 1 if the chain inverts.
  reg [8*512-1:0] table_name;
  integer         table_file;
  integer         fields;
  integer         row_chain;
  integer         row_length;
  integer         row_inverting;
  integer         expected_length [0:CHAINS-1];
  integer         expected_inverting [0:CHAINS-1];
  integer         longest;
  integer         cycles;
  reg [3:0]       instruction;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      expected_length[chain] = -1;
    if (!$value$plusargs("table=%s", table_name))
      $fatal(1, "shift: FAIL, no +table given");
    table_file = $fopen(table_name, "r");
    if (table_file == 0)
      $fatal(1, "shift: FAIL, cannot open %0s", table_name);
    while (!$feof(table_file)) begin
      fields = $fscanf(table_file, "%d %d %d\n", row_chain, row_length, row_inverting);
      if (fields != 3)
        $fatal(1, "shift: FAIL, unreadable line in %0s", table_name);
      if (row_chain < 0 || row_chain >= CHAINS || expected_length[row_chain] != -1)
        $fatal(1, "shift: FAIL, chain %0d out of range or listed twice in %0s", row_chain, table_name);
      expected_length[row_chain] = row_length;
      expected_inverting[row_chain] = row_inverting;
    end
    $fclose(table_file);

    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (expected_length[chain] < 1)
        $fatal(1, "shift: FAIL, chain %0d missing from %0s", chain, table_name);
      if (expected_length[chain] > longest)
        longest = expected_length[chain];
    end

    // Shift two windows beyond the longest chain, so that every chain is checked
    // over at least 128 bits at its expected length.
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = longest + 2 * WINDOW;
    if (cycles > MAX_CYCLES)
      $fatal(1, "shift: FAIL, %0d cycles exceed the bench limit of %0d", cycles, MAX_CYCLES);
    if (!$value$plusargs("instruction=%h", instruction))
      instruction = 4'b0110;
  end

  // design in shift mode, functional inputs idle
  reg               shift_clock = 1'b0;
  reg               scan_en = 1'b0;
  reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

`ifdef SHIFT_TOP
  reg          tck = 1'b0;
  reg          trst_n = 1'b0;
  reg          tap_tms = 1'b1;
  reg          tap_tdi = 1'b0;
  wire         tap_tdo;
  wire [511:0] sym_out_data;
  wire [3:0]   sym_out_valid;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  cpr_top dut (
    .clk_core      (shift_clock),
    .rst_core_n    (1'b1),
    .sym_in_data   (512'd0),
    .sym_in_valid  (1'b0),
    .pilot_lo_i    (12'd0),
    .pilot_lo_q    (12'd0),
    .pilot_hi_i    (12'd0),
    .pilot_hi_q    (12'd0),
    .pilot_valid   (1'b0),
    .sym_out_data  (sym_out_data),
    .sym_out_valid (sym_out_valid),
    .clk_apb       (shift_clock),
    .rst_apb_n     (1'b1),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .tck           (tck),
    .trst_n        (trst_n),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // drive one TCK cycle
  task tap_step(input tms, input tdi);
    begin
      tap_tms = tms;
      tap_tdi = tdi;
      #TCK_HALF tck = 1'b1;
      #TCK_HALF tck = 1'b0;
    end
  endtask

  // load an instruction from Test-Logic-Reset and return to Run-Test/Idle
  task tap_load(input [3:0] code);
    begin
      repeat (5)
        tap_step(1'b1, 1'b0);
      tap_step(1'b0, 1'b0);
      tap_step(1'b1, 1'b0);
      tap_step(1'b1, 1'b0);
      tap_step(1'b0, 1'b0);
      tap_step(1'b0, 1'b0);
      for (index = 0; index < 4; index = index + 1)
        tap_step(index == 3, code[index]);
      tap_step(1'b1, 1'b0);
      tap_step(1'b0, 1'b0);
    end
  endtask
`else
  wire [127:0] sym_out_data;
  wire         sym_out_valid;
  wire         bist_fail;
  reg          test_mode = 1'b0;

  cpr_lane dut (
    .clk_core      (shift_clock),
    .rst_sync_n    (1'b1),
    .lane_on       (1'b0),
    .fine_delay    (7'd0),
    .sym_in_data   (128'd0),
    .sym_in_valid  (1'b0),
    .phase_data    (16'd0),
    .phase_valid   (1'b0),
    .sym_out_data  (sym_out_data),
    .sym_out_valid (sym_out_valid),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_mode     (1'b0),
    .bist_ce       (1'b0),
    .bist_we       (1'b0),
    .bist_addr     (6'd0),
    .bist_wbit     (1'b0),
    .bist_cmp      (1'b0),
    .bist_ebit     (1'b0),
    .bist_clear    (1'b0),
    .bist_fail     (bist_fail)
  );
`endif

  // One 31-bit LFSR for each chain, each from its own seed.
  reg [30:0]           lfsr [0:CHAINS-1];
  reg [MAX_CYCLES-1:0] sent [0:CHAINS-1];
  reg [MAX_CYCLES-1:0] seen [0:CHAINS-1];
  reg                  next_bit;
  integer              cycle;

  // Find where the sent sequence comes out. The first lag at which a window of
  // 64 sent bits matches is taken, in either polarity, and every later sample
  // must then match too. X never matches, so an unloaded chain finds no lag.
  integer measured;
  integer lag;
  integer mismatches;
  integer passed;
  string  failed_chains;
  reg     match_true;
  reg     match_inverted;
  reg     inverted;
  reg     expected_bit;

  initial begin
    #1.0;
    $display("shift: %0d chains, %0d shift cycles of 5 ns, table %0s", CHAINS, cycles, table_name);

`ifdef SHIFT_TOP
    // enter test mode through the TAP, then hold TCK low
    #(2.0 * TCK_HALF) trst_n = 1'b1;
    tap_load(instruction);
    $display("shift: %0.1f ns: instruction %b loaded, TCK stopped", $realtime, instruction);
`else
    test_mode = 1'b1;
`endif
    scan_en = 1'b1;
    #SHIFT_HALF;

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr[chain] = 31'h2545F491 ^ (chain * 31'h01935A7D);
      if (lfsr[chain] == 31'd0)
        lfsr[chain] = 31'd1;
    end

    // shift, applying scan_in with the clock low and sampling scan_out before each rising edge
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        next_bit = lfsr[chain][30] ^ lfsr[chain][27];
        lfsr[chain] = {lfsr[chain][29:0], next_bit};
        sent[chain][cycle] = next_bit;
        scan_in[chain] = next_bit;
      end
      #(SHIFT_HALF - SAMPLE_AHEAD);
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        seen[chain][cycle] = scan_out[chain];
      #SAMPLE_AHEAD shift_clock = 1'b1;
      #SHIFT_HALF shift_clock = 1'b0;
      if ((cycle + 1) % 200 == 0)
        $display("shift: %0d of %0d cycles", cycle + 1, cycles);
    end

    // measure each chain
    passed = 0;
    failed_chains = "";
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      measured = -1;
      inverted = 1'b0;
      for (lag = 0; lag + WINDOW <= cycles && measured < 0; lag = lag + 1) begin
        match_true = 1'b1;
        match_inverted = 1'b1;
        for (index = 0; index < WINDOW && (match_true || match_inverted); index = index + 1) begin
          if (seen[chain][lag + index] !== sent[chain][index])
            match_true = 1'b0;
          if (seen[chain][lag + index] !== ~sent[chain][index])
            match_inverted = 1'b0;
        end
        if (match_true || match_inverted) begin
          measured = lag;
          inverted = match_inverted;
        end
      end

      mismatches = 0;
      if (measured >= 0) begin
        for (index = measured; index < cycles; index = index + 1) begin
          expected_bit = sent[chain][index - measured] ^ inverted;
          if (seen[chain][index] !== expected_bit)
            mismatches = mismatches + 1;
        end
      end

      if (measured == expected_length[chain] && inverted == expected_inverting[chain]
          && mismatches == 0) begin
        passed = passed + 1;
        $display("shift: chain %0d expected %0d %0s, measured %0d %0s, PASS", chain,
                 expected_length[chain], expected_inverting[chain] ? "inverting" : "non-inverting",
                 measured, inverted ? "inverting" : "non-inverting");
      end else if (measured < 0) begin
        errors = errors + 1;
        failed_chains = {failed_chains, $sformatf(" %0d", chain)};
        $display("shift: chain %0d expected %0d %0s, measured none (sequence not found at scan_out[%0d]), FAIL",
                 chain, expected_length[chain], expected_inverting[chain] ? "inverting" : "non-inverting", chain);
      end else begin
        errors = errors + 1;
        failed_chains = {failed_chains, $sformatf(" %0d", chain)};
        $display("shift: chain %0d expected %0d %0s, measured %0d %0s%0s, FAIL",
                 chain, expected_length[chain], expected_inverting[chain] ? "inverting" : "non-inverting",
                 measured, inverted ? "inverting" : "non-inverting",
                 mismatches > 0 ? $sformatf(" with %0d later mismatches", mismatches) : "");
      end
    end

    $display("shift: %0d of %0d chains passed", passed, CHAINS);
    if (errors == 0 && passed == CHAINS) begin
      $display("shift: PASS");
      $finish;
    end
    $fatal(1, "shift: FAIL, %0d of %0d chains failed:%0s", CHAINS - passed, CHAINS, failed_chains);
  end

endmodule
