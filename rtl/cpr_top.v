// Luanda-CPR block

module cpr_top (
  input          clk_core,
  input          rst_core_n,
  input  [511:0] sym_in_data,
  input          sym_in_valid,
  input  [11:0]  pilot_lo_i,
  input  [11:0]  pilot_lo_q,
  input  [11:0]  pilot_hi_i,
  input  [11:0]  pilot_hi_q,
  input          pilot_valid,
  output [511:0] sym_out_data,
  output [3:0]   sym_out_valid,
  input          clk_apb,
  input          rst_apb_n,
  input          apb_psel,
  input          apb_penable,
  input          apb_pwrite,
  input  [11:0]  apb_paddr,
  input  [31:0]  apb_pwdata,
  output [31:0]  apb_prdata,
  output         apb_pready,
  output         apb_pslverr,
  input          tck,
  input          trst_n,
  input          tap_tms,
  input          tap_tdi,
  output         tap_tdo,
  input          scan_en,
  input  [31:0]  scan_in,
  output [31:0]  scan_out
);

  wire test_mode;
  wire bist_select;

  // synchronize the resets
  wire rst_core_sync_n;
  wire rst_apb_sync_n;
  wire rst_tck_sync_n;

  reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (rst_core_sync_n)
  );

  reset_sync u_reset_apb (
    .clk       (clk_apb),
    .rst_n_in  (rst_apb_n),
    .test_mode (test_mode),
    .rst_n_out (rst_apb_sync_n)
  );

  reset_sync u_reset_tck (
    .clk       (tck),
    .rst_n_in  (trst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_tck_sync_n)
  );

  // extract the pilots
  wire        lo_filter_valid;
  wire [15:0] lo_filter_i;
  wire [15:0] lo_filter_q;
  wire        hi_filter_valid;
  wire [15:0] hi_filter_i;
  wire [15:0] hi_filter_q;

  pilot_extractor u_pilot_lo (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .test_mode   (test_mode),
    .pilot_valid (pilot_valid),
    .pilot_i     (pilot_lo_i),
    .pilot_q     (pilot_lo_q),
    .out_valid   (lo_filter_valid),
    .out_i       (lo_filter_i),
    .out_q       (lo_filter_q)
  );

  pilot_extractor u_pilot_hi (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .test_mode   (test_mode),
    .pilot_valid (pilot_valid),
    .pilot_i     (pilot_hi_i),
    .pilot_q     (pilot_hi_q),
    .out_valid   (hi_filter_valid),
    .out_i       (hi_filter_i),
    .out_q       (hi_filter_q)
  );

  // estimate and unwrap the pilot phases
  wire        lo_phase_valid;
  wire [17:0] lo_phase;
  wire        hi_phase_valid;
  wire [17:0] hi_phase;

  phase_estimator u_estimator_lo (
    .clk       (clk_core),
    .rst_n     (rst_core_sync_n),
    .test_mode (test_mode),
    .in_valid  (lo_filter_valid),
    .in_i      (lo_filter_i),
    .in_q      (lo_filter_q),
    .out_valid (lo_phase_valid),
    .out_phase (lo_phase)
  );

  phase_estimator u_estimator_hi (
    .clk       (clk_core),
    .rst_n     (rst_core_sync_n),
    .test_mode (test_mode),
    .in_valid  (hi_filter_valid),
    .in_i      (hi_filter_i),
    .in_q      (hi_filter_q),
    .out_valid (hi_phase_valid),
    .out_phase (hi_phase)
  );

  // interpolate each subcarrier's phase
  wire [3:0]  lane_on;
  wire [5:0]  coarse_delay;
  wire [27:0] fine_delay;
  wire [11:0] align_lo;
  wire [11:0] align_hi;
  wire [39:0] weight;
  wire        relock;
  wire        phase_valid;
  wire [63:0] phase_data;
  wire        pilot_locked;

  carrier_interpolator u_interpolator (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .test_mode   (test_mode),
    .lo_valid    (lo_phase_valid),
    .lo_phase    (lo_phase),
    .hi_valid    (hi_phase_valid),
    .hi_phase    (hi_phase),
    .align_lo    (align_lo),
    .align_hi    (align_hi),
    .weight      (weight),
    .relock      (relock),
    .phase_valid (phase_valid),
    .phase_data  (phase_data),
    .locked      (pilot_locked)
  );

  // hold the registers on clk_apb
  wire [3:0]  shadow_lane_enable;
  wire [5:0]  shadow_coarse_delay;
  wire [27:0] shadow_fine_delay;
  wire [11:0] shadow_align_lo;
  wire [11:0] shadow_align_hi;
  wire [39:0] shadow_weight;
  wire        request;
  wire        commit;
  wire        acknowledge;
  wire [5:0]  status;

  apb_regs u_apb (
    .clk          (clk_apb),
    .rst_n        (rst_apb_sync_n),
    .rst_core_n   (rst_core_n),
    .test_mode    (test_mode),
    .psel         (apb_psel),
    .penable      (apb_penable),
    .pwrite       (apb_pwrite),
    .paddr        (apb_paddr),
    .pwdata       (apb_pwdata),
    .prdata       (apb_prdata),
    .pready       (apb_pready),
    .pslverr      (apb_pslverr),
    .lane_enable  (shadow_lane_enable),
    .coarse_delay (shadow_coarse_delay),
    .fine_delay   (shadow_fine_delay),
    .align_lo     (shadow_align_lo),
    .align_hi     (shadow_align_hi),
    .weight       (shadow_weight),
    .request      (request),
    .commit       (commit),
    .acknowledge  (acknowledge),
    .status       (status)
  );

  // commit the configuration in the core
  wire [3:0] lane_active;
  wire       coarse_active;

  core_config u_core_config (
    .clk                 (clk_core),
    .rst_n               (rst_core_sync_n),
    .request             (request),
    .commit              (commit),
    .shadow_lane_enable  (shadow_lane_enable),
    .shadow_coarse_delay (shadow_coarse_delay),
    .shadow_fine_delay   (shadow_fine_delay),
    .shadow_align_lo     (shadow_align_lo),
    .shadow_align_hi     (shadow_align_hi),
    .shadow_weight       (shadow_weight),
    .pilot_locked        (pilot_locked),
    .lane_active         (lane_active),
    .coarse_active       (coarse_active),
    .acknowledge         (acknowledge),
    .status              (status),
    .lane_on             (lane_on),
    .coarse_delay        (coarse_delay),
    .fine_delay          (fine_delay),
    .align_lo            (align_lo),
    .align_hi            (align_hi),
    .weight              (weight),
    .relock              (relock)
  );

  // run the test access port
  wire        bist_start;
  wire        bist_started;
  wire        bist_done;
  wire [11:0] bist_result;

  jtag_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .rst_n        (rst_tck_sync_n),
    .tms          (tap_tms),
    .tdi          (tap_tdi),
    .tdo          (tap_tdo),
    .test_mode    (test_mode),
    .bist_select  (bist_select),
    .bist_start   (bist_start),
    .bist_done    (bist_done),
    .bist_started (bist_started),
    .bist_fail    (bist_result)
  );

  // run the memory BIST
  wire        bist_mode;
  wire        bist_ce;
  wire        bist_we;
  wire [5:0]  bist_addr;
  wire        bist_wbit;
  wire        bist_cmp;
  wire        bist_ebit;
  wire        bist_clear;
  wire [11:0] bist_fail;

  mbist_ctrl u_mbist (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .start_request (bist_start),
    .bist_select   (bist_select),
    .fail_in       (bist_fail),
    .bist_mode     (bist_mode),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wbit     (bist_wbit),
    .bist_cmp      (bist_cmp),
    .bist_ebit     (bist_ebit),
    .bist_clear    (bist_clear),
    .started       (bist_started),
    .done          (bist_done),
    .fail          (bist_result)
  );

  // gate the root clocks
  wire [3:0] lane_clk;
  wire       coarse_clk;

  clock_control u_clock_control (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .test_mode     (test_mode),
    .bist_mode     (bist_mode),
    .lane_on       (lane_on),
    .lane_clk      (lane_clk),
    .coarse_clk    (coarse_clk),
    .lane_active   (lane_active),
    .coarse_active (coarse_active)
  );

  // delay the symbols through the coarse line
  wire [511:0] lane_data;
  wire         lane_valid;

  coarse_delay u_coarse (
    .clk          (coarse_clk),
    .rst_n        (rst_core_sync_n),
    .lane_on      (lane_on),
    .delay_steps  (coarse_delay),
    .sym_in_data  (sym_in_data),
    .sym_in_valid (sym_in_valid),
    .lane_data    (lane_data),
    .lane_valid   (lane_valid),
    .bist_mode    (bist_mode),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_wbit    (bist_wbit),
    .bist_cmp     (bist_cmp),
    .bist_ebit    (bist_ebit),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[7:0])
  );

  // derotate each subcarrier
  /* verilator lint_off UNUSEDSIGNAL */
  wire [31:0] lane_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  cpr_lane u_lane0 (
    .clk_core      (lane_clk[0]),
    .rst_sync_n    (rst_core_sync_n),
    .lane_on       (lane_on[0]),
    .fine_delay    (fine_delay[6:0]),
    .sym_in_data   (lane_data[127:0]),
    .sym_in_valid  (lane_valid),
    .phase_data    (phase_data[15:0]),
    .phase_valid   (phase_valid),
    .sym_out_data  (sym_out_data[127:0]),
    .sym_out_valid (sym_out_valid[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:0]),
    .scan_out      (lane_scan_out[7:0]),
    .bist_mode     (bist_mode),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wbit     (bist_wbit),
    .bist_cmp      (bist_cmp),
    .bist_ebit     (bist_ebit),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[8])
  );

  cpr_lane u_lane1 (
    .clk_core      (lane_clk[1]),
    .rst_sync_n    (rst_core_sync_n),
    .lane_on       (lane_on[1]),
    .fine_delay    (fine_delay[13:7]),
    .sym_in_data   (lane_data[255:128]),
    .sym_in_valid  (lane_valid),
    .phase_data    (phase_data[31:16]),
    .phase_valid   (phase_valid),
    .sym_out_data  (sym_out_data[255:128]),
    .sym_out_valid (sym_out_valid[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (lane_scan_out[15:8]),
    .bist_mode     (bist_mode),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wbit     (bist_wbit),
    .bist_cmp      (bist_cmp),
    .bist_ebit     (bist_ebit),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[9])
  );

  cpr_lane u_lane2 (
    .clk_core      (lane_clk[2]),
    .rst_sync_n    (rst_core_sync_n),
    .lane_on       (lane_on[2]),
    .fine_delay    (fine_delay[20:14]),
    .sym_in_data   (lane_data[383:256]),
    .sym_in_valid  (lane_valid),
    .phase_data    (phase_data[47:32]),
    .phase_valid   (phase_valid),
    .sym_out_data  (sym_out_data[383:256]),
    .sym_out_valid (sym_out_valid[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:16]),
    .scan_out      (lane_scan_out[23:16]),
    .bist_mode     (bist_mode),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wbit     (bist_wbit),
    .bist_cmp      (bist_cmp),
    .bist_ebit     (bist_ebit),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[10])
  );

  cpr_lane u_lane3 (
    .clk_core      (lane_clk[3]),
    .rst_sync_n    (rst_core_sync_n),
    .lane_on       (lane_on[3]),
    .fine_delay    (fine_delay[27:21]),
    .sym_in_data   (lane_data[511:384]),
    .sym_in_valid  (lane_valid),
    .phase_data    (phase_data[63:48]),
    .phase_valid   (phase_valid),
    .sym_out_data  (sym_out_data[511:384]),
    .sym_out_valid (sym_out_valid[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:24]),
    .scan_out      (lane_scan_out[31:24]),
    .bist_mode     (bist_mode),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wbit     (bist_wbit),
    .bist_cmp      (bist_cmp),
    .bist_ebit     (bist_ebit),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[11])
  );

  // Chain c enters lane c/8 at its scan input c mod 8. The flow stitches the rest of each
  // chain after placement, from the lane's scan output through top segment c to scan_out[c].
  assign scan_out = 32'd0;

endmodule
