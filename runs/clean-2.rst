=========================================================
clean-2: make signoff from a clean checkout, second try
=========================================================

Run clean-2 is ``make signoff THREADS=8`` in a fresh clone of commit b010ba6
with an empty ``build/`` link and an empty ``HOME``, on a machine of 15 cores
and 48 GB, started at 10:05 and left alone: no commit was pulled into the
clone while it ran. The RTL is that of the RTL freeze.

Summary:

- The lane was built and signed off: SIGNOFF PASS, every check passed
  (rebuilt, goals and record included), and every database byte-identical
  to runs lane-7 and clean-1 (``final.odb`` sha256 9908bc8a...).
- The top was built through the route stage. Its tree database is
  byte-identical to clean-1's (``cts.odb`` sha256 99ed4ba3...), and its route
  ran with the route script of commit 7c92ca9 for the first time.
- The top's ECO stopped in its first session with RSZ-3009. Its rule that
  keeps the ports' nets and cells as routed had also taken the VDD and VSS
  ports, so every cell of the top was kept (details below). Commit cf1850d
  leaves the supply ports out.
- The run was resumed in the same clone at cf1850d (13:30). make's content
  stamps rebuilt only what the changed ECO script feeds. The lane's ECO ran
  again, changed nothing, and gave the same ``final.odb``; the lane's
  sign-off passed again (1,080 s). The top's ECO then repaired its first
  mode, but the detailed router lost the guides of 6,864 nets and stopped
  (signal 11).
- The cause was the ECO's first session, which extracted the wires and then
  routed in the same database (below). Commit f80d0b5 extracts in a session
  of its own, and the run was resumed again from it at 14:38. The lane came
  out byte-identical once more.
- In the top's func session the router then ran normally: 596 violations
  at 20% of its first pass, where the failing sessions had 680,000. It
  stopped once on DRT-1231, a pin without access point
  (``u_coarse.out_b[558]_reg/SE``), which ``flow/eco.sh`` answers by taking
  up that net's wires too and repairing and routing the mode again. That
  retry stopped at once: the script looked the register up without the
  escapes on its brackets (``eco: no instance for pin``). Commit d2adc75
  looks up both spellings, and the run was resumed from it at 15:36.
- A trial of the func repair on the same routed top showed the hold repair
  still ending at -2.2 ps at SS, on the input path ``sym_in_data[132]`` to
  ``u_coarse.in_data[132]_reg`` (and ``[139]``, ``[145]``). The register's
  clock arrives 76 ps after the port budget's reference register, and the
  wire from the input buffer ``input154`` to it has 42 ps of extracted delay
  and 151 ps of slew. The port rule (above) kept ``input154``, so commit
  5105a18 takes the rule's do-not-touch marks off; the sizing for slew still
  leaves the cells on signal ports alone. The run was stopped in the lane's
  ECO and resumed from 5105a18 at 15:53.
- A second trial then showed that the marks were not what limited these
  paths. Without them the hold repair inserted 10 buffers and the three
  paths still ended at -2.2, -0.9 and -2.1 ps at SS (RSZ-0064). On
  placement estimates the same three endpoints read +16.8 to +19.2 ps: the
  estimate does not see the miss at all. A trial that gives each such
  endpoint a delay buffer ahead of its pin, judged on placement estimates,
  brought SS to +7.9 ps after three buffers each. FF then read -0.4 ps,
  and judged on the extracted wires the first buffer read as -19.5 ps,
  since the wires of the net that it splits no longer match. That trial is
  not committed; the mend stays open (below).
- In the resumed run the func session stopped twice on DRT-1231, on the
  scan-enable pins of two coarse registers (``u_coarse.out_b[558]_reg/SE``,
  then ``u_coarse.in_data[229]_reg/SE``). Each time ``flow/eco.sh`` took up
  that net's wires as well and repaired and routed the mode again, and the
  retry found the register by name. The third attempt routed with 0
  violations (table below). The capture session then repaired its one
  hold miss (-9.7 ps at FF, one cell) and routed its 2 nets with 0
  violations: setup +8.3 ps, hold +3.3 ps at FF and -2.1 ps at SS after
  the route. The mbist session had begun when this record was written.
- Until the top's ECO, final stage, views and sign-off have run, this run
  gives no final top, no top sign-off and no own check on the final top.
  The top's last sign-off is still that of run top-8 (flow at commit
  ffc562a).

