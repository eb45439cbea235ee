diff -ruN a/model/cpr_model.sv b/model/cpr_model.sv
--- a/model/cpr_model.sv
+++ b/model/cpr_model.sv
@@ -21,12 +21,14 @@
   input  logic         apb_pslverr,
   input  logic         reset_bypass,
   input  logic         symbols_unknown,
+  input  logic         bist_running,
   output logic [3:0]   expect_valid,
   output logic [3:0]   valid_fixed,
   output logic [3:0]   data_fixed,
   output logic [511:0] expect_data,
   output logic [31:0]  expect_phase,
   output logic [31:0]  expect_phase_other,
+  output logic         expect_refused,
   output longint       cycle
 );
 
@@ -42,6 +44,7 @@
   localparam int OFF_LAG        = 4;    // commit completion to a disabled lane's valid low
   localparam int DATA_HORIZON   = 1024; // configuration change to settled output data
   localparam int ESTIMATE_LAG   = 18;   // decimation to the estimators' output registers
+  localparam int BIST_LAG       = 8;    // BIST select edge to the symbol path's drop or release
 
   localparam int HISTORY = 1024;
   localparam int SAMPLES = 64;
@@ -227,6 +230,10 @@
   int           commits_seen;
   longint       enable_window_start [4];
   longint       enable_window_end [4];
+  longint       enable_acted [4];
+  logic [3:0]   acted_enable;
+  logic [3:0]   acted_turn_on;
+  int           acted_fine [4];
   logic [3:0]   enable_before;
   longint       lane_free_until [4];
   longint       data_free_until;
@@ -235,6 +242,8 @@
 
   logic [511:0] history_data [HISTORY];
   logic [1:0]   history_valid [HISTORY];   // 0 invalid, 1 valid, 2 unknown
+  logic         history_in_commit [HISTORY];
+  longint       history_settled_until;
 
   logic [11:0]  input_stage1 [4];
   logic [11:0]  input_stage2 [4];
@@ -249,11 +258,14 @@
   longint       first_strobe;
   int           sample_count;
   longint       sample_phase [4][SAMPLES];
+  longint       sample_pilots [SAMPLES][2][5];
   logic [31:0]  estimate;
   logic [31:0]  estimate_due [32];
   logic         estimate_pending [32];
   logic         request_pending = 1'b0;
+  logic         request_commit = 1'b0;
   int           request_edges = 0;
+  longint       commit_acted = -NEVER;
   logic [31:0]  snapshot = 32'd0;
   logic [31:0]  snapshot_late = 32'd0;
 
@@ -271,8 +283,10 @@
       offset[k] = 0;
       enable_window_start[k] = -NEVER;
       enable_window_end[k] = -NEVER;
+      enable_acted[k] = -NEVER;
     end
     enable_before = 4'd0;
+    acted_turn_on = 4'd0;
     offset_pending = 4'hf;
     for (int c = 0; c < 4; c++) begin
       input_stage1[c] = 12'd0;
@@ -296,8 +310,11 @@
     for (int i = 0; i < 32; i++)
       estimate_pending[i] = 1'b0;
     config_change_end = cycle;
-    for (int i = 0; i < HISTORY; i++)
+    for (int i = 0; i < HISTORY; i++) begin
       history_valid[i] = 2'd0;
+      history_in_commit[i] = 1'b0;
+    end
+    history_settled_until = -NEVER;
   endtask
 
   initial begin
@@ -335,6 +352,8 @@
       for (int i = 4; i > 0; i--)
         pilot_history[p][i] = pilot_history[p][i - 1];
       pilot_history[p][0] = unwrapped[p];
+      for (int i = 0; i < 5; i++)
+        sample_pilots[sample_count % SAMPLES][p][i] = pilot_history[p][i];
     end
     estimate_due[(cycle + ESTIMATE_LAG) % 32] = {16'(unwrapped[1]), 16'(unwrapped[0])};
     estimate_pending[(cycle + ESTIMATE_LAG) % 32] = 1'b1;
@@ -343,14 +362,9 @@
       first_strobe = cycle;
 
     for (int k = 0; k < 4; k++) begin
-      longint lo = pilot_history[0][align_lo[k]];
-      longint hi = pilot_history[1][align_hi[k]];
-      longint raw = unsigned_bits(lo - hi, 18);
-      longint difference;
-      longint term;
       if (offset_pending[k] && sample_count >= PRIMED_SAMPLES) begin
