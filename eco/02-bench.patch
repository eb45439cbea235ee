diff -ru a/model/cpr_model.sv b/model/cpr_model.sv
--- a/model/cpr_model.sv
+++ b/model/cpr_model.sv
@@ -25,6 +25,8 @@
   output logic [3:0]   valid_fixed,
   output logic [3:0]   data_fixed,
   output logic [511:0] expect_data,
+  output logic [31:0]  expect_phase,
+  output logic [31:0]  expect_phase_other,
   output longint       cycle
 );
 
@@ -39,6 +41,7 @@
   localparam int RESET_LAG      = 0;    // cycles after the reset takes effect with outputs still free
   localparam int OFF_LAG        = 4;    // commit completion to a disabled lane's valid low
   localparam int DATA_HORIZON   = 1024; // configuration change to settled output data
+  localparam int ESTIMATE_LAG   = 18;   // decimation to the estimators' output registers
 
   localparam int HISTORY = 1024;
   localparam int SAMPLES = 64;
@@ -246,6 +249,13 @@
   longint       first_strobe;
   int           sample_count;
   longint       sample_phase [4][SAMPLES];
+  logic [31:0]  estimate;
+  logic [31:0]  estimate_due [32];
+  logic         estimate_pending [32];
+  logic         request_pending = 1'b0;
+  int           request_edges = 0;
+  logic [31:0]  snapshot = 32'd0;
+  logic [31:0]  snapshot_late = 32'd0;
 
   int fir_taps [0:15] = '{-5, -22, -51, -44, 84, 370, 731, 985, 985, 731, 370, 84, -44, -51, -22, -5};
 
@@ -282,6 +292,9 @@
     end
     first_strobe = NEVER;
     sample_count = 0;
+    estimate = 32'd0;
+    for (int i = 0; i < 32; i++)
+      estimate_pending[i] = 1'b0;
     config_change_end = cycle;
     for (int i = 0; i < HISTORY; i++)
       history_valid[i] = 2'd0;
@@ -323,6 +336,8 @@
         pilot_history[p][i] = pilot_history[p][i - 1];
       pilot_history[p][0] = unwrapped[p];
     end
+    estimate_due[(cycle + ESTIMATE_LAG) % 32] = {16'(unwrapped[1]), 16'(unwrapped[0])};
+    estimate_pending[(cycle + ESTIMATE_LAG) % 32] = 1'b1;
 
     if (sample_count == 0)
       first_strobe = cycle;
@@ -464,6 +479,10 @@
       clear_core();
       data_free_until = cycle + DATA_HORIZON;
     end else begin
+      if (estimate_pending[cycle % 32]) begin
+        estimate = estimate_due[cycle % 32];
+        estimate_pending[cycle % 32] = 1'b0;
+      end
       if (dec_count == DEC_PHASE)
         decimate();
       for (int c = 0; c < 4; c++)
@@ -484,6 +503,18 @@
 
     was_in_reset = in_reset;
 
+    // The request reaches the core through two flops, and the snapshot takes the
+    // estimates one edge later. A late synchronizer adds an edge.
+    if (request_pending) begin
+      request_edges++;
+      if (request_edges == 2)
+        snapshot = estimate;
+      if (request_edges == 3) begin
+        snapshot_late = estimate;
+        request_pending = 1'b0;
+      end
+    end
+
     // Record this cycle's symbols
     any_on_known = !commit_busy;
     any_on = |enable;
@@ -508,4 +539,70 @@
 
   end
 