The top's func session on clean-2's routed top, third attempt, commit
5105a18 (552 cells new or resized, the nets of 1,118 routed again, every
other wire kept):

.. list-table::
   :header-rows: 1

   * - func
     - setup WNS, SS
     - hold WNS, FF
     - hold WNS, SS
   * - at the ECO's start (extracted)
     - -27.9 ps
     - -19.8 ps (TNS -1,472 ps)
     - -31.3 ps
   * - after the repair
     - +8.4 ps
     - +3.2 ps
     - -2.2 ps
   * - after routing the changed nets (extracted)
     - +8.3 ps
     - +3.3 ps
     - -2.1 ps

The repairs held through the incremental route to within 0.1 ps. The hold
left at SS is that of the three input paths above.

Stage times
-----------

Wall times printed by make, on 8 threads. The lane's ECO sessions and its
four reports run side by side, two at a time.

.. list-table::
   :header-rows: 1

   * - Stage
     - cpr_lane (s)
     - cpr_top (s)
   * - synthesis (side by side)
     - 125
     - 160
   * - scan, floorplan, grid, taps
     - 115
     - 130
   * - placement and stitching
     - 92
     - 277
   * - repair
     - 356
     - 759
   * - clock tree
     - 224
     - 1,720
   * - route
     - 1,263
     - 4,369
   * - ECO (four repairs, four reports)
     - 289 and 259
     - stopped after 58 (b010ba6) and 1,593 (cf1850d)
   * - final and GDS
     - 92
     -
   * - lane views (three corners, four modes)
     - 30 to 65 a session, seven sessions
     -
   * - sign-off (beside the top's flow)
     - 1,719 (b010ba6), 1,080 (cf1850d)
     -

The lane was built, with its views, and the top synthesized 3,104 s after
the start. The top's first ECO session began 10,477 s (2 h 55 min) after
the start. From the top's scan stage to its routed database took 2 h 1 min,
of which the route stage took 73 minutes. The figures that are missing for a
whole run are the top's ECO (about 60 minutes in run top-7), its final
stage, GDS and views (about 20 minutes) and its sign-off with the own checks
(about 70 minutes). A whole run would then take about 5 h 25 min on this
machine, over the 5 hours aimed at. The top waits 52 minutes for the lane's
views before its scan stage, although only its tree stage reads the lane's
timing: starting the top's stages up to repair beside the lane's route
would take about 20 minutes off. That is not built yet.

The top's ECO and the port rule
-------------------------------

At commit b010ba6 the ECO marks each port's net and every cell on it
do-not-touch (commits f334041 and 099b75e), after the router had stopped on
a port net that a repair touched (clean-1). The loop also took the supply
ports VDD and VSS, whose nets reach every cell. The first session on the
top therefore kept every cell:

- The setup repair changed nothing. The miss was -27.9 ps, on the CORDIC's
  path ``u_estimator_lo.u_cordic.step[0]_reg`` to ``negative_reg`` (slow
  corner).
- The 25 slew misses were left. Their drivers were 15 INVx1 cells and two
  ``u_coarse.out_a`` registers, none on a signal port, and each was reported
  as "on a port's net".
- The hold repair stopped with RSZ-3009 on ``input629/Y``. The input path
  ``sym_in_data[9]`` to ``u_coarse.in_data[9]_reg`` missed hold by 19.8 ps at
  FF, and the register that a buffer would feed was kept too, so the buffer
  had no load.

In the lane, which misses nothing at the ECO's start, the same fault went
unseen.

Commit cf1850d leaves nets of type POWER and GROUND out of the rule. A trial
session on the same routed top (signal ports' nets and cells kept, supplies
left out) then repaired func:

- setup from -27.9 to +8.4 ps, with 20 cells resized and 2 pins swapped;
- hold at FF from -19.8 to +3.2 ps, and at SS from -31.3 to -2.2 ps;
- no signal port net changed its pins.

In the resumed run, the top's func session:

- upsized 15 drivers for the 25 slew misses;
- repaired setup to +8.4 ps and hold at FF to +3.2 ps (SS -2.2 ps), with 551
  cells new or resized;
- then started the detailed router on the 1,114 nets of those cells.

The router's first pass ended with 1,736,632 violations. It reported pins
not visited on 6,864 nets, beginning with the port net ``pilot_lo_i[11]``,
whose guides were missing, and stopped with signal 11 in
``checkConnectivity``.

Cause. The first ECO session extracts the routed wires
(``extract_parasitics``) and later, in the same session, routes its changes.
Extraction drops the router's patches from the wires in memory (``signoff
help layout``, routing), so the router finds thousands of nets
that the ECO never touched broken. The net that it names first is only the
first in its order. Three trials on the same routed top (below) divide the
cause:

