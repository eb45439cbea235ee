=================================================
clean-3: one make signoff from a fresh clone
=================================================

Run clean-3 is one ``make signoff THREADS=8`` (``ROUTE_THREADS`` at its
default of 12) from a fresh clone of commit cc2e83e, with an empty ``build/``
link to the machine's cache and an empty ``HOME``. It built both levels from
synthesis to GDS, ECOs included, wrote the views and STIL files of both
levels, signed off the lane beside the top's flow and the top beside the
project's own checks. It took 2 h 37 min 48 s and ended with exit 0.

- ``cpr_lane``: SIGNOFF PASS, 29 passed. Its ``final.odb`` (sha256
  9908bc8a...) is byte-identical to those of runs lane-7, clean-1 and
  clean-2.
- ``cpr_top``: SIGNOFF OPEN, 29 passed, only ``ir`` open, which is the tool
  row in ``signoff/pending``. Its ``final.odb`` (sha256 071a1b87...) is
  byte-identical to run top-9's, so the flow repeats exactly at 8 threads
  (12 for the top's route and ECO).
- Sign-off's rebuilt check passed at both levels, so the committed views
  under ``views/`` are the ones that this run built.
- All 20 own checks passed, each bad case failing as it should (21 steps
  of ``scripts/signoff.sh top`` with the top's sign-off run).

The commits after cc2e83e change only documents and run records, so a clean
``make signoff`` at any of them builds the same databases.

Stage times
===========

Wall time on 15 cores and 48 GB, from the run's log and the databases' times.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Note
   * - lane, synthesis to final
     - 19.8 min
     - route 588 s, ECO 3.0 min (no mode needed a repair)
   * - lane views, top synthesis
     - 4.2 min
     - the top's synthesis (91 s) ran beside the lane's flow
   * - top scan to repair
     - 8.7 min
     - repair 333 s
   * - top tree
     - 12.4 min
     - beside the lane's sign-off (14.6 min)
   * - top route
     - 40.9 min
     -
   * - top ECO
     - 32.8 min
     - four repairs 8.5 min, route 22.9 min (of which 15.1 min in two
       attempts stopped by DRT-1231), extraction and reports 1.4 min
   * - top final stage and GDS
     - 1.7 min
     -
   * - top sign-off and own checks
     - 37.5 min
     - sign-off 26.4 min; the top's views (5.5 min) and the checks ran
       beside it, the longest being standby power (10.5 min) and the shift
       and BIST simulations (6.1 and 7.4 min)
   * - whole run
     - 2 h 37 min 48 s
     - the top was built at 2 h 0 min 20 s

Run top-9 had forecast about 4 h 30 min from stage times taken beside other
work. Alone on the machine the tree, route and ECO each took 25 to 40% less.

ECO
===

Worst slack of the whole top in each state, from the ECO's own timing lines.
They are the same as run top-9's.

.. list-table::
   :header-rows: 1

   * - State
     - Setup, SS
     - Hold, FF
     - Hold, SS
   * - routed, at the ECO's start (func)
     - -25.8 ps (TNS -116.5)
     - -11.3 ps (TNS -493.3)
     - -26.1 ps
   * - func repaired (658 cells new or resized)
     - +3.3 ps
     - +10.5 ps
     - +9.4 ps
   * - func legalized
     - +5.0 ps
     - +9.8 ps
     - +9.4 ps
   * - shift at its start
     - +1,650.6 ps
     - -35.9 ps
     - -51.0 ps
   * - shift repaired (60 cells)
     - +1,650.6 ps
     - +4.0 ps
     - +9.4 ps
   * - routed once (1,466 nets), extracted: func
     - +5.5 ps
     - +9.2 ps
     - +9.4 ps
   * - the same: shift
     - +1,650.4 ps
     - +4.1 ps
     - +9.4 ps

Capture needed one cell and mbist none. The route kept every other wire. It
stopped twice on pins without access point (DRT-1231), on
``u_coarse.out_b[464]_reg/SE`` and ``u_coarse.previous_data[405]_reg/SI``,
the same two as in run top-9, and routed clean on its third attempt with
those nets' wires taken up too::

    [ERROR DRT-1231] Pin u_coarse.previous_data\[405\]_reg/SI does not have access point
    cpr_top eco1_route: routing again without the wires on u_coarse.previous_data\[405\]_reg/SI
    cpr_top eco: route, wires of 2 nets on unreachable pins taken off, 1466 nets to route
    cpr_top eco: route, detailed routing left 0 violations
    cpr_top eco: round 1 leaves 0 timing lines with a miss

Tree against route
==================

Arrivals of ``clk_core`` at SS, at the tree stage (placement estimates) and
on the final top (extracted). A lane's registers count as its clock pin plus
the middle of its view's latency (159.0 to 218.2 ps at SS).

.. list-table::
   :header-rows: 1

   * - Sinks
     - Tree stage
     - Final
     - Moved
     - From the top's mean, final
   * - ``u_lane0`` clock pin
     - 200.5 ps
     - 204.4 ps
     - +3.9 ps
     - +5.0 ps
   * - ``u_lane1`` clock pin
     - 207.3 ps
     - 209.3 ps
     - +2.0 ps
     - +9.9 ps
   * - ``u_lane2`` clock pin
     - 191.2 ps
     - 200.8 ps
     - +9.6 ps
     - +1.4 ps
   * - ``u_lane3`` clock pin
     - 210.3 ps
     - 206.1 ps
     - -4.2 ps
     - +6.7 ps
   * - the top's 8,066 registers
     - 356.9 to 426.9 ps, mean 386.9 ps
     - 347.1 to 445.7 ps, mean 388.0 ps
     - mean +1.1 ps
     -

No delay buffer was added after routing. Flat timing of the final top
(``scripts/flat_timing.sh``), registers of the top and of the four lanes
together:

.. list-table::
   :header-rows: 1

   * - Clock
     - Spread at SS
     - Spread at FF
     - Limit
   * - ``clk_core`` (16,666 registers, 8,600 in the lanes)
     - 98.5 ps
     - 60.1 ps
     - 100 ps
   * - ``clk_apb`` (145)
     - 2.6 ps
     - 2.8 ps
     - 100 ps
   * - ``tck`` (66)
     - 1.9 ps
     - 1.9 ps
     - 100 ps

Inside one lane ``clk_core`` spreads at most 48.4 ps (SS) and 37.8 ps (FF).
The top's own range sets the flat spread. Its early end is the CIC registers
of ``u_pilot_lo`` and its late end the root gates' enable flops beside the
port, whose trunk nets route longer than the tree stage estimates
(``doc/clock_tree.rst``).

Worst paths
===========

From sign-off's reports (``scripts/worst_paths.py`` on each level's
``report.json``). Capture and mbist have the same worst paths as func.

.. list-table::
   :header-rows: 1

   * - Level, mode, check
     - Slack
     - Start
     - End
   * - lane, func, setup SS
     - +10.5 ps
     - ``sym_in_data[52]``
     - ``sym_data_q[52]_reg/D``
   * - lane, func, hold FF
     - +4.2 ps
     - ``fine_delay[0]``
     - ``delay_q[0]_reg/D``
   * - lane, shift, setup SS
     - +1,120.5 ps
     - ``sym_in_data[52]``
     - ``sym_data_q[52]_reg/D``
   * - lane, shift, hold FF
     - +4.2 ps
     - ``fine_delay[0]``
     - ``delay_q[0]_reg/D``
   * - top, func, setup SS
     - +5.5 ps
     - ``u_estimator_lo.u_cordic.step[0]_reg``
     - ``u_estimator_lo.u_cordic.negative_reg/D``
   * - top, func, hold FF
     - +7.6 ps
     - ``sym_in_data[94]``
     - ``u_coarse.in_data[94]_reg/D``
   * - top, shift, setup SS
     - +1,649.6 ps
     - ``apb_paddr[6]``
     - ``apb_prdata[19]_reg/D``
   * - top, shift, hold FF
     - +4.1 ps
     - ``shadow_weight[17]_reg``
     - ``u_core_config.weight[17]_reg/D``

What limits each:

- Lane setup is the input budget. ``sym_in_data[52]`` arrives 622.2 ps
  after the reference register's clock, and the five hold buffers that the
  same port needs at FF take 161 ps of the rest::

      0.6222    0.8575 v input external delay
      0.0397    0.9153 v hold1931/Y (BUFx2_ASAP7_75t_R)
      ...
      0.0105   slack (MET)

- Lane hold is the input budget at FF. ``fine_delay[0]`` reaches its
  register through one input buffer, 30.3 ps after the reference register's
  clock, while the capturing register is clocked 14.9 ps after it::

      0.0000    0.1196 v input external delay
      0.0199    0.1437 v input13/Y (BUFx4_ASAP7_75t_L)
      0.0042   slack (MET)

- Top setup is the CORDIC's iteration step in ``u_estimator_lo``, 24 cells
  and 778 ps from ``step[0]`` to ``negative``, most of them SLVT. It
  launches at 433.1 ps on the free registers' tree and is captured behind
  the iteration gate ``gclk_iterate`` at 363.3 ps, 69.8 ps earlier, of which
  clock reconvergence pessimism gives back 16.2 ps. The ``gclk_iterate``
  leaves routed 28 to 29 ps earlier than the tree stage read them (run top-9,
  the same database)::

      0.4331 ^ u_estimator_lo.u_cordic.step[0]_reg/CLK (SDFHx4_ASAP7_75t_SL)
      1.2111   data arrival time
      1.2522 ^ u_estimator_lo.u_cordic.negative_reg/CLK (SDFHx4_ASAP7_75t_L)
      0.0055   slack (MET)

- Top hold in func is the input budget of ``sym_in_data`` into the coarse
  line. The budget counts from ``u_coarse.in_data[462]_reg`` (223.4 ps at
  FF), while ``in_data[94]_reg`` is clocked at 260.8 ps. The ECO's delay
  buffer ``hold_mend_110744`` closes it::

      0.0000    0.2234 v input external delay
      0.0390    0.2804 v hold_mend_110744/Y (BUFx2_ASAP7_75t_R)
      0.2608 ^ u_coarse.in_data[94]_reg/CLK (SDFHx1_ASAP7_75t_L)

- Top hold in shift is a ``clk_apb`` to ``clk_core`` path, the shadow weight
  into the core's weight register. ``clk_apb`` arrives at 209.0 ps and the
  capturing ``clk_core`` register at 267.8 ps, so the 75.8 ps path clears the
  hold time and uncertainty by 4.1 ps.

Static drop
===========

.. list-table::
   :header-rows: 1

   * - Reading
     - VDD
     - VSS
   * - lane, sign-off, at its M6 pins, workload power
     - 0.387% (2.71 mV)
     - 0.377% (2.64 mV)
   * - top, sign-off at the bump map, lanes lumped (tool row)
     - 3.466% (24.3 mV) at ``u_lane2``
     - 3.684% (25.8 mV) at ``u_lane0``
   * - block, flat at the bump map (``scripts/flat_ir.sh``), workload power
     - 1.917% (13.42 mV)
     - 1.972% (13.80 mV)
   * - block, flat, at 1.25 times the workload's power
     - 2.396%
     - 2.465%
   * - the block's flat worst and the lane's sign-off drop summed, at 1.25
       times
     - 2.880%
     - 2.937%
   * - top's sign-off reading and the lane's summed, at 1.25 times
     - 4.816%
     - 5.076%

The limit for the top and a lane together is 3% per rail at 1.25 times the
workload's power. Both flat readings meet it. Sign-off's reading does not,
because it takes each lane's current (about 29 mA) at one node near the
lane's centre. The flat check reads 3.43% and 3.62% when it lumps the lanes
the same way, within 0.07 points of sign-off. The flat check's bad case
(one bump a rail taken away) failed as it should.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, every mode at SS and FF
     - 32 of 32: setup +5.5 ps (SS), hold +5.0 ps (FF), +4.1 ps in shift
   * - targets
     - lane utilization 53.7%, channels 10.32 um, hold buffers 4.58% of the
       block's cell area (top 5.99%, lane 3.76%), SLVT 4.63% of the block's
       cells (top 4.20%, lane 4.85%)
   * - standby power
     - 13.50% (14.260 mW against 105.608 mW of standard cells)
   * - chain balance
     - 32 chains of 523 to 525 flops
   * - shift simulation, read from the STIL files
     - lane 8 of 8, block 32 of 32
   * - four-state reset
     - 2 of 2
   * - BIST through the TAP
     - 13 of 13
   * - scan exception
     - 7 of 7: SE at 0 on all 16,768 scan flops in func, capture and mbist,
       at 1 in shift
   * - block timing model
     - 48 of 48 within bound
   * - flat drop
     - as above

Release
=======

``signoff run signoff/cpr_lane.toml --release`` on this build gave SIGNOFF
PASS (30 passed). ``signoff run signoff/cpr_top.toml --release`` gave
SIGNOFF FAIL with 30 passed and ``ir`` failed: a release run turns the open
tool row into a failure, since a release allows no open item.