+  // PHASE copy in the APB domain
+  logic        request_raised = 1'b0;
+  logic        apb_stage1;
+  logic        apb_stage2;
+  int          core_reset_age = 1000;
+
+  initial begin
+    expect_phase = 32'd0;
+    expect_phase_other = 32'd0;
+  end
+
+  function automatic logic handshake_address(input logic [11:0] address, input logic write, input logic [31:0] data);
+    return (address[11:2] == 10'h008 && write && data[0]) || (address[11:2] == 10'h009 && !write);
+  endfunction
+
+  always @(posedge clk_apb or negedge rst_apb_n) begin
+    if (!rst_apb_n) begin
+      apb_stage1 <= 1'b0;
+      apb_stage2 <= 1'b0;
+    end else begin
+      apb_stage1 <= 1'b1;
+      apb_stage2 <= apb_stage1;
+    end
+  end
+
+  always @(negedge rst_core_n)
+    core_reset_age = 0;
+
+  // Each edge leaves the value that a read whose SETUP ends at the next edge returns
+  always @(posedge clk_apb) begin
+    logic apb_in_reset;
+    apb_in_reset = reset_bypass ? !rst_apb_n : !apb_stage2;
+    if (core_reset_age < 1000)
+      core_reset_age++;
+
+    // raise the request and complete the handshake
+    if (apb_in_reset) begin
+      request_raised = 1'b0;
+      request_pending = 1'b0;
+    end else if (apb_psel && handshake_address(apb_paddr, apb_pwrite, apb_pwdata)) begin
+      if (!request_raised && !apb_pready) begin
+        request_raised = 1'b1;
+        request_pending = 1'b1;
+        request_edges = 0;
+      end
+      if (apb_penable && apb_pready) begin
+        request_raised = 1'b0;
+        if (!apb_pslverr) begin
+          expect_phase = snapshot;
+          expect_phase_other = snapshot_late;
+        end
+      end
+    end
+
+    // The APB side sees the core reset one or two edges after it starts, and clears
+    // the copy at the next edge.
+    if (core_reset_age == 2) begin
+      expect_phase_other = expect_phase;
+      expect_phase = 32'd0;
+    end
+    if (core_reset_age == 3 || apb_in_reset) begin
+      expect_phase = 32'd0;
+      expect_phase_other = 32'd0;
+    end
+  end
+
 endmodule
diff -ru a/sim/fakeram7_64x256.v b/sim/fakeram7_64x256.v
--- a/sim/fakeram7_64x256.v
+++ b/sim/fakeram7_64x256.v
@@ -1,5 +1,15 @@
 // Behavioural model of fakeram7_64x256
 
+// Enabled cycles of each macro, for a testbench that defines SRAM_PROBE
+`ifdef SRAM_PROBE
+package sram_probe;
+  integer      macros = 0;
+  reg [1023:0] paths [0:15];
+  integer      reads [0:15];
+  integer      writes [0:15];
+endpackage
+`endif
+
 module fakeram7_64x256 (
   output reg [255:0] rd_out,
   input      [5:0]   addr_in,
@@ -74,6 +84,30 @@
     end
   endfunction
 
+  // count the enabled cycles
+`ifdef SRAM_PROBE
+  import sram_probe::*;
+
+  integer own_index;
+
+  initial begin
+    own_index = macros;
+    macros = macros + 1;
+    $sformat(paths[own_index], "%m");
+    reads[own_index] = 0;
+    writes[own_index] = 0;
+  end
+
+  always @(posedge clk) begin
+    if (ce_in) begin
+      if (we_in)
+        writes[own_index] = writes[own_index] + 1;
+      else
+        reads[own_index] = reads[own_index] + 1;
+    end
+  end
+`endif
+
   always @(posedge clk) begin
     if (ce_in) begin
       if (we_in) begin
diff -ru a/tb/cpr_tb.sv b/tb/cpr_tb.sv
--- a/tb/cpr_tb.sv
+++ b/tb/cpr_tb.sv
@@ -114,6 +114,8 @@
   logic [3:0]   valid_fixed;
   logic [3:0]   data_fixed;
   logic [511:0] expect_data;
+  logic [31:0]  expect_phase;
+  logic [31:0]  expect_phase_other;
   longint       cycle;
 
   cpr_model u_model (
@@ -141,6 +143,8 @@
     .valid_fixed       (valid_fixed),
     .data_fixed        (data_fixed),
     .expect_data       (expect_data),
+    .expect_phase      (expect_phase),
+    .expect_phase_other(expect_phase_other),
     .cycle             (cycle)
   );
 
@@ -504,6 +508,11 @@
   endfunction
 
   // APB master
+  // The model's PHASE values are taken in the SETUP cycle, since a read returns the
+  // register as it stands at the edge that ends SETUP.
+  logic [31:0] setup_phase;
+  logic [31:0] setup_phase_other;
+
   task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] value,
                             output logic [31:0] read_data, output logic error, output int waits);
     logic ready;
@@ -515,6 +524,9 @@
     apb_paddr <= address;
     apb_pwdata <= value;
     apb_setup_age = apb_release_age;
+    @(negedge clk_apb);
+    setup_phase = expect_phase;
+    setup_phase_other = expect_phase_other;
     @(posedge clk_apb);
     #1.0;
     apb_penable <= 1'b1;
@@ -717,7 +729,7 @@
   localparam logic [3:0] IR_BIST_RESULT = 4'b0101;
   localparam logic [3:0] IR_SCAN_MODE = 4'b0110;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
-  localparam logic [31:0] IDCODE = 32'h1C9A0001;
+  localparam logic [31:0] IDCODE = 32'h2C9A0001;
 
   task automatic check_idcode(input string when);
     logic [63:0] value;