- The port rule is not the cause. The fault came with the port rule and
  without it.
- Nor is the sizing for slew. It came without that too.
- The first session's extraction is the one thing that every failing
  session had and the clean trial lacked.

This also corrects clean-1's reading. The router's stop "on a port net"
there (``apb_prdata[15]``, and ``apb_pwdata[20]`` in a trial) was the same
fault, so the port rule of f334041 answered the wrong cause. It stays,
because without it the hold repair tries to buffer a port's net in front of
its kept input buffer (trial A).

Commit f80d0b5 moves the extraction into a session of its own
(``ECO_STEP=extract``) ahead of the four modes, and ``make signoff`` was
resumed in the clone from that commit. Its func session routed without the
fault (596 violations at 20% of the first pass) until the pin access stop
named above.

Top clock tree against the routed top
-------------------------------------

Arrivals at SS, from the tree stage's report and the ECO's start (routed,
extracted wires of the route stage). The lanes' registers are each lane's
clock pin plus the middle of its view's latency, measured from the mean of
the top's own registers.

.. list-table::
   :header-rows: 1

   * - 
     - tree stage, SS
     - routed, SS
     - tree stage, FF
     - routed, FF
   * - lane 0
     - +2.1 ps
     - +3.1 ps
     - -1.0 ps
     - -1.5 ps
   * - lane 1
     - +8.9 ps
     - +7.6 ps
     - +6.3 ps
     - +4.4 ps
   * - lane 2
     - -7.0 ps
     - -4.8 ps
     - +1.0 ps
     - +1.6 ps
   * - lane 3
     - +11.9 ps
     - +14.8 ps
     - +16.0 ps
     - +17.9 ps
   * - top's registers
     - 343.7 to 430.6 ps (mean 387.0)
     - 354.5 to 440.2 ps (mean 387.4)
     - 213.8 to 274.9 ps (mean 241.4)
     - 221.1 to 276.4 ps (mean 243.5)

The lanes moved by -1.3 to +2.9 ps at SS and -1.9 to +1.9 ps at FF between
the tree stage and the routed top. No delay buffer was added after routing.
The top's own spread was 86.9 ps at the tree stage and 85.7 ps routed at SS
(61.1 and 55.3 ps at FF). On clean-1's route, which ran a different route
script, it was 100.0 ps. Every lane register lies inside the top's range at
both corners, so the flat ``clk_core`` skew on the routed, extracted top
before the ECO is the top's own spread: 85.7 ps at SS and 55.3 ps at FF.
That figure comes from the ECO's report, not from ``scripts/flat_timing.sh``,
which needs the final databases and was not run.

Why clean-1's late group drifted
--------------------------------

On clean-1's routed top, 48 registers beside the ``clk_core`` port arrived
20 to 24 ps later than the tree stage had read them. The causes were read
from clean-1's routed database and its extracted wires
(``eco_route.spef``), against the tree stage's estimate on the same
placement:

- The wire capacitance of the 1,332 clock nets is lower when extracted than
  estimated, by 8 to 15% by size class: ratios of 0.92 (nets under 2 fF),
  0.85 (2 to 5 fF), 0.87, 0.88 and 0.85 (over 20 fF).
- On the 18 two-pin clock nets over 3 fF, the extracted total capacitance is
  0.98 of the estimate and the resistance 0.89, with single nets from -45%
  to +34%.

There is thus no bias per micron for a calibration of the estimate to take
out. The late path's own nets are extracted 10 to 40% above their estimate
(``clknet_0_clk_core_tree_regs`` 16.0 against 22.4 fF, the root buffer's
net 33.3 against 37.2 fF): they are routed longer than their Steiner trees.
Along the eleven stages from the port to ``coarse_active_reg`` that adds
25.0 ps (461.8 ps estimated against 486.8 ps extracted, port driver
included), about 1 to 4 ps a stage.

