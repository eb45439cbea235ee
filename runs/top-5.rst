======================================================
top-5: the tree of run top-4 with a faster routing stage
======================================================

Run top-5 starts from the clock tree of run top-4 and changes only the
routing stage, which now repairs hold on placement parasitics. The global
router is not told of buffers added that way, and the first attempt crashed
in legalization during the incremental global route::

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    7# dpl::Opendp::detailedPlacement(...)

That attempt had added 4,060 hold buffers in about ten minutes, against the
unfinished first pass of run top-4. The stage now legalizes and routes the
level globally again in full.

Second attempt
--------------

At commit c90d676 the top routed with no violations and went through the ECO
and the final stage to GDS::

   timing global_route_repair: setup WNS -20.4 TNS -176.5 (slow), hold WNS -0.3 TNS -0.3 (fast)
   route: detailed routing left 0 violations and 0 antenna violations
   timing eco_1_start: setup WNS -2.9 TNS -2.9 (slow), hold WNS -36.0 TNS -1086.0 (fast)
   eco: round 1, 575 instances new or resized
   timing eco_rerouted_func: setup WNS 4.8 TNS 0.0 (slow), hold WNS 0.6 TNS 0.0 (fast)
   timing eco_rerouted_capture: setup WNS 19.1 TNS 0.0 (slow), hold WNS 9.7 TNS 0.0 (fast)
   timing eco_rerouted_mbist: setup WNS 4.8 TNS 0.0 (slow), hold WNS 0.6 TNS 0.0 (fast)
   timing eco_rerouted_shift: setup WNS 438.1 TNS 0.0 (slow), hold WNS 9.7 TNS 0.0 (fast)
   final: 57673 cells, cell area 8155.6 um2, taps 204.1 um2, macros 52446.1 um2,
          core 95658.8 um2, utilization 63.6%, setup WNS 4.8 TNS 0.0 ps (slow),
          hold WNS 2.9 TNS 0.0 ps (fast)

The project's own checks on the final netlists and databases passed: the
four-state reset (2 of 2 cases), the shift simulation (32 of 32 chains),
chain balance (523 to 525 flops, mean 524.0) and the targets (hold buffers
6.26% of the top's cell area and 4.65% of the block's, SLVT 4.56% and 4.77%,
widest channel 10.32 um, lane utilization 53.6%). Flat timing, the BIST
simulation and the standby power ratio were not run on it.

Sign-off
--------

``signoff run signoff/cpr_top.toml`` was run on this top with every check
and the top's pending rows taken out. It gave ``SIGNOFF FAIL cpr_top``: 25
checks passed, among them drc, lvs, routing, ir, equiv, rtl, gatesim,
crossings, structure, power, mutants, coverage, bench and levels; antenna
was not applicable; four failed::

   FAIL  electrical  fail slew/func/SS: 5 pins over; worst scan_out[12] 0.3996 ns (at most 0.32)
   FAIL  slack       fail hold/shift/SS: -0.22436 ns, request_reg/QN to
                          u_core_config.u_request_sync.sync_meta_reg_reg/D; 105 endpoints
                     fail hold/capture/FF: -0.032726 ns, bist_mode_reg/QN to lane_data[186]_reg/SI
                     fail hold/func/FF: -0.000864 ns, sym_in_data[108] to u_coarse.in_data[108]_reg/D
   FAIL  clocks      fail slew/func/TT: 77.413 ps (at most 60), u_estimator_lo.angle[15]_reg/CLK; 4 pins
   FAIL  constrained fail crossings/func: clk_core to clk_apb: no bound on the paths to
                          apb_prdata[24]_reg/SI

Causes, as far as they are read:

- ``scan_out`` is constant outside shift, so the flow's repairs, which run
  with ``scan_en`` held at 0, never buffer its wires. They must run with the
  case analysis on ``scan_en`` released, as ``flow/repair.tcl`` already does.
- The false path into every SI pin outside shift also removes the bound on
  the scan paths between ``clk_apb`` and ``clk_core`` at the domain lockup.
  It must be limited to paths within one clock.
- The ECO's own reports read +9.7 ps of hold in shift and capture where
  sign-off reads -224 ps and -33 ps on the paths above. The difference is not
  yet explained, and the flow's reports in those modes cannot be trusted
  until it is.
- A CORDIC register leaf reads 77 ps of clock slew at the typical corner,
  under the 75 ps at the slow corner that the tree's split step looks for.