@@ -746,6 +758,45 @@
     end while (!result[13]);
   endtask
 
+  // SRAM accesses of a BIST run from reset
+  // March C- reads each of the 64 words five times and writes it five times. With every
+  // lane off nothing else reads an SRAM, and nothing else writes a fine-line SRAM. The
+  // coarse line can write once more as its gate opens, so its writes are not counted.
+  int reads_before [16];
+  int writes_before [16];
+
+  task automatic count_sram_accesses();
+    for (int i = 0; i < sram_probe::macros; i++) begin
+      reads_before[i] = sram_probe::reads[i];
+      writes_before[i] = sram_probe::writes[i];
+    end
+  endtask
+
+  function automatic logic is_fine_line(input string name);
+    for (int i = 0; i + 6 <= name.len(); i++)
+      if (name.substr(i, i + 5) == "u_lane")
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  task automatic check_march_accesses();
+    string name;
+    int    reads;
+    int    writes;
+    if (sram_probe::macros != 12)
+      fail($sformatf("%0d SRAM models, not 12", sram_probe::macros));
+    for (int i = 0; i < sram_probe::macros; i++) begin
+      name = $sformatf("%0s", sram_probe::paths[i]);
+      reads = sram_probe::reads[i] - reads_before[i];
+      writes = sram_probe::writes[i] - writes_before[i];
+      if (reads != 320)
+        fail($sformatf("%s read %0d words in the BIST run, not 320", name, reads));
+      if (is_fine_line(name) && writes != 320)
+        fail($sformatf("%s wrote %0d words in the BIST run, not 320", name, writes));
+    end
+    note("every SRAM read 320 words in the BIST run, and every fine-line SRAM wrote 320");
+  endtask
+
   task automatic run_bist(output logic [13:0] result, output longint started_cycle);
     tap_instruction(IR_BIST_START);
     started_cycle = cycle;