The tree stage's spread has a second part: its early end. At clean-1's and
clean-2's tree stage the earliest register, ``lo_phase_valid_reg`` at
343.7 ps, hangs directly on the level-4 buffer ``clkbuf_4_10__f``. That is
the buffer whose far loads the late-leaf step moved behind a repeater. The
register lies 13 ps before any other register and 43 ps before the mean.
Without it the tree stage's spread is 73.7 ps.

Two changes to the tree stage were tried on clean-1's repaired database
(the same as clean-2's), at the tree stage only, on 4 threads:

.. list-table::
   :header-rows: 1

   * - Trial
     - top's spread, SS
     - flat, SS
     - top's spread, FF
     - setup / hold after the tree's repair
   * - tree stage as committed
     - 86.9 ps (343.7 to 430.6)
     - 86.9 ps
     - 61.1 ps
     - -25.5 / +4.9 ps
   * - every register over 35 ps from the mean moved to the nearest tree
       buffer whose arrival is nearest the mean (14 moved)
     - 91.3 ps (343.7 to 435.0)
     - 91.3 ps
     - 64.4 ps
     - -25.5 / +4.9 ps
   * - every register over 35 ps before the mean gets one delay buffer
       ahead of its clock pin (``lo_phase_valid_reg``, 343.6 to 374.8 ps)
     - 70.0 ps (356.9 to 426.9)
     - 78.2 ps
     - 50.0 ps
     - -25.5 / +4.9 ps

The first made it worse. Five of the late registers went onto the
repeater, which also drives the late leaf, and slowed it. The second cuts
the tree stage's spread by 16.9 ps, and the flat spread is then set by
lane 2's earliest register. Neither trial was routed. The second is
committed at 6038e01 for the next run.

Worst paths
-----------

The lane's, from clean-2's sign-off (commit b010ba6; the same at cf1850d).
Modes func, capture and mbist share their worst paths; shift differs in
setup only.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - setup at SS
     - hold at FF
   * - cpr_lane func, capture, mbist
     - +10.5 ps, ``sym_in_data[52]`` to ``sym_data_q[52]_reg/D``
     - +4.2 ps, ``fine_delay[0]`` to ``delay_q[0]_reg/D``
   * - cpr_lane shift
     - +1,120.5 ps, same path (period 5 ns)
     - +4.2 ps, same path
   * - cpr_top func, capture, mbist (run top-8)
     - +6.3 ps, ``u_pilot_hi.cic_q[2]_reg`` to ``u_pilot_hi.u_fir.sum_q[28]_reg/D``
     - +8.4 ps, ``u_pilot_hi.u_fir.pick[0]_reg`` to ``u_pilot_hi.u_fir.line_q[213]_reg/SI``
   * - cpr_top shift (run top-8)
     - +1,661.3 ps, ``apb_paddr[2]`` to ``apb_prdata[19]_reg/D``
     - +6.8 ps, ``status[4]_reg`` to ``apb_prdata[7]_reg/D``

What limits each:

- Lane setup. The input's budget (0.6222 ns of external delay after the
  clock's latency at the lane's port), after the hold repair has put five
  buffers on the same input for its minimum delay of zero. Report lines::

     0.6222  0.8575 v input external delay
     0.0397  0.9153 v hold1931/Y (BUFx2_ASAP7_75t_R)
     ... hold1191, hold404, hold1192, input122, hold405
                     1.0682   data arrival time
                     1.0787   data required time
                     0.0105   slack (MET)

- Lane hold. The same kind of input with zero minimum delay through its
  input buffer alone::

     0.0000  0.1196 v input external delay
     0.0199  0.1437 v input13/Y (BUFx4_ASAP7_75t_L)
                     0.1499   data arrival time
                     0.1457   data required time
                     0.0042   slack (MET)

- Top setup (run top-8). The FIR's accumulator carry: ten MAJx2 stages in a
  ripple from ``cic_q`` through ``sum_q``, behind two hold buffers on the
  register's output::

     0.0490  0.4951 ^ u_pilot_hi.cic_q[2]_reg/QN (SDFHx4_ASAP7_75t_SL)
     0.0423  0.5373 ^ hold8715/Y (BUFx2_ASAP7_75t_R)
     0.0393  0.6989 v _43435_/Y (MAJx2_ASAP7_75t_L)   (one of ten)
                     1.2543   data arrival time
                     1.2605   data required time

- Top hold (run top-8). A link of a scan chain in the FIR, from
  ``pick[0]_reg/QN`` to the next flop's ``SI``. Its report was not read
  further for this record.

Static drop per rail
--------------------

