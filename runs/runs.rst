====
Runs
====

One row for each run that decided something. Setup is the worst slack at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV and 26.7 ps of uncertainty, hold
the worst at the fast corner. Before a clock tree the clocks are ideal.
Overflow comes from a global route made as an estimate, where one was made.
DRC counts are empty until the first detailed route. Area is the cell and
macro area in the database. The commit is that of the RTL and the scripts the
run used.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - lane-1
     - 13ea63a
     - repair
     - +0.1 (-32.8 with global-route wires)
     - 0
     - -9.5 (ideal clock)
     - 0
     - not routed
     - 4,859 (48.3%)
   * - top-size-1
     - aee4533
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 56,176 logic cells
   * - lane-2
     - a353453
     - clock tree and repair
     - +6.2
     - 0
     - +2.1
     - not routed
     - not routed
     - 5,008 (50%)
   * - top-1
     - a353453
     - repair
     - -57.0
     - -436.6
     - -9.2 (ideal clock)
     - not run
     - not routed
     - 61,922 (64.7%)
   * - top-2
     - 3ff0f7b
     - repair and IR estimate
     - +0.2
     - 0
     - -8.9 (ideal clock)
     - not run
     - not routed
     - 62,213 (65%)
   * - lane-3
     - 432760e, ce82fb5
     - GDS and sign-off (SIGNOFF PASS)
     - +14.3 (sign-off, SS)
     - 0
     - +6.4 (sign-off, FF)
     - 0
     - 0
     - 5,052 (50.5%)
   * - top-3
     - 9c7e84b
     - routed and streamed, no sign-off run
     - -159.3 (extracted; -60.4 after the tree)
     - -383.3
     - -14.2
     - 0
     - 0
     - 62,987 (66.1%)
   * - lane-4
     - b450902
     - GDS and sign-off (FAIL: slack, ir)
     - -0.03 (sign-off, SS)
     - 0
     - +10.9 (sign-off, FF)
     - 0
     - 0
     - 5,077 (53.6%)
   * - lane-5
     - 5ec1ee0
     - GDS and sign-off (SIGNOFF PASS)
     - +5.5 (sign-off, SS)
     - 0
     - +8.1 (sign-off, FF)
     - 0
     - 0
     - 5,078 (53.6%)
   * - top-4
     - 2a96cdd
     - routing, stopped in hold repair after 150 minutes
     - -50.2 after the tree; -59.6 at global route
     - -298.4 after the tree
     - -18.4 at global route, before repair
     - 0
     - not routed
     - 60,321 (63%) after the tree
   * - top-5
     - c90d676
     - GDS and sign-off (FAIL: electrical, slack, clocks, constrained; 25 passed)
     - +4.8 (flow, extracted)
     - 0
     - +2.9 (flow, extracted); -224.4 in shift at sign-off
     - 0
     - 0
     - 60,806 (63.6%)
   * - lane-7
     - e5a54de
     - GDS and sign-off (SIGNOFF PASS)
     - +10.5 (sign-off, SS)
     - 0
     - +4.2 (sign-off, FF)
     - 0
     - 0
     - 5,080 (53.7%)
   * - top-6
     - d196048
     - clock tree trial (stopped in its reports); rebuild not finished
     - -25.5 after the tree's repair (trial)
     - -179.6 (trial)
     - +5.0 (trial)
     - not routed
     - not routed
     - not recorded
   * - top-7
     - 854ca7d
     - GDS and sign-off
     - +6.3 (flow, extracted; flat timing the same)
     - 0
     - -3.0 (flow, extracted); -5.2 in flat timing (FF)
     - 0
     - 0
     - 60,588 (63.6%)
   * - top-8
     - ffc562a
     - patch stage, GDS and sign-off
     - +6.3 (flow, flat timing and sign-off)
     - 0
     - +6.1 (flow, extracted); +6.5 flat; +6.8 sign-off (FF)
     - 0
     - 0
     - 60,590 (63.6%)
   * - clean-1 (lane)
     - 01a4075
     - GDS, views and sign-off from a clean clone (byte-identical to lane-7)
     - +10.5 (sign-off, SS)
     - 0
     - +4.2 (sign-off, FF)
     - 0
     - 0
     - as lane-7
   * - clean-1 (top)
     - 82f890f
     - route; the ECO stopped in the router on a port net
     - -43.6 (global-route estimate); -39.9 extracted at the ECO's start
     - -186.4 (estimate); -50.1 extracted
     - -0.3 (estimate); -7.1 extracted (FF)
     - 0
     - 0
     - not recorded
   * - clean-2 (lane)
     - b010ba6, cf1850d
     - GDS, views and sign-off from a clean clone (byte-identical to lane-7), twice
     - +10.5 (sign-off, SS)
     - 0
     - +4.2 (sign-off, FF)
     - 0
     - 0
     - as lane-7
   * - clean-2 (top)
     - b010ba6, cf1850d, f80d0b5, d2adc75, 5105a18
     - route; the ECO stopped (b010ba6: RSZ-3009, every cell kept; cf1850d: router lost 6,864 nets' guides; f80d0b5: retry after DRT-1231 could not find a bus register; d2adc75: hold behind kept input buffers); resumed from 5105a18
     - -27.9 extracted at the ECO's start; +8.4 repaired in func
     - -27.9
     - -19.8 extracted (FF); +3.2 repaired in func
     - 0
     - 0 after the route stage
     - not recorded
   * - top-9
     - b010ba6 to repair, 81234db tree and route, 7df0200 ECO onwards
     - GDS and views; sign-off did not finish (machine shut down, build lost)
     - -25.8 extracted at the ECO's start; +5.5 after the ECO (flow and flat timing, SS)
     - -116.5 at the ECO's start; 0 after
     - -11.3 at the ECO's start; +9.2 after the ECO (flow, FF); +5.0 flat (FF)
     - 0
     - 0 (router)
     - 8,114.0 standard cells, SRAMs not counted (63.5%)
   * - eco-1
     - 3589115 to 2798a1c
     - release 1.1 ECO trials on clean-3's routed top: trial 1 routed clean
       and broke slew on scan enable nets, trial 2 did not converge in the
       router, trial 3 routed clean and needed no repair
     - top +5.2 (trial 3, ECO stage, SS)
     - 0
     - top +3.4 (trial 3, ECO stage, FF)
     - 0
     - 0 (trial 3)
     - 8,178.6 standard cells (63.6%, trial 3)
   * - clean-4
     - f035be6, then 8ca4131
     - release 1.0 from a fresh clone (both ``final.odb`` identical to
       clean-3's), then ``make signoff`` with the release 1.1 ECO: lane
       SIGNOFF PASS, ECO's block 29 passed with ``ir`` open (tool row), 20
       own checks passed (standby power after its fix)
     - lane +10.5, block +5.2 (sign-off, SS)
     - 0
     - lane +4.2, block +3.4 (sign-off, FF)
     - 0
     - 0 (sign-off's routing and drc checks passed)
     - 8,178.6 standard cells, SRAMs not counted (63.6%)
   * - clean-3
     - cc2e83e
     - one ``make signoff`` from a fresh clone: both levels to GDS, views,
       sign-off (lane SIGNOFF PASS, top SIGNOFF OPEN on the ir tool row) and
       20 own checks passed; top ``final.odb`` identical to top-9's
     - lane +10.5, top +5.5 (sign-off, SS)
     - 0
     - lane +4.2, top +4.1 (sign-off, FF)
     - 0
     - 0 (sign-off's routing and drc checks passed)
     - 8,114.0 standard cells, SRAMs not counted (63.5%)
   * - eco-1
     - 3589115 to 2798a1c
     - release 1.1 ECO trials on clean-3's routed top: trial 1 routed clean
       and broke slew on scan enable nets, trial 2 did not converge in the
       router, trial 3 routed clean and needed no repair
     - top +5.2 (trial 3, ECO stage, SS)
     - 0
     - top +3.4 (trial 3, ECO stage, FF)
     - 0
     - 0 (trial 3)
     - 8,178.6 standard cells (63.6%, trial 3)
   * - clean-4
     - f035be6, then 8ca4131
     - release 1.0 from a fresh clone (both ``final.odb`` identical to
       clean-3's), then ``make signoff`` with the release 1.1 ECO: lane
       SIGNOFF PASS, ECO's block 29 passed with ``ir`` open (tool row), 20
       own checks passed (standby power after its fix)
     - lane +10.5, block +5.2 (sign-off, SS)
     - 0
     - lane +4.2, block +3.4 (sign-off, FF)
     - 0
     - 0 (sign-off's routing and drc checks passed)
     - 8,178.6 standard cells, SRAMs not counted (63.6%)
   * - spare-1
     - 2ca0b37 to 708a7ba
     - release 1.2 trials on a copy of clean-4's build: spare placement off
       released M2, tie nets routed with released wires as obstructions, the
       clock change as one threshold swap, the metal-only trial, and a
       rehearsal of ``make signoff``
     - block +7.1 (flat, SS)
     - 0
     - block +3.4 (flat, FF)
     - 0
     - 85 router violations on the first lane trial, 0 after the fixes
     - 8,309.0 standard cells with 1,030 spares (63.7%)
   * - clean-5
     - a6e895e, then 708a7ba and 52fbb14
     - release 1.0 and 1.1 from a fresh clone (all three ``final.odb``
       identical to the released ones), then ``make signoff`` through release
       1.2: lane SIGNOFF PASS (30), block 30 passed with ``ir`` open (tool
       row), 21 own steps passed, flat ``clk_core`` spread 82.8 ps
     - lane +10.5, block +7.1 (sign-off, SS)
     - 0
     - lane +4.2, block +3.4 (sign-off, FF)
     - 0
     - 0 (sign-off's routing and drc checks passed)
     - 8,309.0 standard cells with 1,030 spares, SRAMs not counted (63.7%)
   * - spare-2
     - c08a60e
     - channel groups in the block's spare plan, built and signed off in a
       working build with the released 1.0 lane and 1.1 block: lane SIGNOFF
       PASS (30, lane byte for byte as in clean-5), block 29 passed with
       ``ir`` open (tool row) and ``levels`` passing alone after the lane's
       run, the 20 own steps beside the block's sign-off passed, 7 cells
       beyond 30 um of a group (505 before)
     - block +7.1 (sign-off, SS)
     - 0
     - block +3.4 (sign-off, FF)
     - 0
     - 0 (sign-off's routing and drc checks passed)
     - 8,306.8 standard cells with 1,024 spares, SRAMs not counted (63.7%)

   * - clean-6
     - 4479b8c
     - one uninterrupted ``make signoff`` from a fresh clone, of release 1.2
       before the channel groups: 3 h 58 min, exit 0; every ``final.odb``
       byte for byte as before; lane SIGNOFF PASS (30), block 30 passed with
       ``ir`` open (tool row), 21 own steps passed
     - lane +10.5, block +7.1 (sign-off, SS)
     - 0
     - lane +4.2, block +3.4 (sign-off, FF)
     - 0
     - 0 (sign-off's routing and drc checks passed)
     - 8,309.0 standard cells with 1,030 spares, SRAMs not counted (63.7%)

   * - clean-7
     - 2104f31
     - one uninterrupted ``make signoff`` from a fresh clone, of release 1.2
       (c08a60e with documentation commits): 3 h 55 min, exit 0;
       every ``final.odb`` byte for byte as before; lane SIGNOFF PASS (30),
       block 30 passed with ``ir`` open (tool row), 21 own steps passed,
       flat ``clk_core`` spread 82.8 ps
     - lane +10.5, block +7.1 (sign-off, SS)
     - 0
     - lane +4.2, block +3.4 (sign-off, FF)
     - 0
     - 0 (sign-off's routing and drc checks passed)
     - 8,306.8 standard cells with 1,024 spares, SRAMs not counted (63.7%)

   * - fix-1
     - 7d8bb5b
     - release 1.3 as an ECO on both levels' 1.2 databases, in a working build
       whose 1.0 to 1.2 databases a fresh clone rebuilt byte for byte: lane
       SIGNOFF PASS (30); block SIGNOFF FAIL with 29 passed, ``ir`` open (tool
       row) and ``goals`` failed (2,232 nets rerouted against 1,764); own steps
       18 passed, flat timing -10.7 ps setup
     - lane +10.2, block +1.8 (sign-off, SS)
     - 0
     - lane +3.6, block +2.9 (sign-off, FF)
     - 0
     - 0 (sign-off's routing and drc checks passed)
     - 8,311.6 standard cells with 1,024 spares, SRAMs not counted (63.7%)
   * - fix-2
     - e518cd9
     - release 1.3's block laid out again with reused released gates and root
       buffers, the lane rebuilt byte for byte: block SIGNOFF OPEN with 30
       passed, ``ir`` open (tool row), 1,465 nets rerouted against 1,764; own
       steps 21 of 21, flat setup +0.9 ps
     - lane +10.2 (run fix-1), block +0.9 (sign-off, SS)
     - 0
     - lane +3.6 (run fix-1), block +2.9 (sign-off, FF)
     - 0
     - 0 (sign-off's routing and drc checks passed)
     - 8,312.7 standard cells with 1,024 spares, SRAMs not counted (63.7%)
   * - mend-1
     - 296faef (lane), a229d0c (block)
     - release 1.4 as an ECO on both levels' 1.3 databases: the lane laid out
       twice, its second layout SIGNOFF OPEN with 28 passed, ``ir`` (0.41043%
       VDD against 0.4%) and ``goals`` (771 cells added against 746) open;
       the block through its timing and electrical stages, its last repair
       short of setup after routing (func -14.0 ps after its first round at
       a229d0c), its later routes stopped short of clean
     - lane +6.1 (sign-off, SS)
     - 0
     - lane +8.6 (sign-off, FF)
     - 0
     - lane 0 (sign-off's routing and drc checks passed)
     - lane 3,521.1 standard cells with 410 spares, SRAMs not counted (53.9%)
   * - mend-2
     - 850e195, c06bc2b
     - release 1.4's block from its patch with a new place stage: the first
       layout met every mode but failed ``clocks`` (114 ps of clock slew at
       ``valid_a[1:0]``) and ``goals`` (299 cells added against 297); the
       second, with the new flops by their clock leaves, SIGNOFF OPEN with
       29 passed, ``ir`` (tool row) and ``levels`` open; own steps 20 of 20
     - block +5.4 (sign-off, SS)
     - 0
     - block +2.7 (sign-off, FF)
     - 0
     - 0 (sign-off's routing and drc checks passed)
     - 8,329.9 standard cells with 1,024 spares, SRAMs not counted (63.7%)

The records of these runs are in this folder: `lane-1 <lane-1.rst>`_,
`top-size-1 <top-size-1.rst>`_, `lane-2 <lane-2.rst>`_, `top-1 <top-1.rst>`_,
`top-2 <top-2.rst>`_, `lane-3 <lane-3.rst>`_, `top-3 <top-3.rst>`_, `lane-4 <lane-4.rst>`_,
`lane-5 <lane-5.rst>`_, `top-4 <top-4.rst>`_, `top-5 <top-5.rst>`_, `lane-7 <lane-7.rst>`_,
`top-6 <top-6.rst>`_, `top-7 <top-7.rst>`_, `top-8 <top-8.rst>`_, `clean-1 <clean-1.rst>`_, `clean-2 <clean-2.rst>`_, `top-9 <top-9.rst>`_, `clean-3 <clean-3.rst>`_, `eco-1 <eco-1.rst>`_, `clean-4 <clean-4.rst>`_, `spare-1 <spare-1.rst>`_, `clean-5 <clean-5.rst>`_, `spare-2 <spare-2.rst>`_, `clean-6 <clean-6.rst>`_, `clean-7 <clean-7.rst>`_, `fix-1 <fix-1.rst>`_, `fix-2 <fix-2.rst>`_, `mend-1 <mend-1.rst>`_ and `mend-2 <mend-2.rst>`_. The hand-off views are recorded in `views-1 <views-1.rst>`_. The testbench and mutant runs
are recorded in `bench-1 <bench-1.rst>`_.
