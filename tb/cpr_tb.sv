// Luanda-CPR top-level testbench

`timescale 1ns/1fs

module cpr_tb;

  // Run options
  string  test_name;
  int     seed;
  real    core_period;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.888888;
  end

  // Clocks
  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic tck = 1'b0;
  logic tck_running = 1'b1;

  initial begin
    #0.1;
    forever begin
      #(core_period / 2.0) clk_core = 1'b1;
      #(core_period / 2.0) clk_core = 1'b0;
    end
  end

  initial begin
    #3.17;
    forever begin
      #5.0 clk_apb = 1'b1;
      #5.0 clk_apb = 1'b0;
    end
  end

  initial begin
    #7.31;
    forever begin
      #10.0 tck = tck_running;
      #10.0 tck = 1'b0;
    end
  end

  // Design and model
  logic         rst_core_n = 1'b0;
  logic         rst_apb_n = 1'b0;
  logic         trst_n = 1'b0;
  logic [511:0] sym_in_data = '0;
  logic         sym_in_valid = 1'b0;
  logic [11:0]  pilot_lo_i = '0;
  logic [11:0]  pilot_lo_q = '0;
  logic [11:0]  pilot_hi_i = '0;
  logic [11:0]  pilot_hi_q = '0;
  logic         pilot_valid = 1'b0;
  logic [511:0] sym_out_data;
  logic [3:0]   sym_out_valid;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         tap_tms = 1'b1;
  logic         tap_tdi = 1'b0;
  logic         tap_tdo;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  cpr_top dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .sym_in_data  (sym_in_data),
    .sym_in_valid (sym_in_valid),
    .pilot_lo_i   (pilot_lo_i),
    .pilot_lo_q   (pilot_lo_q),
    .pilot_hi_i   (pilot_hi_i),
    .pilot_hi_q   (pilot_hi_q),
    .pilot_valid  (pilot_valid),
    .sym_out_data (sym_out_data),
    .sym_out_valid(sym_out_valid),
    .clk_apb      (clk_apb),
    .rst_apb_n    (rst_apb_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .tck          (tck),
    .trst_n       (trst_n),
    .tap_tms      (tap_tms),
    .tap_tdi      (tap_tdi),
    .tap_tdo      (tap_tdo),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  logic         test_mode_expected = 1'b0;
  logic         symbols_unknown = 1'b0;
  logic [3:0]   expect_valid;
  logic [3:0]   valid_fixed;
  logic [3:0]   data_fixed;
  logic [511:0] expect_data;
  longint       cycle;

  cpr_model u_model (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .sym_in_data       (sym_in_data),
    .sym_in_valid      (sym_in_valid),
    .pilot_lo_i        (pilot_lo_i),
    .pilot_lo_q        (pilot_lo_q),
    .pilot_hi_i        (pilot_hi_i),
    .pilot_hi_q        (pilot_hi_q),
    .pilot_valid       (pilot_valid),
    .clk_apb           (clk_apb),
    .rst_apb_n         (rst_apb_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .reset_bypass      (test_mode_expected),
    .symbols_unknown   (symbols_unknown),
    .expect_valid      (expect_valid),
    .valid_fixed       (valid_fixed),
    .data_fixed        (data_fixed),
    .expect_data       (expect_data),
    .cycle             (cycle)
  );

  // Failure and progress
  logic failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed)
      $display("BENCH FAIL %s", reason);
    failed = 1'b1;
    $finish;
  endtask

  task automatic note(input string text);
    $display("tb %0.1f ns: %s", $realtime, text);
  endtask

  // Random numbers
  longint unsigned random_state;

  initial random_state = 64'h9e3779b97f4a7c15 ^ longint'(seed + 1) * 64'h2545f4914f6cdd1d;

  function automatic int unsigned random_bits();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_bits() % (high - low + 1));
  endfunction

  function automatic real random_unit();
    return real'(random_bits()) / 4294967296.0;
  endfunction

  // Watchdog
  initial begin
    #250000.0;
    fail("watchdog: run did not finish in 250 us");
  end

  // Stimulus settings
  localparam real TURN = 6.283185307179586;
  localparam int  LASER_HISTORY = 256;
  localparam int  PILOT_DELAY_LO = 64;
  localparam int  PILOT_DELAY_HI = 96;

  real    laser [LASER_HISTORY];
  real    laser_walk = 0.0;
  real    walk_step = 0.004;
  real    frequency_step = 0.002;
  real    pilot_offset_lo = 0.9;
  real    pilot_offset_hi = -1.3;
  real    pilot_step = 0.0;
  real    pilot_amplitude = 1400.0;
  real    lane_weight [4] = '{0.25, 0.5, 0.75, 0.5};
  int     lane_dispersion [4] = '{0, 8, 16, 24};
  int     lane_lookback [4] = '{0, 0, 0, 0};
  longint stimulus_cycle = 0;
  logic   traffic_on = 1'b1;
  int     gap_percent = 0;
  int     gap_every = 0;
  int     gap_length = 0;
  int     pilot_gap_left = 0;
  logic   constant_lane2 = 1'b0;
  logic   full_scale = 1'b0;

  initial
    for (int i = 0; i < LASER_HISTORY; i++)
      laser[i] = 0.0;

  function automatic real wrap_angle(input real angle);
    real result = angle;
    while (result > TURN / 2.0)
      result -= TURN;
    while (result < -TURN / 2.0)
      result += TURN;
    return result;
  endfunction

  function automatic logic [11:0] pilot_component(input real value);
    int level = int'(value) + random_range(-4, 4);
    return level[11:0];
  endfunction

  function automatic logic [7:0] symbol_component(input real value);
    int level = int'(value);
    if (level > 127)
      level = 127;
    if (level < -128)
      level = -128;
    return level[7:0];
  endfunction

  // Pilots at the CIC's truncation corners
  // With steer_pilots set, each pilot component is moved by at most 2 LSB a sample so that
  // the bits of c4 that the CIC drops read 4096 - 2^k at each strobe, with k stepping from
  // 0 to 11, which carries a borrow of every length into the kept bits. Strobe m takes int4
  // after edge 17 + 16m, in which the sample captured at edge e has the weight h[12 + 16m - e].
  localparam int CIC_TAPS = 61;

  int     cic_response [CIC_TAPS];
  logic   steer_pilots = 1'b0;
  logic   block_planned = 1'b0;
  longint core_edge = 0;
  int     strobe_count = 0;
  int     pilot_history [4][64];
  int     pilot_block [4][16];

  // Build the CIC response, a box of 16 taken four times
  initial begin
    int stage [CIC_TAPS];
    for (int j = 0; j < CIC_TAPS; j++)
      cic_response[j] = (j < 16) ? 1 : 0;
    repeat (3) begin
      for (int j = 0; j < CIC_TAPS; j++) begin
        stage[j] = 0;
        for (int i = 0; i < 16 && i <= j; i++)
          stage[j] += cic_response[j - i];
      end
      cic_response = stage;
    end
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < 64; i++)
        pilot_history[c][i] = 0;
  end

  always @(posedge clk_core)
    core_edge <= rst_core_n ? core_edge + 1 : 0;

  function automatic int nominal_pilot(input int channel, input int ahead);
    real phase;
    if (channel < 2)
      phase = laser[PILOT_DELAY_LO - ahead] + pilot_offset_lo + pilot_step;
    else
      phase = laser[PILOT_DELAY_HI - ahead] + pilot_offset_hi + pilot_step;
    return int'(pilot_amplitude * ((channel % 2 == 0) ? $cos(phase) : $sin(phase)));
  endfunction

  // Plan the 16 samples that end at the next strobe, the first captured at first_edge
  task automatic plan_pilot_block(input longint first_edge);
    for (int c = 0; c < 4; c++) begin
      longint residue = 0;
      longint remainder;
      int     target = 4096 - (1 << ((strobe_count + 3 * c) % 12));
      for (int i = 0; i < 16; i++) begin
        pilot_block[c][i] = nominal_pilot(c, i);
        residue += cic_response[15 - i] * pilot_block[c][i];
      end
      for (int q = 0; q < CIC_TAPS - 16; q++)
        residue += cic_response[16 + q] * pilot_history[c][(first_edge - 1 - q) % 64];

      // Spread the missing residue over the block, largest weight first
      remainder = (target - residue) % 4096;
      if (remainder < 0)
        remainder += 4096;
      if (remainder >= 2048)
        remainder -= 4096;
      for (int i = 0; i < 16; i++) begin
        longint weight = cic_response[15 - i];
        longint nudge = (remainder >= 0) ? (remainder + weight / 2) / weight
                                         : -((weight / 2 - remainder) / weight);
        if (nudge > 2)
          nudge = 2;
        if (nudge < -2)
          nudge = -2;
        pilot_block[c][i] += int'(nudge);
        remainder -= nudge * weight;
      end
      if (remainder != 0)
        fail($sformatf("pilot block at edge %0d misses its residue by %0d", first_edge, remainder));
    end
    strobe_count++;
    block_planned = 1'b1;
  endtask

  // Drive symbols and pilots
  task automatic drive_stimulus();
    real lo_phase;
    real hi_phase;
    logic [511:0] word;
    longint capture_edge;
    int     sample [4];
    stimulus_cycle <= stimulus_cycle + 1;
    laser_walk = laser_walk + frequency_step + walk_step * (2.0 * random_unit() - 1.0);
    for (int i = LASER_HISTORY - 1; i > 0; i--)
      laser[i] = laser[i - 1];
    laser[0] = laser_walk;

    lo_phase = laser[PILOT_DELAY_LO] + pilot_offset_lo + pilot_step;
    hi_phase = laser[PILOT_DELAY_HI] + pilot_offset_hi + pilot_step;
    // Plan each block when its first sample is due
    capture_edge = core_edge + 1;
    if (steer_pilots && (capture_edge + 3) % 16 == 0)
      plan_pilot_block(capture_edge);
    if (!steer_pilots)
      block_planned = 1'b0;
    if (pilot_gap_left > 0) begin
      pilot_gap_left = pilot_gap_left - 1;
      pilot_valid <= 1'b0;
      pilot_lo_i <= 12'(random_bits());
      pilot_lo_q <= 12'(random_bits());
      pilot_hi_i <= 12'(random_bits());
      pilot_hi_q <= 12'(random_bits());
      for (int c = 0; c < 4; c++)
        pilot_history[c][capture_edge % 64] = pilot_history[c][(capture_edge - 1) % 64];
    end else begin
      if (block_planned)
        for (int c = 0; c < 4; c++)
          sample[c] = pilot_block[c][(capture_edge + 3) % 16];
      else begin
        sample[0] = $signed(pilot_component(pilot_amplitude * $cos(lo_phase)));
        sample[1] = $signed(pilot_component(pilot_amplitude * $sin(lo_phase)));
        sample[2] = $signed(pilot_component(pilot_amplitude * $cos(hi_phase)));
        sample[3] = $signed(pilot_component(pilot_amplitude * $sin(hi_phase)));
      end
      pilot_valid <= 1'b1;
      pilot_lo_i <= 12'(sample[0]);
      pilot_lo_q <= 12'(sample[1]);
      pilot_hi_i <= 12'(sample[2]);
      pilot_hi_q <= 12'(sample[3]);
      for (int c = 0; c < 4; c++)
        pilot_history[c][capture_edge % 64] = sample[c];
    end

    for (int k = 0; k < 4; k++) begin
      int  lookback = PILOT_DELAY_LO - lane_dispersion[k] + lane_lookback[k];
      real later = laser[lookback] + pilot_offset_lo;
      real earlier = laser[lookback + PILOT_DELAY_HI - PILOT_DELAY_LO] + pilot_offset_hi;
      real phase = earlier + lane_weight[k] * wrap_angle(later - earlier);
      for (int s = 0; s < 4; s++)
        for (int p = 0; p < 2; p++) begin
          real in_i = 22.0 * (2 * random_range(0, 3) - 3);
          real in_q = 22.0 * (2 * random_range(0, 3) - 3);
          int  offset = 128 * k + 32 * s + 16 * p;
          if (k == 2 && constant_lane2) begin
            in_i = 100.0;
            in_q = 0.0;
            phase = 0.0;
          end
          word[offset +: 8] = symbol_component(in_i * $cos(phase) - in_q * $sin(phase));
          word[offset + 8 +: 8] = symbol_component(in_i * $sin(phase) + in_q * $cos(phase));
          // full-scale symbols reach the derotator's saturation
          if (full_scale) begin
            word[offset +: 8] = 8'(random_bits());
            word[offset + 8 +: 8] = 8'(random_bits());
          end
        end
    end
    sym_in_data <= word;

    if (gap_length > 0) begin
      gap_length = gap_length - 1;
      sym_in_valid <= 1'b0;
    end else if (gap_every > 0 && stimulus_cycle % gap_every == 0) begin
      sym_in_valid <= 1'b0;
    end else if (traffic_on && random_range(0, 99) < gap_percent) begin
      gap_length = random_range(0, 20);
      sym_in_valid <= 1'b0;
    end else
      sym_in_valid <= traffic_on;
  endtask

  // Drive a quarter period after the edge, since gated clocks in the design reach their flops a delta later
  always @(posedge clk_core) begin
    #(core_period / 4.0);
    drive_stimulus();
  end

  // Check every output cycle
  logic   checking = 1'b0;
  logic   outputs_held_low = 1'b0;
  logic   counting = 1'b0;
  longint exact_words [4] = '{0, 0, 0, 0};
  longint valid_words [4] = '{0, 0, 0, 0};
  longint window_bits = 0;
  longint window_cycles = 0;
  real    error_power = 0.0;
  real    signal_power = 0.0;
  int     mismatches = 0;
  longint first_valid_cycle = -1;
  logic   evm_on = 1'b0;

  function automatic real nearest_level(input int value);
    int best = -66;
    for (int level = -66; level <= 66; level += 44)
      if ((value - level) * (value - level) < (value - best) * (value - best))
        best = level;
    return real'(best);
  endfunction

  task automatic check_outputs();
    if (checking) begin
      for (int k = 0; k < 4; k++) begin
        logic         valid = sym_out_valid[k];
        logic [127:0] data = sym_out_data[128 * k +: 128];
        if (!valid && data != 128'd0)
          fail($sformatf("lane %0d data not zero while invalid at cycle %0d", k, cycle));
        if (outputs_held_low && valid)
          fail($sformatf("lane %0d valid while it must be held low at cycle %0d", k, cycle));
        if (valid)
          valid_words[k]++;
        if (valid && first_valid_cycle < 0)
          first_valid_cycle = cycle;
        if (!test_mode_expected) begin
          if (valid_fixed[k] && valid != expect_valid[k]) begin
            $display("tb: lane %0d cycle %0d valid %0b, model expects %0b", k, cycle, valid, expect_valid[k]);
            mismatches++;
          end
          if (valid && data_fixed[k]) begin
            if (data != expect_data[128 * k +: 128]) begin
              $display("tb: lane %0d cycle %0d data %h", k, cycle, data);
              $display("tb: lane %0d cycle %0d model %h", k, cycle, expect_data[128 * k +: 128]);
              mismatches++;
            end else
              exact_words[k]++;
          end
        end
        if (valid && evm_on && !(k == 2 && constant_lane2))
          for (int i = 0; i < 16; i++) begin
            int  level = int'($signed(data[8 * i +: 8]));
            real ideal = nearest_level(level);
            error_power += (level - ideal) * (level - ideal);
            signal_power += ideal * ideal;
          end
      end
      if (mismatches > 0)
        fail($sformatf("output differs from the model at cycle %0d", cycle));
      if (counting) begin
        window_cycles++;
        for (int k = 0; k < 4; k++)
          if (sym_out_valid[k])
            window_bits += 128;
      end
    end
  endtask

  always @(negedge clk_core)
    check_outputs();

  // APB rules
  logic apb_reset_seen = 1'b0;

  always @(posedge clk_apb) begin
    if (!rst_apb_n && apb_reset_seen && apb_psel && apb_penable && apb_pready)
      fail("APB transfer accepted while rst_apb_n is asserted");
    apb_reset_seen <= !rst_apb_n;
  end

  // The APB domain stays in reset for its synchronizer's two edges after rst_apb_n rises.
  int apb_release_age = 0;
  int apb_setup_age = 100;

  always @(posedge clk_apb)
    apb_release_age <= rst_apb_n ? apb_release_age + 1 : 0;

  function automatic int local_waits_allowed();
    return (apb_setup_age < 3) ? 3 : 0;
  endfunction

  // APB master
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] read_data, output logic error, output int waits);
    logic ready;
    @(posedge clk_apb);
    #1.0;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= value;
    apb_setup_age = apb_release_age;
    @(posedge clk_apb);
    #1.0;
    apb_penable <= 1'b1;
    waits = 0;
    forever begin
      @(negedge clk_apb);
      ready = apb_pready;
      read_data = apb_prdata;
      error = apb_pslverr;
      @(posedge clk_apb);
      #1.0;
      if (ready)
        break;
      waits++;
      if (waits > 500)
        fail($sformatf("APB access to %h never completed", address));
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  function automatic logic is_local(input logic [11:0] address);
    return address != 12'h020 && address != 12'h024;
  endfunction

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, output logic error);
    logic [31:0] unused;
    int          waits;
    apb_access(1'b1, address, value, unused, error, waits);
    if (is_local(address) && waits > local_waits_allowed())
      fail($sformatf("local register %h took %0d wait states", address, waits));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, output logic error);
    int waits;
    apb_access(1'b0, address, 32'd0, value, error, waits);
    if (is_local(address) && waits > local_waits_allowed())
      fail($sformatf("local register %h took %0d wait states", address, waits));
    if (error && value != 32'd0)
      fail($sformatf("read of %h with PSLVERR returned %h", address, value));
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] value);
    logic error;
    apb_write(address, value, error);
    if (error)
      fail($sformatf("write of %h to %h gave PSLVERR", value, address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] value;
    logic        error;
    apb_read(address, value, error);
    if (error)
      fail($sformatf("read of %h gave PSLVERR", address));
    if ((value & mask) != expected)
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, value, expected, mask));
  endtask

  // Configuration
  logic [3:0] config_enable = 4'd0;
  int         config_coarse = 0;
  int         config_fine [4] = '{0, 0, 0, 0};
  int         config_align_lo [4] = '{0, 0, 0, 0};
  int         config_align_hi [4] = '{0, 0, 0, 0};
  int         config_weight [4] = '{0, 0, 0, 0};

  function automatic logic [31:0] lane_word(input int k);
    return {6'd0, 10'(config_weight[k]), 1'b0, 3'(config_align_hi[k]), 1'b0, 3'(config_align_lo[k]),
            1'b0, 7'(config_fine[k])};
  endfunction

  task automatic write_config();
    write_ok(12'h004, {28'd0, config_enable});
    write_ok(12'h008, {26'd0, 6'(config_coarse)});
    for (int k = 0; k < 4; k++)
      write_ok(12'h010 + 12'(4 * k), lane_word(k));
  endtask

  task automatic commit(output logic error);
    apb_write(12'h020, 32'd1, error);
  endtask

  task automatic commit_ok();
    logic error;
    commit(error);
    if (error)
      fail("commit gave PSLVERR with the core out of reset");
  endtask

  // Set delays so that each lane's symbols meet the phase of their own time
  task automatic align_lanes(input int base_fine);
    int lookahead = u_model.PILOT_CENTER + 16 + u_model.PILOT_PIPELINE + u_model.UPSAMPLE_ALIGN;
    int fixed = u_model.COARSE_BASE + u_model.LANE_LATENCY;
    int common = lookahead - fixed - base_fine;
    config_coarse = common / 4;
    for (int k = 0; k < 4; k++) begin
      config_fine[k] = lookahead - fixed - 4 * config_coarse + lane_dispersion[k]
                       + 16 * (config_align_lo[k] > config_align_hi[k] ? config_align_lo[k] : config_align_hi[k]);
      lane_lookback[k] = 0;
      if (config_fine[k] > 127) begin
        lane_lookback[k] = config_fine[k] - 127;
        config_fine[k] = 127;
      end
      if (config_fine[k] < 0) begin
        lane_lookback[k] = config_fine[k];
        config_fine[k] = 0;
      end
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_settled(input logic [3:0] lanes, input int span);
    int steady = 0;
    int waited = 0;
    while (steady < span) begin
      @(negedge clk_core);
      if (((valid_fixed & data_fixed & expect_valid) & lanes) == lanes && (sym_out_valid & lanes) == lanes)
        steady++;
      else
        steady = 0;
      waited++;
      if (waited > 20000)
        fail($sformatf("lanes %b never settled to checked valid output", lanes));
    end
  endtask

  // Resets, each released away from its clock edge
  task automatic reset_core(input int cycles);
    @(posedge clk_core);
    #(core_period / 4.0) rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #(core_period / 4.0) rst_core_n = 1'b1;
  endtask

  task automatic reset_apb(input int cycles);
    @(posedge clk_apb);
    #2.5 rst_apb_n = 1'b0;
    repeat (cycles) @(posedge clk_apb);
    #2.5 rst_apb_n = 1'b1;
  endtask

  task automatic reset_tap();
    @(negedge tck);
    #2.0 trst_n = 1'b0;
    @(posedge tck);
    #2.0 trst_n = 1'b1;
  endtask

  // TAP master
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_idle(input int count);
    logic unused;
    repeat (count) tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_logic_reset();
    logic unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, code[i], unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++)
      tap_step(i == length - 1, data_in[i], data_out[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_START = 4'b0100;
  localparam logic [3:0] IR_BIST_RESULT = 4'b0101;
  localparam logic [3:0] IR_SCAN_MODE = 4'b0110;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h1C9A0001;

  task automatic check_idcode(input string when);
    logic [63:0] value;
    tap_data(32, 64'd0, value);
    if (value[31:0] != IDCODE)
      fail($sformatf("IDCODE reads %h %s", value[31:0], when));
  endtask

  task automatic read_bist(output logic [13:0] result);
    logic [63:0] value;
    tap_data(16, 64'h0000_0000_0000_8002, value);
    if (value[15:14] != 2'b10)
      fail($sformatf("BIST result register is not 14 bits (tail %b)", value[15:14]));
    result = value[13:0];
  endtask

  task automatic poll_bist(output logic [13:0] result);
    int polls = 0;
    tap_instruction(IR_BIST_RESULT);
    do begin
      tap_idle(8);
      read_bist(result);
      polls++;
      if (polls > 40)
        fail("BIST never set done");
    end while (!result[13]);
  endtask

  task automatic run_bist(output logic [13:0] result, output longint started_cycle);
    tap_instruction(IR_BIST_START);
    started_cycle = cycle;
    poll_bist(result);
  endtask

  // Status
  task automatic read_status(output logic [31:0] value, output logic error);
    apb_read(12'h024, value, error);
  endtask

  // Common start
  task automatic start_up();
    note($sformatf("test %s, seed %0d, core period %0.6f ns", test_name, seed, core_period));
    repeat (3) @(posedge clk_apb);
    fork
      reset_core(12);
      reset_apb(5);
      begin
        @(negedge tck);
        #20.0 trst_n = 1'b1;
      end
    join
    wait_core(3);
    checking = 1'b1;
    tap_logic_reset();
    expect_read(12'h000, 32'hffffffff, 32'h4C435052);
  endtask

  task automatic all_lanes_on();
    config_enable = 4'hf;
    for (int k = 0; k < 4; k++) begin
      config_weight[k] = int'(lane_weight[k] * 1024.0);
      config_align_lo[k] = 0;
      config_align_hi[k] = 0;
    end
    align_lanes(40);
    write_config();
    commit_ok();
  endtask

  task automatic require_checked(input longint minimum);
    for (int k = 0; k < 4; k++)
      if (exact_words[k] < minimum)
        fail($sformatf("lane %0d had only %0d words checked against the model", k, exact_words[k]));
  endtask

  task automatic finish_run();
    if (failed)
      return;
    note($sformatf("words checked against the model: %0d %0d %0d %0d",
                   exact_words[0], exact_words[1], exact_words[2], exact_words[3]));
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic report_evm(input real limit);
    real evm;
    if (signal_power == 0.0)
      fail("no symbols for the EVM");
    evm = 100.0 * $sqrt(error_power / signal_power);
    $display("FIGURE evm_pct %0.2f", evm);
    if (evm > limit)
      fail($sformatf("EVM %0.2f%% over %0.1f%%", evm, limit));
  endtask

  // Sustained full load
  task automatic test_workload();
    real start_time;
    real gbps;
    all_lanes_on();
    note("all subcarriers on, waiting for the pilot path to lock");
    wait_settled(4'hf, 200);
    expect_read(12'h024, 32'h000001f1, 32'h000001f1);
    note("steady window");
    evm_on = 1'b1;
    @(negedge clk_core);
    start_time = $realtime;
    counting = 1'b1;
    wait_core(4000);
    @(negedge clk_core);
    counting = 1'b0;
    gbps = real'(window_bits) / ($realtime - start_time);
    $display("FIGURE window_start_ns %0.1f", start_time);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    $display("FIGURE throughput_gbps %0.3f", gbps);
    if (window_bits != 512 * window_cycles)
      fail($sformatf("%0d of %0d bits valid in the steady window", window_bits, 512 * window_cycles));
    if (gbps < 576.0)
      fail($sformatf("throughput %0.3f Gb/s under 576", gbps));
    report_evm(12.0);
    require_checked(3000);
  endtask

  // Standby
  task automatic test_standby();
    logic [31:0] status;
    logic        error;
    config_enable = 4'h0;
    config_coarse = 40;
    write_config();
    commit_ok();
    note("all subcarriers off");
    wait_core(1500);
    read_status(status, error);
    if (error || !status[0] || status[8:4] != 5'd0)
      fail($sformatf("standby STATUS %h (error %0b)", status, error));
    outputs_held_low = 1'b1;
    $display("FIGURE window_start_ns %0.1f", $realtime);
    wait_core(3000);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    outputs_held_low = 1'b0;
    if (valid_words[0] + valid_words[1] + valid_words[2] + valid_words[3] != 0)
      fail("valid output in standby");
  endtask

  // Reset of each domain alone and together
  // A STATUS read that meets a core reset ends with PSLVERR and reads zero, or completes normally.
  task automatic status_during_reset(input int offset);
    logic [31:0] status;
    logic        error;
    fork
      read_status(status, error);
      begin
        @(posedge clk_apb);
        wait_core(offset);
        reset_core(8);
      end
    join
    wait_core(40);
  endtask

  task automatic commit_during_reset(input int offset);
    logic        error;
    logic [31:0] status;
    logic        status_error;
    longint      completed;
    longint      asserted;
    logic [31:0] events;
    logic        events_error;
    config_enable = 4'(random_range(1, 15));
    write_ok(12'h004, {28'd0, config_enable});
    apb_write(12'h028, 32'h3, events_error);
    fork
      begin
        commit(error);
        completed = cycle;
      end
      begin
        @(posedge clk_apb);
        wait_core(offset);
        asserted = cycle + 1;
        reset_core(8);
      end
    join
    wait_core(40);
    do
      read_status(status, status_error);
    while (status_error);
    // A reset that begins in the last two clk_apb cycles may end the commit with OKAY,
    // and must then leave core_reset_seen set in EVENTS.
    if (!error && asserted + 2 <= completed && status[7:4] != config_enable) begin
      if (completed - asserted > 24)
        fail($sformatf("commit at offset %0d completed without PSLVERR but lanes %b are active, not %b",
                       offset, status[7:4], config_enable));
      apb_read(12'h028, events, events_error);
      if (events_error || !events[0])
        fail($sformatf("commit at offset %0d lost without PSLVERR or core_reset_seen", offset));
    end
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic        error;
    longint      checked_before;
    all_lanes_on();
    wait_settled(4'hf, 100);

    note("core reset alone");
    reset_core(8);
    fork
      begin
        apb_read(12'h024, value, error);
        note($sformatf("first access after core reset: STATUS %h, PSLVERR %0b", value, error));
      end
      wait_core(30);
    join
    expect_read(12'h004, 32'h0000000f, 32'h0000000f);
    expect_read(12'h028, 32'h00000001, 32'h00000001);
    write_ok(12'h028, 32'h00000001);
    expect_read(12'h028, 32'h00000001, 32'h00000000);
    commit_ok();
    wait_settled(4'hf, 100);

    note("APB reset alone after three commits");
    commit_ok();
    commit_ok();
    commit_ok();
    checked_before = exact_words[0];
    reset_apb(4);
    expect_read(12'h004, 32'hffffffff, 32'h00000000);
    expect_read(12'h024, 32'h000001f0, 32'h000001f0);
    wait_core(400);
    if (exact_words[0] < checked_before + 390)
      fail("traffic did not continue through the APB reset");

    note("TAP reset alone");
    checked_before = exact_words[0];
    reset_tap();
    tap_idle(1);
    check_idcode("in the first access after trst_n");
    if (exact_words[0] <= checked_before)
      fail("traffic did not continue through the TAP reset");

    note("all resets at their minimum length from a random state");
    config_enable = 4'(random_range(1, 15));
    for (int k = 0; k < 4; k++)
      config_fine[k] = random_range(0, 127);
    config_coarse = random_range(0, 63);
    gap_percent = 10;
    write_config();
    commit_ok();
    wait_core(random_range(100, 700));
    fork
      reset_core(8);
      reset_apb(4);
      reset_tap();
    join
    tap_idle(1);
    check_idcode("after all resets");
    expect_read(12'h004, 32'hffffffff, 32'h00000000);
    expect_read(12'h008, 32'hffffffff, 32'h00000000);
    gap_percent = 0;

    note("core reset in each cycle of a commit handshake");
    for (int offset = 0; offset < 120; offset++)
      commit_during_reset(offset);

    note("core reset during STATUS reads");
    for (int offset = 0; offset < 80; offset += 4)
      status_during_reset(offset);

    note("traffic after the resets");
    write_ok(12'h028, 32'h00000003);
    all_lanes_on();
    wait_settled(4'hf, 200);
    require_checked(200);
  endtask

  // Enables mid-traffic
  task automatic test_enables();
    all_lanes_on();
    wait_settled(4'hf, 100);
    note("lane 1 off");
    config_enable = 4'b1101;
    write_config();
    commit_ok();
    wait_core(800);
    note("lane 1 on");
    config_enable = 4'b1111;
    write_config();
    commit_ok();
    wait_settled(4'hf, 100);
    note("standby entry");
    config_enable = 4'b0000;
    write_config();
    commit_ok();
    wait_core(800);
    note("core reset with every lane off");
    reset_core(8);
    wait_core(600);
    note("standby exit");
    config_enable = 4'b1111;
    write_config();
    commit_ok();
    wait_settled(4'hf, 200);
    require_checked(300);
  endtask

  // Input gaps and skewed lanes
  task automatic test_gaps();
    config_enable = 4'hf;
    for (int k = 0; k < 4; k++)
      config_weight[k] = int'(lane_weight[k] * 1024.0);
    lane_dispersion = '{0, 40, 80, 127};
    align_lanes(0);
    config_fine[0] = 0;
    config_fine[3] = 127;
    write_config();
    commit_ok();
    gap_percent = 5;
    wait_settled(4'b0001, 30);
    wait_core(1500);
    note("pilot gap of 32 cycles");
    pilot_gap_left = 32;
    wait_core(2000);
    gap_percent = 0;
    wait_settled(4'hf, 100);
    note("full-scale symbols");
    full_scale = 1'b1;
    wait_core(600);
    full_scale = 1'b0;
    require_checked(1000);
  endtask

  // Alignment extremes and pilot latency
  task automatic test_align();
    real    angle;
    real    before_angle;
    longint step_cycle;
    longint half_cycle;
    int     latency;
    pilot_offset_lo = 3.12;
    pilot_offset_hi = -3.12;
    config_enable = 4'hf;
    config_align_lo = '{0, 4, 4, 0};
    config_align_hi = '{4, 0, 4, 0};
    for (int k = 0; k < 4; k++)
      config_weight[k] = int'(lane_weight[k] * 1024.0);
    align_lanes(40);
    write_config();
    commit_ok();
    wait_settled(4'hf, 100);
    evm_on = 1'b1;
    wait_core(1500);
    evm_on = 1'b0;
    report_evm(12.0);

    note("pilot phase step for the latency of lane 2");
    walk_step = 0.0;
    frequency_step = 0.0;
    constant_lane2 = 1'b1;
    wait_core(600);
    @(negedge clk_core);
    before_angle = $atan2(-real'($signed(sym_out_data[264 +: 8])), real'($signed(sym_out_data[256 +: 8])));
    @(posedge clk_core);
    pilot_step = TURN / 8.0;
    step_cycle = cycle + 1;
    half_cycle = -1;
    for (int i = 0; i < 600 && half_cycle < 0; i++) begin
      @(negedge clk_core);
      angle = $atan2(-real'($signed(sym_out_data[264 +: 8])), real'($signed(sym_out_data[256 +: 8])));
      if (sym_out_valid[2] && wrap_angle(angle - before_angle) >= TURN / 16.0)
        half_cycle = cycle;
    end
    if (half_cycle < 0)
      fail("pilot phase step never reached lane 2");
    latency = int'(half_cycle - step_cycle) - 16 - u_model.UPSAMPLE_ALIGN;
    $display("FIGURE pilot_latency_cycles %0d", latency);
    if (latency > 256)
      fail($sformatf("pilot path latency %0d cycles over 256", latency));
    require_checked(1000);
  endtask

  // BIST during traffic
  // BIST_START is loaded again after reload_after TCK cycles unless that is 0. The run then
  // starts over, so done and the traffic count from the last load.
  task automatic bist_in_traffic(input int reload_after);
    logic [13:0] result;
    longint      first_load;
    longint      last_load;
    longint      resumed [4] = '{-1, -1, -1, -1};
    longint      expected;
    symbols_unknown = 1'b1;
    tap_instruction(IR_BIST_START);
    first_load = cycle;
    last_load = cycle;
    fork
      begin
        wait_core(60);
        outputs_held_low = 1'b1;
      end
      if (reload_after > 0) begin
        tap_idle(reload_after);
        tap_instruction(IR_BIST_START);
        last_load = cycle;
      end
    join

    // Poll the result while watching each lane resume
    fork
      poll_bist(result);
      begin
        wait_core(600);
        outputs_held_low = 1'b0;
        while ((resumed[0] < 0 || resumed[1] < 0 || resumed[2] < 0 || resumed[3] < 0)
               && cycle < last_load + 2000) begin
          @(negedge clk_core);
          for (int k = 0; k < 4; k++)
            if (sym_out_valid[k] && resumed[k] < 0)
              resumed[k] = cycle;
        end
      end
    join
    if (result != 14'h3000)
      fail($sformatf("BIST result %h during traffic, expected 3000", result));

    // Done is set at the 652nd or 653rd core edge after the load, and each lane's
    // traffic resumes with the first symbol captured after it, T_k cycles later.
    for (int k = 0; k < 4; k++) begin
      expected = last_load + 653 + 4 * config_coarse + 14 + config_fine[k];
      if (resumed[k] < expected || resumed[k] > expected + 1)
        fail($sformatf("lane %0d resumed %0d cycles after BIST_START, expected %0d or %0d",
                       k, resumed[k] - last_load, expected - last_load, expected + 1 - last_load));
    end
    note($sformatf("lane 0 resumed %0d cycles after BIST_START", resumed[0] - last_load));
    tap_instruction(IR_IDCODE);
    wait_core(20);
    symbols_unknown = 1'b0;
  endtask

  // Weak pilots at the CIC's truncation corners
  task automatic test_weak_pilots();
    pilot_amplitude = 40.0;
    all_lanes_on();
    steer_pilots = 1'b1;
    note("pilots at 40 LSB, CIC residues steered to 4096 - 2^k");
    wait_settled(4'hf, 100);
    wait_core(1600);
    require_checked(1000);
  endtask

  // Every fine delay with input gaps
  task automatic wait_valid_checked(input int span);
    int steady = 0;
    int waited = 0;
    while (steady < span) begin
      @(negedge clk_core);
      steady = (valid_fixed == 4'hf) ? steady + 1 : 0;
      waited++;
      if (waited > 2000)
        fail("output valid never came under check after a delay change");
    end
  endtask

  task automatic test_delays();
    config_enable = 4'hf;
    config_coarse = 0;
    for (int k = 0; k < 4; k++) begin
      config_weight[k] = int'(lane_weight[k] * 1024.0);
      config_fine[k] = 0;
    end
    write_config();
    commit_ok();
    gap_every = 3;
    note("waiting for every lane to send valid symbols");
    while (valid_words[0] == 0 || valid_words[1] == 0 || valid_words[2] == 0 || valid_words[3] == 0) begin
      @(posedge clk_core);
      if (cycle > 5000)
        fail("lanes never sent valid symbols");
    end

    // Step every lane through each fine delay, writing the next one while this one is checked
    for (int delay = 1; delay < 128; delay++) begin
      if (delay % 32 == 0)
        note($sformatf("fine delay %0d", delay));
      for (int k = 0; k < 4; k++)
        config_fine[k] = delay;
      fork
        wait_valid_checked(8);
        for (int k = 0; k < 4; k++)
          write_ok(12'h010 + 12'(4 * k), lane_word(k));
      join
      commit_ok();
    end
    wait_valid_checked(8);
    gap_every = 0;
  endtask

  // Memory BIST through the TAP
  task automatic test_bist();
    logic [13:0] result;
    longint      started;
    note("BIST from reset with every lane off");
    run_bist(result, started);
    if (result != 14'h3000)
      fail($sformatf("BIST result %h after reset, expected 3000", result));
    tap_instruction(IR_IDCODE);

    note("BIST during traffic");
    all_lanes_on();
    wait_settled(4'hf, 100);
    // fill every SRAM row with traffic, so that a row the March test skips reads wrong
    wait_core(600);
    bist_in_traffic(0);
    wait_settled(4'hf, 100);

    note("BIST loaded again in its fifth element");
    bist_in_traffic(13);
    wait_settled(4'hf, 100);

    note("BIST start during core reset");
    @(posedge clk_core);
    rst_core_n = 1'b0;
    tap_instruction(IR_BIST_START);
    tap_instruction(IR_BIST_RESULT);
    tap_idle(4);
    rst_core_n = 1'b1;
    wait_core(1500);
    read_bist(result);
    if (result[13])
      fail($sformatf("BIST started during core reset (result %h)", result));
    tap_instruction(IR_IDCODE);
    require_checked(100);
  endtask

  // BIST with a stuck bit injected into one SRAM model by plusargs
  task automatic test_bist_fault();
    logic [13:0] result;
    longint      started;
    int unsigned expected;
    if (!$value$plusargs("bist_expect=%h", expected))
      fail("bist_fault needs +bist_expect");
    note($sformatf("BIST from reset, expecting fail bits %03h", expected));
    run_bist(result, started);
    if (result != {2'b11, 12'(expected)})
      fail($sformatf("BIST result %h, expected %h", result, {2'b11, 12'(expected)}));
    tap_instruction(IR_IDCODE);
  endtask

  // Test access port
  task automatic measure_first_valid(output longint delay);
    longint released;
    logic error;
    reset_core(8);
    released = cycle;
    first_valid_cycle = -1;
    do
      commit(error);
    while (error);
    while (first_valid_cycle < 0 && cycle < released + 4000)
      @(posedge clk_core);
    if (first_valid_cycle < 0)
      fail("no valid output after core reset");
    delay = first_valid_cycle - released;
  endtask

  task automatic test_tap();
    logic [63:0] value;
    longint      normal_delay;
    longint      test_delay;
    longint      after_delay;
    note("IDCODE and BYPASS");
    check_idcode("after reset");
    tap_instruction(IR_BYPASS);
    tap_data(9, 64'h1a5, value);
    if (value[8:0] != {8'ha5, 1'b0})
      fail($sformatf("BYPASS shifted %h", value[8:0]));
    tap_instruction(4'b0011);
    tap_data(9, 64'h0f3, value);
    if (value[8:0] != {8'hf3, 1'b0})
      fail($sformatf("unused instruction shifted %h", value[8:0]));

    note("reset release time in functional mode");
    all_lanes_on();
    measure_first_valid(normal_delay);
    wait_settled(4'hf, 50);

    note("SCAN_MODE");
    tap_instruction(IR_SCAN_MODE);
    test_mode_expected = 1'b1;
    measure_first_valid(test_delay);

    note("trst_n with TCK stopped");
    @(negedge tck);
    tck_running = 1'b0;
    #40.0 trst_n = 1'b0;
    #30.0 trst_n = 1'b1;
    #40.0 tck_running = 1'b1;
    tap_idle(1);
    test_mode_expected = 1'b0;
    measure_first_valid(after_delay);
    check_idcode("after trst_n with TCK stopped");
    note($sformatf("first valid output %0d cycles after reset release, %0d in SCAN_MODE, %0d after trst_n",
                   normal_delay, test_delay, after_delay));
    if (test_delay >= normal_delay)
      fail("SCAN_MODE did not bypass the core reset synchronizer");
    if (after_delay != normal_delay)
      fail("trst_n did not clear test_mode");
    wait_settled(4'hf, 100);
    require_checked(100);
  endtask

  // Run selection
  initial begin
    #0.2;
    start_up();
    case (test_name)
      "workload": test_workload();
      "standby":  test_standby();
      "resets":   test_resets();
      "enables":  test_enables();
      "gaps":     test_gaps();
      "align":    test_align();
      "delays":   test_delays();
      "weak_pilots": test_weak_pilots();
      "bist":     test_bist();
      "bist_fault": test_bist_fault();
      "tap":      test_tap();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