.. list-table::
   :header-rows: 1

   * - Level, rail
     - sign-off, at the workload's power
     - limit
   * - cpr_lane VDD
     - 0.387% (2.71 mV at ``clkbuf_4_4_0_clk_core_regs``), clean-2
     - 0.4%
   * - cpr_lane VSS
     - 0.377% (2.64 mV at ``input103``), clean-2
     - 0.4%
   * - cpr_top VDD
     - 3.466% (24.3 mV at ``u_lane2``'s terminal), run top-8, read again
       with signoff 1.6d
     - 2.0%
   * - cpr_top VSS
     - 3.684% (25.8 mV at ``u_lane0``'s terminal), as above
     - 2.0%

The top's figures are those of sign-off's lumped reading of each lane,
listed as a tool row in ``signoff/pending``. It was tried again with signoff
1.6d on run top-8's final top (``--only ir``, 1,112 s) and read the same.
The project's flat check (``scripts/flat_ir.sh``, run top-8 with lane-7)
gives the top's own cells 1.760% (VDD) and 1.948% (VSS) at the workload's
power.

Top and lane summed and scaled to 1.25 times the workload's power, against
3% per rail:

- with the flat reading of the top: VDD (1.760 + 0.387) x 1.25 = 2.684%, and
  VSS (1.948 + 0.377) x 1.25 = 2.906%. Both are within 3%. The flat solution
  of the whole block gives 2.200% and 2.435%, since the worst points of top
  and lane are not on one path.
- with sign-off's lumped reading of the top: VDD (3.466 + 0.387) x 1.25 =
  4.816%, and VSS (3.684 + 0.377) x 1.25 = 5.076%. Both are over 3%, for the
  reason of the tool row.

ECO trials
----------

Each trial starts from clean-2's routed top and runs the func session of
``flow/eco.tcl`` at cf1850d, with one change each:

.. list-table::
   :header-rows: 1

   * - Trial
     - extraction in the session
     - port nets kept
     - sizing for slew
     - result
   * - run clean-2 at cf1850d
     - yes
     - yes
     - yes (15 drivers)
     - 551 cells changed; router lost 6,864 nets, signal 11
   * - A
     - yes
     - no (their cells kept)
     - yes (15 drivers)
     - hold repair stopped: RSZ-3009 on the port ``sym_in_data[9]``, whose
       only load, the input buffer, is kept
   * - B
     - yes
     - yes
     - no
     - 536 cells changed; router lost 6,876 nets the same way
   * - run top-7's routed top, earlier trial (06:13)
     - yes
     - no
     - no (43 buffers from repair_design)
     - router lost nets the same way; stopped on ``apb_pwdata[20]``
   * - run top-7's routed top, the clean trial (06:24)
     - no (wires read from an earlier session)
     - no
     - no
     - 496 cells changed, routed with 0 violations

What was not run or is open
---------------------------

- The top's ECO through all four modes, its final stage, GDS and views.
  The top's sign-off. Every own check on the final top: flat timing, flat
  drop, targets, standby power, shift, BIST and reset simulations, scan
  exception, block model. None of these has run on clean-2's top; its
  ECO's func and capture sessions routed; mbist, shift and the reports
  had not run through when this record was written.
- Three input paths into the coarse line (``sym_in_data[132]``, ``[139]``,
  ``[145]``) stay at -2.2 to -0.9 ps of hold at SS after the ECO's hold
  repair. The placement estimate reads them at +17 to +19 ps. The mend
  that was tried is above; none is committed.
- The ECO's router stops on pins without access point (DRT-1231) on the
  scan-enable pins of the coarse registers, one more at each attempt, and
  ``flow/eco.sh`` allows three attempts a mode. Each attempt costs a whole
  repair and route of the mode (about 20 minutes at the top).
- A whole ``make signoff`` is estimated at about 5 h 25 min, over the 5
  hours aimed at. Starting the top's stages up to repair beside the lane's
  route would take about 20 minutes off; that is not built.
- The top's committed views are still those of run top-8.
- Release 1.0 is not named. There is no top from one clean run, and
  sign-off fails a release run on any open row, which the top's ir tool
  row is.
- The late group beside the ``clk_core`` port stays. On clean-2's route it
  moved +9.6 ps (430.6 to 440.2 ps), against +22.6 ps on clean-1's. The
  tree-stage step that delays the early register (commit 6038e01) has not
  been routed yet.
