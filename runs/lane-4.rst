=====================================
lane-4: the lane at 54% utilization
=====================================

Run lane-3 passed sign-off at 50.5% utilization, under the specification's
54%. ``flow/floorplan_lane.tcl`` had sized the core for 20% growth from the
scan netlist, and the lane grew 8%. With 10% allowed, the core is now
194.832 x 48.6 um (die 196.992 x 50.76 um, 9,999 um2), and the routed lane
read 53.6%.

The lane also gained the ECO stage (``flow/eco.tcl``), which extracts the
routed wires and repairs slew, setup and hold in all four modes. Sign-off
failed on two items::

   FAIL  slack  fail setup/func/SS: -3.2e-05 ns (at least 0), rst_sync_n to rst_n_q_reg/D
   FAIL  ir     fail drop/VDD: 0.491 % (at most 0.4), 3.44 mV at input73 (35.721, 49.41)
                fail drop/VSS: 0.43129 % (at most 0.4), 3.02 mV at input70 (35.721, 48.6)

The other 25 checks passed, among them DRC, LVS, equivalence, crossings,
clocks and the bench.

Setup
-----

The ECO found one hold endpoint at 9.1 ps under its 10 ps margin and added
one buffer. A detailed route over the kept wires then stopped on nets that the
ECO had not touched (``checkConnectivity break``), so the stage now routes the
whole level again from its guides. That reroute moved the input path of
``rst_sync_n`` from +6.5 ps to 0. The ECO's hold margin is now 8 ps, which
still covers the 4 to 6 ps that a lane loses in flat timing, and a level that
meets both margins keeps its routing.

IR drop
-------

The worst point is in the top rows beside the SRAM. The nine pairs of M6
straps, which are the lane's supply pins, started 0.5 um above the core's
bottom edge at a 5.4 um pitch, so the top 4.5 um of rows hung on the M5
straps alone. The narrower core draws the same current over less strap
length. The M6 pairs are now centred in the core, which leaves about 2.4 um
at either edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-3
     - lane-4
   * - Core
     - 204.3 x 48.6 um
     - 194.832 x 48.6 um
   * - Utilization
     - 50.5%
     - 53.6%
   * - Setup (SS), hold (FF)
     - +14.3 ps, +6.4 ps
     - -0.03 ps, +10.9 ps
   * - IR drop VDD, VSS
     - 0.374%, below
     - 0.491%, 0.431%
   * - Sign-off
     - PASS
     - FAIL (slack, ir)