@@ -757,6 +808,49 @@
     apb_read(12'h024, value, error);
   endtask
 
+  // PHASE
+  localparam logic [11:0] PHASE_ADDRESS = 12'h02C;
+
+  int phase_reads = 0;
+  int phase_nonzero = 0;
+
+  task automatic read_phase(output logic [31:0] value, input string when);
+    logic error;
+    apb_read(PHASE_ADDRESS, value, error);
+    if (error)
+      fail($sformatf("PHASE read %s gave PSLVERR", when));
+    if (!test_mode_expected && value !== setup_phase && value !== setup_phase_other)
+      fail($sformatf("PHASE reads %h %s, the model expects %h or %h", value, when, setup_phase, setup_phase_other));
+    phase_reads++;
+    if (value != 32'd0)
+      phase_nonzero++;
+  endtask
+
+  task automatic check_phase(input string when);
+    logic [31:0] value;
+    read_phase(value, when);
+  endtask
+
+  task automatic check_phase_zero(input string when);
+    logic [31:0] value;
+    read_phase(value, when);
+    if (value !== 32'd0)
+      fail($sformatf("PHASE reads %h %s, not 0", value, when));
+  endtask
+
+  // Capture with STATUS or COMMIT, then read PHASE in the next transfer
+  task automatic capture_phase(input logic use_commit, input string when);
+    logic [31:0] status;
+    logic        error;
+    if (use_commit)
+      commit(error);
+    else
+      read_status(status, error);
+    if (error)
+      fail($sformatf("capture %s gave PSLVERR", when));
+    check_phase(when);
+  endtask
+
   // Common start
   task automatic start_up();
     note($sformatf("test %s, seed %0d, core period %0.6f ns", test_name, seed, core_period));
@@ -773,6 +867,7 @@
     checking = 1'b1;
     tap_logic_reset();
     expect_read(12'h000, 32'hffffffff, 32'h4C435052);
+    check_phase_zero("before any capture");
   endtask
 
   task automatic all_lanes_on();
@@ -798,6 +893,7 @@
       return;
     note($sformatf("words checked against the model: %0d %0d %0d %0d",
                    exact_words[0], exact_words[1], exact_words[2], exact_words[3]));
+    note($sformatf("PHASE reads checked against the model: %0d, %0d of them not 0", phase_reads, phase_nonzero));
     $display("BENCH PASS");
     $finish;
   endtask
@@ -825,7 +921,13 @@
     @(negedge clk_core);
     start_time = $realtime;
     counting = 1'b1;
-    wait_core(4000);
+    fork
+      wait_core(4000);
+      repeat (16) begin
+        capture_phase(1'b0, "after a STATUS read in the workload");
+        wait_core(random_range(0, 40));
+      end
+    join
     @(negedge clk_core);
     counting = 1'b0;
     gbps = real'(window_bits) / ($realtime - start_time);
@@ -838,6 +940,8 @@
       fail($sformatf("throughput %0.3f Gb/s under 576", gbps));
     report_evm(12.0);
     require_checked(3000);
+    if (phase_nonzero < 12)
+      fail($sformatf("only %0d of %0d PHASE reads in the workload were not 0", phase_nonzero, phase_reads));
   endtask
 
   // Standby
@@ -875,9 +979,75 @@
         reset_core(8);
       end
     join
+    check_phase($sformatf("after a STATUS read that met a core reset at offset %0d", offset));
     wait_core(40);
   endtask
 
+  // A PHASE read whose SETUP ends about 34 core cycles after the reset branch starts
+  task automatic phase_during_reset(input int offset);
+    wait_core(100);
+    capture_phase(offset % 2 == 1, $sformatf("before a core reset at offset %0d", offset));
+    fork
+      begin
+        repeat (2) @(posedge clk_apb);
+        check_phase($sformatf("with a core reset at offset %0d", offset));
+      end
+      begin
+        @(posedge clk_apb);
+        wait_core(offset);
+        reset_core(8);
+      end
+    join
+    check_phase($sformatf("after a core reset at offset %0d", offset));
+  endtask
+
+  // PHASE across each reset, and a read in the first cycle after it ends
+  task automatic phase_resets();
+    logic [31:0] held;
+    logic [31:0] value;
+    wait_core(100);
+
+    note("PHASE after a capture, a write to PHASE and a TAP reset");
+    capture_phase(1'b0, "after a STATUS read");
+    write_ok(PHASE_ADDRESS, 32'hffffffff);
+    read_phase(held, "after a write to PHASE");
+    if (held == 32'd0)
+      fail("PHASE reads 0 after a capture with the pilots running");
+    reset_tap();
+    read_phase(value, "in the first cycle after trst_n");
+    if (value !== held)
+      fail($sformatf("PHASE changed from %h to %h across a TAP reset", held, value));
+
+    note("PHASE in the first cycle after a core reset of 8 cycles");
+    reset_core(8);
+    check_phase("in the first cycle after a core reset of 8 cycles");
+    check_phase_zero("in the second access after a core reset");
+
+    note("PHASE in the first cycle after a core reset of 40 cycles");
+    wait_core(100);
+    capture_phase(1'b1, "after a COMMIT");
+    reset_core(40);
+    check_phase_zero("in the first cycle after a core reset of 40 cycles");
+
+    note("PHASE in the first cycle after an APB reset");
+    wait_core(100);
+    capture_phase(1'b0, "after a STATUS read");
+    reset_apb(4);
+    check_phase_zero("in the first cycle after an APB reset");
+
+    note("PHASE in the first cycle after core and APB resets together");
+    capture_phase(1'b0, "after a STATUS read");
+    fork
+      reset_core(8);
+      reset_apb(4);
+    join
+    check_phase_zero("in the first cycle after core and APB resets");
+
+    note("core reset before and during PHASE reads");
+    for (int offset = 0; offset < 46; offset++)
+      phase_during_reset(offset);
+  endtask
+
   task automatic commit_during_reset(input int offset);
     logic        error;
     logic [31:0] status;
@@ -901,6 +1071,7 @@
         reset_core(8);
       end
     join
+    check_phase($sformatf("after a commit that met a core reset at offset %0d", offset));
     wait_core(40);
     do
       read_status(status, status_error);
@@ -988,6 +1159,8 @@
     for (int offset = 0; offset < 80; offset += 4)
       status_during_reset(offset);
 
+    phase_resets();
+
     note("traffic after the resets");
     write_ok(12'h028, 32'h00000003);
     all_lanes_on();
@@ -1220,7 +1393,9 @@
     logic [13:0] result;
     longint      started;
     note("BIST from reset with every lane off");
+    count_sram_accesses();
     run_bist(result, started);
+    check_march_accesses();
     if (result != 14'h3000)
       fail($sformatf("BIST result %h after reset, expected 3000", result));
     tap_instruction(IR_IDCODE);
@@ -1260,7 +1435,9 @@
     if (!$value$plusargs("bist_expect=%h", expected))
       fail("bist_fault needs +bist_expect");
     note($sformatf("BIST from reset, expecting fail bits %03h", expected));
+    count_sram_accesses();
     run_bist(result, started);
+    check_march_accesses();
     if (result != {2'b11, 12'(expected)})
       fail($sformatf("BIST result %h, expected %h", result, {2'b11, 12'(expected)}));
     tap_instruction(IR_IDCODE);