-        longint margin = unsigned_bits(raw + 16'h8000, 16);
-        offset[k] = unsigned_bits(raw + 18'h08000, 18) & 18'h30000;
+        longint margin = unsigned_bits(pilot_difference(sample_count, align_lo[k], align_hi[k]) + 16'h8000, 16);
+        offset[k] = captured_offset(sample_count, align_lo[k], align_hi[k]);
         offset_pending[k] = 1'b0;
         // A difference near half a turn makes the capture sample matter
         if (margin < 2048 || margin > 65536 - 2048) begin
@@ -358,17 +372,60 @@
           $display("model: offset of lane %0d captured near half a turn", k);
         end
       end
-      difference = wrap(raw - offset[k], 18);
-      term = (weight[k] * difference + 512) >>> 10;
-      sample_phase[k][sample_count % SAMPLES] = unsigned_bits(hi + term, 16);
+      sample_phase[k][sample_count % SAMPLES] = formed_phase(sample_count, align_lo[k], align_hi[k],
+                                                             weight[k], offset[k]);
     end
     sample_count++;
   endtask
 
+  // Interpolator arithmetic on a recorded sample, with any alignment, weight and offset
+  function automatic longint pilot_difference(input longint n, input int lo_align, input int hi_align);
+    return unsigned_bits(sample_pilots[n % SAMPLES][0][lo_align] - sample_pilots[n % SAMPLES][1][hi_align], 18);
+  endfunction
+
+  function automatic longint captured_offset(input longint n, input int lo_align, input int hi_align);
+    return unsigned_bits(pilot_difference(n, lo_align, hi_align) + 18'h08000, 18) & 18'h30000;
+  endfunction
+
+  function automatic longint formed_phase(input longint n, input int lo_align, input int hi_align,
+                                          input longint lane_weight, input longint lane_offset);
+    longint difference = wrap(pilot_difference(n, lo_align, hi_align) - lane_offset, 18);
+    longint term = (lane_weight * difference + 512) >>> 10;
+    return unsigned_bits(sample_pilots[n % SAMPLES][1][hi_align] + term, 16);
+  endfunction
+
+  // Segment of the word that leaves after an edge: its first sample and its cycle in the segment
+  function automatic longint segment_sample(input longint at_cycle);
+    longint position = at_cycle - first_strobe - PILOT_PIPELINE - UPSAMPLE_ALIGN;
+    return (first_strobe == NEVER || position < 0) ? -2 : position / 16 - 1;
+  endfunction
+
+  function automatic int segment_position(input longint at_cycle);
+    longint position = at_cycle - first_strobe - PILOT_PIPELINE - UPSAMPLE_ALIGN;
+    return (first_strobe == NEVER || position < 0) ? 0 : int'(position % 16);
+  endfunction
+
+  // The core acts on a COMMIT, with the shadows held still while it runs. The coarse line
+  // takes the symbols of the access for the old set of subcarriers up to this edge, and for
+  // the new set from two edges later (a late synchronizer or a closed gate each add one).
+  task automatic act_on_commit();
+    acted_enable = shadow_enable;
+    for (int k = 0; k < 4; k++) begin
+      acted_fine[k] = int'(shadow_lane[k][6:0]);
+      acted_turn_on[k] = config_known && shadow_enable[k] && !enable[k] && int'(shadow_coarse) == coarse;
+    end
+    for (longint e = (commit_start > cycle - HISTORY) ? commit_start : cycle - HISTORY + 1; e < cycle; e++)
+      if (history_in_commit[e % HISTORY]) begin
+        history_valid[e % HISTORY] = (|enable) ? 2'd1 : 2'd0;
+        history_in_commit[e % HISTORY] = 1'b0;
+      end
+  endtask
+
   // Load a completed commit
   task automatic take_commit();
     logic [3:0] new_enable;
     logic       data_change;
+    logic       coarse_change;
     new_enable = (commit_result == 0) ? commit_enable : 4'd0;
     if (commit_result == 2) begin
       config_known = 1'b0;
@@ -378,9 +435,12 @@
       return;
     end
     data_change = !config_known;
+    coarse_change = !config_known;
     if (commit_result == 0) begin
-      if (coarse != int'(commit_coarse))
+      if (coarse != int'(commit_coarse)) begin
         data_change = 1'b1;
+        coarse_change = 1'b1;
+      end
       for (int k = 0; k < 4; k++) begin
         int lo = (commit_lane[k][10:8] > 4) ? 4 : int'(commit_lane[k][10:8]);
         int hi = (commit_lane[k][14:12] > 4) ? 4 : int'(commit_lane[k][14:12]);
@@ -394,16 +454,26 @@
       end
       coarse = int'(commit_coarse);
     end
+    // The symbols of the access are settled from the edge at which the core acted
+    if (commit_result == 0 && commit_acted >= commit_window_start)
+      history_settled_until = commit_window_end + 2;
+
     config_known = 1'b1;
     for (int k = 0; k < 4; k++) begin
       if (new_enable[k] != enable[k] || data_change) begin
         enable_before[k] = enable[k];
         enable_window_start[k] = (commit_window_start > reset_asserted) ? commit_window_start : reset_asserted;
         enable_window_end[k] = commit_window_end;
-        lane_free_until[k] = commit_window_end + COARSE_BASE + 4 * coarse + fine[k] + LANE_LATENCY + 64;
+        enable_acted[k] = -NEVER;
+        // A turn-on with the coarse line unchanged is checked from the edge at which the core acted
+        if (new_enable[k] && !enable[k] && !coarse_change && commit_acted >= commit_window_start)
+          enable_acted[k] = commit_acted;
+        else
+          lane_free_until[k] = commit_window_end + COARSE_BASE + 4 * coarse + fine[k] + LANE_LATENCY + 64;
       end
     end
     enable = new_enable;
+    acted_turn_on = 4'd0;
     offset_pending = 4'hf;
     if (data_change) begin
       config_change_end = commit_window_end;
@@ -413,13 +483,14 @@
 
   // Expected output of one lane after this edge
   task automatic evaluate_lane(input int k);
-    longint latency = COARSE_BASE + 4 * coarse + fine[k] + LANE_LATENCY;
+    logic   turning_on = commit_busy && commit_acted >= commit_start && acted_turn_on[k];
+    longint acted_edge = turning_on ? commit_acted : enable_acted[k];
+    longint latency = COARSE_BASE + 4 * coarse + (turning_on ? acted_fine[k] : fine[k]) + LANE_LATENCY;
     longint source = cycle - latency;
     longint lane_entry = source + COARSE_BASE + 4 * coarse;
-    longint position = cycle - first_strobe - PILOT_PIPELINE - UPSAMPLE_ALIGN;
-    longint second = (first_strobe == NEVER || position < 0) ? -1 : position / 16;
-    longint first = second - 1;
-    int segment_cycle = int'((position < 0) ? 0 : position % 16);
+    longint first = segment_sample(cycle);
+    longint second = first + 1;
+    int segment_cycle = segment_position(cycle);
     longint first_arrival = first_strobe + 16 * first + PILOT_PIPELINE;
     logic [1:0] symbol_state = (source < 1 || cycle - source >= HISTORY) ? 2'd0 : history_valid[source % HISTORY];
     logic must_be_low = 1'b0;
@@ -431,15 +502,24 @@
       must_be_low = 1'b1;
     if (config_known && !commit_busy && !enable[k] && cycle > enable_window_end[k] + OFF_LAG)
       must_be_low = 1'b1;
-    if (config_known && enable[k] && !enable_before[k]) begin
-      if (first_arrival <= enable_window_start[k] || lane_entry < enable_window_start[k])
+    if (turning_on || (config_known && enable[k] && !enable_before[k])) begin
+      if (acted_edge > -NEVER) begin
+        // The lane takes symbols from the edge after the core acts, and counts phase samples
+        // from the fourth edge after that, so the first segment starts with a sample that the
+        // estimators loaded at or after the acting edge. A late request synchronizer and a
+        // closed lane gate add an edge each.
+        if (first_arrival - 4 < acted_edge || lane_entry < acted_edge)
+          must_be_low = 1'b1;
+        else if (first_arrival - 4 <= acted_edge + 1 || lane_entry <= acted_edge + 1)
+          free = 1'b1;
+      end else if (first_arrival <= enable_window_start[k] || lane_entry < enable_window_start[k])
         must_be_low = 1'b1;
     end
-    if (!config_known || commit_busy || cycle <= lane_free_until[k] || symbol_state == 2'd2)
+    if (!config_known || (commit_busy && !turning_on) || cycle <= lane_free_until[k] || symbol_state == 2'd2)
       free = 1'b1;
-    if (first_arrival > enable_window_start[k] && first_arrival <= enable_window_end[k] + 2)
+    if (acted_edge == -NEVER && first_arrival > enable_window_start[k] && first_arrival <= enable_window_end[k] + 2)
       free = 1'b1;
-    valid = enable[k] && symbol_state == 2'd1;
+    valid = (enable[k] || turning_on) && symbol_state == 2'd1;
 
     // The lanes see the reset through their own input register
     if (cycle - reset_asserted <= RESET_LAG) begin
@@ -459,10 +539,13 @@
   endtask
 
   // Core cycle
-  logic in_reset;
-  logic was_in_reset = 1'b0;
-  logic any_on_known;
-  logic any_on;
+  logic   in_reset;
+  logic   was_in_reset = 1'b0;
+  logic   any_on_known;
+  logic   any_on;
+  logic   acted_now;
+  logic   bist_was_running = 1'b0;
+  longint bist_stopped = -NEVER;
 
   always @(posedge clk_core) begin
     cycle = cycle + 1;
@@ -503,6 +586,20 @@
 
     was_in_reset = in_reset;
 
+    // BIST empties both valid lines and drops the symbols until it stops. The edges
+    // cross a synchronizer, so the outputs near the start and the symbols near the
+    // stop are not checked.
+    if (bist_running && !bist_was_running) begin
+      for (int i = 0; i < HISTORY; i++)
+        history_valid[i] = 2'd0;
+      for (int k = 0; k < 4; k++)
+        if (lane_free_until[k] < cycle + BIST_LAG)
+          lane_free_until[k] = cycle + BIST_LAG;
+    end
+    if (!bist_running && bist_was_running)
+      bist_stopped = cycle;
+    bist_was_running = bist_running;
+
     // The request reaches the core through two flops, and the snapshot takes the
     // estimates one edge later. A late synchronizer adds an edge.
     if (request_pending) begin
@@ -512,21 +609,30 @@
       if (request_edges == 3) begin
         snapshot_late = estimate;
         request_pending = 1'b0;
+        if (request_commit && !in_reset) begin
+          commit_acted = cycle;
+          act_on_commit();
+        end
       end
     end
 
     // Record this cycle's symbols
-    any_on_known = !commit_busy;
-    any_on = |enable;
+    acted_now = commit_busy && commit_acted >= commit_start;
+    any_on_known = !commit_busy || (acted_now && (cycle <= commit_acted || cycle > commit_acted + 2));
+    any_on = (acted_now && cycle > commit_acted) ? |acted_enable : |enable;
     for (int k = 0; k < 4; k++)
-      if (cycle >= enable_window_start[k] && cycle <= enable_window_end[k] + 2)
+      if (cycle >= enable_window_start[k] && cycle <= enable_window_end[k] + 2 && cycle > history_settled_until)
         any_on_known = 1'b0;
     history_data[cycle % HISTORY] = sym_in_data;
-    if (in_reset || !sym_in_valid)
+    history_in_commit[cycle % HISTORY] = 1'b0;
+    if (in_reset || !sym_in_valid || bist_running)
       history_valid[cycle % HISTORY] = 2'd0;
-    else if (symbols_unknown || !config_known || !any_on_known)
+    else if (symbols_unknown || !config_known || cycle <= bist_stopped + BIST_LAG)
       history_valid[cycle % HISTORY] = 2'd2;
-    else
+    else if (!any_on_known) begin
+      history_valid[cycle % HISTORY] = 2'd2;
+      history_in_commit[cycle % HISTORY] = 1'b1;
+    end else
       history_valid[cycle % HISTORY] = any_on ? 2'd1 : 2'd0;
     if (symbols_unknown)
       for (int k = 0; k < 4; k++)
@@ -544,10 +650,14 @@
   logic        apb_stage1;
   logic        apb_stage2;
   int          core_reset_age = 1000;
+  logic        core_sync_stage1 = 1'b0;
+  logic        core_sync_stage2 = 1'b0;
+  logic        core_reset_flop = 1'b1;
 
   initial begin
     expect_phase = 32'd0;
     expect_phase_other = 32'd0;
+    expect_refused = 1'b0;
   end
 
   function automatic logic handshake_address(input logic [11:0] address, input logic write, input logic [31:0] data);
@@ -564,25 +674,39 @@
     end
   end
 
-  always @(negedge rst_core_n)
+  // The APB side follows the core reset through a synchronizer that rst_core_n
+  // clears at once, and a flop behind it.
+  always @(negedge rst_core_n) begin
     core_reset_age = 0;
+    core_sync_stage1 = 1'b0;
+    core_sync_stage2 = 1'b0;
+  end
 
   // Each edge leaves the value that a read whose SETUP ends at the next edge returns
   always @(posedge clk_apb) begin
     logic apb_in_reset;
+    logic core_sync_n;
+    logic core_reset_shown;
     apb_in_reset = reset_bypass ? !rst_apb_n : !apb_stage2;
+    core_sync_n = reset_bypass ? rst_core_n : core_sync_stage2;
+    core_reset_shown = !core_sync_n || core_reset_flop;
     if (core_reset_age < 1000)
       core_reset_age++;
 
-    // raise the request and complete the handshake
+    // Raise the request, unless the synchronizer or the flop behind it shows the core
+    // reset. A refused access whose SETUP ended here ends in its first ACCESS cycle.
     if (apb_in_reset) begin
       request_raised = 1'b0;
       request_pending = 1'b0;
     end else if (apb_psel && handshake_address(apb_paddr, apb_pwrite, apb_pwdata)) begin
       if (!request_raised && !apb_pready) begin
         request_raised = 1'b1;
-        request_pending = 1'b1;
-        request_edges = 0;
+        expect_refused = core_reset_shown && !apb_penable;
+        if (!core_reset_shown) begin
+          request_pending = 1'b1;
+          request_commit = apb_pwrite;
+          request_edges = 0;
+        end
       end
       if (apb_penable && apb_pready) begin
         request_raised = 1'b0;
@@ -603,6 +727,10 @@
       expect_phase = 32'd0;
       expect_phase_other = 32'd0;
     end
+
+    core_reset_flop = !core_sync_n;
+    core_sync_stage2 = rst_core_n && core_sync_stage1;
+    core_sync_stage1 = rst_core_n;
   end
 
 endmodule
diff -ruN a/tb/cpr_tb.sv b/tb/cpr_tb.sv
--- a/tb/cpr_tb.sv
+++ b/tb/cpr_tb.sv
@@ -110,12 +110,14 @@
 
   logic         test_mode_expected = 1'b0;
   logic         symbols_unknown = 1'b0;
+  logic         bist_running = 1'b0;
   logic [3:0]   expect_valid;
   logic [3:0]   valid_fixed;
   logic [3:0]   data_fixed;
   logic [511:0] expect_data;
   logic [31:0]  expect_phase;
   logic [31:0]  expect_phase_other;
+  logic         expect_refused;
   longint       cycle;
 
   cpr_model u_model (
@@ -139,12 +141,14 @@
     .apb_pslverr       (apb_pslverr),
     .reset_bypass      (test_mode_expected),
     .symbols_unknown   (symbols_unknown),
+    .bist_running      (bist_running),
     .expect_valid      (expect_valid),
     .valid_fixed       (valid_fixed),
     .data_fixed        (data_fixed),
     .expect_data       (expect_data),
     .expect_phase      (expect_phase),
     .expect_phase_other(expect_phase_other),
+    .expect_refused    (expect_refused),
     .cycle             (cycle)
   );
 
@@ -547,6 +551,13 @@
     apb_psel <= 1'b0;
     apb_penable <= 1'b0;
     apb_pwrite <= 1'b0;
+
+    // A handshake access whose SETUP ends while the APB side shows the core reset raises no request
+    if (u_model.handshake_address(address, write, value) && expect_refused && (waits != 0 || !error)) begin
+      string access = write ? "COMMIT" : "STATUS read";
+      fail($sformatf("%s whose SETUP ended while the APB side showed the core reset ended in ACCESS cycle %0d with PSLVERR %0b, not in the first with PSLVERR 1",
+                     access, waits + 1, error));
+    end
   endtask
 
   function automatic logic is_local(input logic [11:0] address);
@@ -1088,6 +1099,45 @@
     end
   endtask
 
+  // COMMIT right after a core reset of minimum length
+  // The reset falls just after the SETUP cycle begins and rises shortly before it ends, so
+  // at the edge that ends SETUP only the synchronizer shows it, and not yet the flop behind it.
+  task automatic commit_after_short_reset(input real fall_before, input real rise_before);
+    logic [31:0] unused;
+    logic        error;
+    int          waits;
+    logic [31:0] value;
+    logic        value_error;
+    note($sformatf("COMMIT whose SETUP ends %0.1f ns after a core reset rises (%0.1f ns after it falls)",
+                   rise_before, fall_before - rise_before));
+    write_ok(12'h028, 32'h00000003);
+    fork
+      apb_access(1'b1, 12'h020, 32'd1, unused, error, waits);
+      begin
+        @(posedge clk_apb);
+        #(10.0 - fall_before) rst_core_n = 1'b0;
+        #(fall_before - rise_before) rst_core_n = 1'b1;
+      end
+    join
+    if (!error || waits != 0)
+      fail($sformatf("COMMIT right after a short core reset ended in ACCESS cycle %0d with PSLVERR %0b, not in the first with PSLVERR 1",
+                     waits + 1, error));
+    apb_read(12'h028, value, value_error);
+    if (value_error || value[1:0] != 2'b11)
+      fail($sformatf("EVENTS reads %h after the refused COMMIT, expected core_reset_seen and commit_error", value));
+
+    // Check that every subcarrier stays off until the next COMMIT. The pilot path locks
+    // again 424 cycles after the reset, so a wrongly taken configuration shows within T_k of that.
+    outputs_held_low = 1'b1;
+    wait_core(424 + 48 + 4 * config_coarse + 14 + 127 + 200);
+    read_status(value, value_error);
+    if (value_error || value[8:4] != 5'd0)
+      fail($sformatf("STATUS %h after the refused COMMIT (PSLVERR %0b), expected every root gate closed", value, value_error));
+    outputs_held_low = 1'b0;
+    commit_ok();
+    wait_settled(4'hf, 100);
+  endtask
+
   task automatic test_resets();
     logic [31:0] value;
     logic        error;
@@ -1095,6 +1145,10 @@
     all_lanes_on();
     wait_settled(4'hf, 100);
 
+    commit_after_short_reset(9.0, 1.5);
+    commit_after_short_reset(9.5, 2.0);
+    commit_after_short_reset(8.5, 0.5);
+
     note("core reset alone");
     reset_core(8);
     fork
@@ -1168,6 +1222,206 @@
     require_checked(200);
   endtask
 
+  // Commits timed against the estimator rhythm
+  // The core acts on a COMMIT at the third clk_core edge after the clk_apb edge that ends
+  // SETUP, and the estimators load sample n at the model's strobe edge + ESTIMATE_LAG.
+  function automatic longint core_edges_at(input real at_time);
+    return longint'($floor((at_time - 0.1 - core_period / 2.0) / core_period)) + 1;
+  endfunction
+
+  // Find the first clk_apb edge at least "ahead" edges away that can end the SETUP of a
+  // COMMIT which the core acts on "lag" edges after the estimators load a sample
+  task automatic find_setup_end(input int lag, input int ahead, output real setup_end);
+    @(posedge clk_apb);
+    if (core_edges_at($realtime) != cycle)
+      fail("clk_core edge count differs from the model's");
+    if (u_model.sample_count == 0)
+      fail("no estimator sample to time the COMMIT against");
+    setup_end = $realtime + 10.0 * ahead;
+    while ((core_edges_at(setup_end) + 3 - u_model.first_strobe - u_model.ESTIMATE_LAG) % 16 != lag)
+      setup_end += 10.0;
+  endtask
+
+  task automatic wait_apb_edge(input real edge_time);
+    if ($realtime > edge_time)
+      fail($sformatf("clk_apb edge at %0.1f ns already passed", edge_time));
+    while ($realtime < edge_time - 1.0)
+      @(posedge clk_apb);
+  endtask
+
+  // Phase samples formed with one set of settings
+  // After a COMMIT that changes a subcarrier's alignment or weight, each phase sample must
+  // be formed wholly with the old settings and offset or, from one switch sample on, wholly
+  // with the committed settings and the offset that the switch sample captured. The watch
+  // keeps every switch sample that explains each valid word seen so far.
+  typedef struct {
+    int     lo;
+    int     hi;
+    longint weight;
+    longint offset;
+  } lane_settings;
+
+  function automatic longint formed(input longint n, input lane_settings settings);
+    return u_model.formed_phase(n, settings.lo, settings.hi, settings.weight, settings.offset);
+  endfunction
+
+  function automatic lane_settings committed_at(input longint m, input lane_settings settings);
+    lane_settings result = settings;
+    result.offset = u_model.captured_offset(m, settings.lo, settings.hi);
+    return result;
+  endfunction
+
+  longint samples_watched_until;
+
+  task automatic watch_samples(input int k, input lane_settings previous, input lane_settings following,
+                               input longint switch_low, input longint switch_high, input logic new_only,
+                               output longint first_valid);
+    int          latency = 4 * config_coarse + 14 + config_fine[k];
+    logic [63:0] possible = '0;
+    first_valid = -1;
+    for (longint m = switch_low; m <= switch_high; m++)
+      possible[m - switch_low] = 1'b1;
+    while (cycle < samples_watched_until) begin
+      @(negedge clk_core);
+      if (sym_out_valid[k]) begin
+        longint       n = u_model.segment_sample(cycle);
+        int           position = u_model.segment_position(cycle);
+        logic [127:0] symbols = u_model.history_data[(cycle - latency) % u_model.HISTORY][128 * k +: 128];
+        logic [127:0] data = sym_out_data[128 * k +: 128];
+        logic [63:0]  explained = '0;
+        if (first_valid < 0)
+          first_valid = cycle;
+        for (longint m = switch_low; m <= switch_high; m++)
+          if (possible[m - switch_low] && !(new_only && n < m)) begin
+            lane_settings committed = committed_at(m, following);
+            longint first_phase = (n < m) ? formed(n, previous) : formed(n, committed);
+            longint second_phase = (n + 1 < m) ? formed(n + 1, previous) : formed(n + 1, committed);
+            if (u_model.derotate(symbols, first_phase, second_phase, position) == data)
+              explained[m - switch_low] = 1'b1;
+          end
+        if (explained == 0)
+          report_unexplained(k, n, position, symbols, data, previous, following);
+        possible = explained;
+      end else if (first_valid >= 0)
+        fail($sformatf("lane %0d valid fell at cycle %0d after the COMMIT, with every input word valid", k, cycle));
+    end
+  endtask
+
+  // Name the sample that a word was derotated with, where a segment from an old sample
+  // to a committed one, with one of them mixed, explains it
+  task automatic report_unexplained(input int k, input longint n, input int position, input logic [127:0] symbols,
+                                    input logic [127:0] data, input lane_settings previous, input lane_settings following);
+    lane_settings mixed = previous;
+    logic [15:0]  mixed_first;
+    logic [15:0]  mixed_second;
+    mixed.weight = following.weight;
+    mixed_first = 16'(formed(n, mixed));
+    mixed_second = 16'(formed(n + 1, mixed));
+    $display("tb: lane %0d cycle %0d data %h, segment from sample %0d", k, cycle, data, n);
+    for (longint i = n; i <= n + 1; i++)
+      $display("tb: sample %0d formed with the old settings %h, with the committed ones %h, mixed %h", i,
+               16'(formed(i, previous)), 16'(formed(i, committed_at(i, following))), 16'(formed(i, mixed)));
+    if (u_model.derotate(symbols, mixed_first, formed(n + 1, committed_at(n + 1, following)), position) == data)
+      fail($sformatf("lane %0d word at cycle %0d is derotated from sample %0d = %h, formed with the committed weight but the old alignment and offset",
+                     k, cycle, n, mixed_first));
+    if (u_model.derotate(symbols, formed(n, previous), mixed_second, position) == data)
+      fail($sformatf("lane %0d word at cycle %0d is derotated from sample %0d = %h, formed with the committed weight but the old alignment and offset",
+                     k, cycle, n + 1, mixed_second));
+    if (u_model.derotate(symbols, formed(n, previous), formed(n + 1, committed_at(n + 1, following)), position) == data)
+      fail($sformatf("lane %0d word at cycle %0d after the turn-on is derotated from sample %0d = %h, formed with the settings from before the COMMIT",
+                     k, cycle, n, 16'(formed(n, previous))));
+    fail($sformatf("lane %0d word at cycle %0d is derotated from no samples formed wholly with the old or the committed settings",
+                   k, cycle));
+  endtask
+
+  // Turn subcarrier 0 on with the worked example at each offset against the estimator rhythm,
+  // with its gate still open and closed. Subcarrier 1 can stay on meanwhile, its alignment
+  // and weight changed by the same COMMIT.
+  // Its pilots are then moved half a turn apart while subcarrier 0 is off, so that the
+  // offsets captured before and after the COMMIT differ by a turn and a sample that mixes
+  // the two settings is far from either.
+  task automatic set_sweep_lanes(input logic [3:0] enable, input int fine, input lane_settings lane0,
+                                 input lane_settings lane1);
+    config_enable = enable;
+    config_fine[0] = fine;
+    config_align_lo[0] = lane0.lo;
+    config_align_hi[0] = lane0.hi;
+    config_weight[0] = int'(lane0.weight);
+    config_fine[1] = 29;
+    config_align_lo[1] = lane1.lo;
+    config_align_hi[1] = lane1.hi;
+    config_weight[1] = int'(lane1.weight);
+    write_ok(12'h004, {28'd0, config_enable});
+    write_ok(12'h010, lane_word(0));
+    write_ok(12'h014, lane_word(1));
+  endtask
+
+  task automatic turn_on_sweep(input int coarse, input int first_lag, input logic with_lane1, input logic new_only);
+    lane_settings lane0_before = '{0, 0, 0, 0};
+    lane_settings lane0_after = '{0, 2, 896, 0};
+    lane_settings lane1_before = '{0, 0, 128, 0};
+    lane_settings lane1_after = '{0, 1, 640, 0};
+    real          pilot_move = TURN / 2.0;
+    real          setup_end;
+    int           gap;
+    longint       switch_low;
+    longint       switch_high;
+    longint       ended;
+    longint       first_valid [2];
+    int           bound;
+    config_coarse = coarse;
+    set_sweep_lanes(with_lane1 ? 4'b0010 : 4'b0000, 0, lane0_before, lane1_before);
+    write_config();
+    commit_ok();
+    for (int i = 0; i < (with_lane1 ? 16 : 32); i++) begin
+      int lag = (first_lag + (with_lane1 ? i : i / 2)) % 16;
+
+      // Plan the turn-on first, and switch subcarrier 0 off "gap" clk_apb cycles ahead of
+      // it. A gap of 23 leaves the gates of subcarrier 0 and the coarse line open, and one
+      // of 62 lets them close and the pilots settle after a move.
+      gap = (with_lane1 || i % 2 == 1) ? 62 : 23;
+      set_sweep_lanes(with_lane1 ? 4'b0010 : 4'b0000, 0, lane0_before, lane1_before);
+      find_setup_end(lag, gap + 2, setup_end);
+      wait_apb_edge(setup_end - 10.0 * gap);
+      commit_ok();
+
+      // The pilots have not moved since this COMMIT captured the offsets
+      lane1_before.offset = u_model.captured_offset(u_model.sample_count - 1, lane1_before.lo, lane1_before.hi);
+      if (with_lane1) begin
+        pilot_offset_lo += pilot_move;
+        pilot_move = -pilot_move;
+      end
+
+      // turn it on with LANE0 = 0x03802003
+      set_sweep_lanes(with_lane1 ? 4'b0011 : 4'b0001, 3, lane0_after, lane1_after);
+      if (lane_word(0) != 32'h03802003)
+        fail($sformatf("LANE0 word %h is not the worked example", lane_word(0)));
+
+      // commit and watch both subcarriers from SETUP on
+      bound = 4 * config_coarse + 14 + config_fine[0] + 48;
+      wait_apb_edge(setup_end - 20.0);
+      switch_low = u_model.sample_count - 1;
+      switch_high = switch_low + 6;
+      samples_watched_until = cycle + 2000;
+      first_valid[1] = 0;
+      fork
+        begin
+          commit_ok();
+          ended = core_edges_at($realtime - 1.0);
+          samples_watched_until = ended + bound + 64;
+        end
+        watch_samples(0, lane0_before, lane0_after, switch_low, switch_high, new_only, first_valid[0]);
+        if (with_lane1)
+          watch_samples(1, lane1_before, lane1_after, switch_low, switch_high, 1'b0, first_valid[1]);
+      join
+      if (first_valid[0] < 0 || first_valid[0] > ended + bound)
+        fail($sformatf("subcarrier 0 not valid within T_0 + 48 = %0d cycles after the COMMIT ended (core acting %0d edges after a sample)",
+                       bound, lag));
+      note($sformatf("core acting %0d edges after a sample and %0d after it switched subcarrier 0 off: valid from %0d cycles after the end of the COMMIT",
+                     lag, int'(10.0 * (gap - 2) / core_period), first_valid[0] - ended));
+    end
+  endtask
+
   // Enables mid-traffic
   task automatic test_enables();
     all_lanes_on();
@@ -1196,6 +1450,9 @@
     commit_ok();
     wait_settled(4'hf, 200);
     require_checked(300);
+
+    note("turn-on of subcarrier 0 with each timing of the COMMIT");
+    turn_on_sweep(0, 2, 1'b0, 1'b1);
   endtask
 
   // Input gaps and skewed lanes
@@ -1271,6 +1528,14 @@
     if (latency > 256)
       fail($sformatf("pilot path latency %0d cycles over 256", latency));
     require_checked(1000);
+
+    // Bring the pilots 0.36 turn apart again. At their extreme offsets they lie almost a
+    // turn apart, and half a turn more would put them on the boundary of the offset capture.
+    note("worked example committed with each timing against the estimator rhythm");
+    pilot_offset_lo = 0.9;
+    pilot_offset_hi = -1.3;
+    wait_core(500);
+    turn_on_sweep(45, 0, 1'b1, 1'b0);
   endtask
 
   // BIST during traffic
@@ -1388,6 +1653,96 @@
     gap_every = 0;
   endtask
 
+  // BIST stopped before done
+  // The run overwrites the SRAM words, so no word that was in the delay lines when it started
+  // may leave valid after the stop. Each lane resumes with the symbols that enter after it.
+  // The stop begins at the core edge stop_after cycles after BIST_START, and trst_n falls
+  // phase of a cycle later. Test-Logic-Reset then takes four TCK cycles and BYPASS ten.
+  localparam int STOP_TRST = 0;
+  localparam int STOP_RESET_STATE = 1;
+  localparam int STOP_BYPASS = 2;
+
+  task automatic bist_stopped(input int method, input int stop_after, input real phase = 0.25);
+    int          delay = 4 * config_coarse + 14 + config_fine[0];
+    real         loaded;
+    real         stop_time;
+    longint      started;
+    longint      stopped = 64'sh3fff_ffff_ffff_ffff;
+    longint      resumed [4] = '{-1, -1, -1, -1};
+    logic [13:0] result;
+    logic        unused;
+    wait_settled(4'hf, 50);
+    tap_instruction(IR_BIST_START);
+    bist_running = 1'b1;
+    loaded = $realtime;
+    started = cycle;
+    fork
+      begin
+        wait_core(stop_after);
+        case (method)
+          STOP_TRST: begin
+            #(phase * core_period) trst_n = 1'b0;
+            bist_running = 1'b0;
+            stopped = cycle;
+            stop_time = $realtime;
+            tap_tms = 1'b1;
+            #25.0 trst_n = 1'b1;
+          end
+          STOP_RESET_STATE: begin
+            repeat (4) tap_step(1'b1, 1'b0, unused);
+            bist_running = 1'b0;
+            stopped = cycle;
+            stop_time = $realtime;
+          end
+          default: begin
+            tap_instruction(IR_BYPASS);
+            bist_running = 1'b0;
+            stopped = cycle;
+            stop_time = $realtime;
+          end
+        endcase
+        note($sformatf("BIST stopped %0.2f cycles after BIST_START, with %0d core edges between",
+                       (stop_time - loaded) / core_period, stopped - started));
+        tap_logic_reset();
+        tap_instruction(IR_BIST_RESULT);
+        read_bist(result);
+        if (result != 14'h1000)
+          fail($sformatf("BIST result %h after a stopped run, expected 1000", result));
+        tap_instruction(IR_IDCODE);
+      end
+
+      // watch every lane until its traffic has resumed
+      while (cycle < stopped + delay + 64) begin
+        @(negedge clk_core);
+        for (int k = 0; k < 4; k++) begin
+          if (sym_out_valid[k] && cycle > started + u_model.BIST_LAG) begin
+            if (cycle <= stopped)
+              fail($sformatf("lane %0d valid at cycle %0d, %0d cycles after BIST_START, while BIST runs", k, cycle, cycle - started));
+            if (cycle - delay <= stopped)
+              fail($sformatf("lane %0d valid at cycle %0d, %0d cycles after BIST_START and %0d after the stop, with a word that entered %0d cycles before the stop",
+                             k, cycle, cycle - started, cycle - stopped, stopped - (cycle - delay)));
+            if (sym_out_data[128 * k +: 128] != expect_data[128 * k +: 128])
+              fail($sformatf("lane %0d word at cycle %0d after the stop is not the symbol of T_k = %0d cycles before",
+                             k, cycle, delay));
+            if (resumed[k] < 0)
+              resumed[k] = cycle;
+          end else if (resumed[k] >= 0 && !sym_out_valid[k])
+            fail($sformatf("lane %0d lost the word at cycle %0d after its traffic resumed", k, cycle));
+        end
+      end
+    join
+
+    // Each lane resumes with the first symbol that the block accepts after the stop
+    for (int k = 0; k < 4; k++) begin
+      if (resumed[k] < 0)
+        fail($sformatf("lane %0d did not resume within T_k + 64 cycles of the stop", k));
+      if (resumed[k] - delay <= stopped || resumed[k] - delay > stopped + u_model.BIST_LAG || resumed[k] != resumed[0])
+        fail($sformatf("lane %0d resumed with the symbol that entered %0d cycles after the stop, lane 0 with the one of %0d",
+                       k, resumed[k] - delay - stopped, resumed[0] - delay - stopped));
+    end
+    note($sformatf("traffic resumed with the symbol that entered %0d cycles after the stop", resumed[0] - delay - stopped));
+  endtask
+
   // Memory BIST through the TAP
   task automatic test_bist();
     logic [13:0] result;
@@ -1412,6 +1767,24 @@
     bist_in_traffic(13);
     wait_settled(4'hf, 100);
 
+    note("BIST stopped before done, with every lane at its longest delay");
+    config_coarse = 63;
+    for (int k = 0; k < 4; k++)
+      config_fine[k] = 127;
+    write_config();
+    commit_ok();
+    bist_stopped(STOP_TRST, 25);
+    bist_stopped(STOP_RESET_STATE, 20);
+    bist_stopped(STOP_BYPASS, 40);
+    bist_stopped(STOP_TRST, 290);
+
+    // Sweep trst_n over the first three cycles of a run in quarter-cycle steps. The start
+    // request then covers one, two or three core edges, so bist_mode is high for as many
+    // cycles, and the first four runs last exactly one.
+    note("BIST stopped by trst_n within its first three cycles");
+    for (int step = 0; step < 12; step++)
+      bist_stopped(STOP_TRST, 1 + step / 4, (real'(step % 4) + 0.5) / 4.0);
+
     note("BIST start during core reset");
     @(posedge clk_core);
     rst_core_n = 1'b0;
