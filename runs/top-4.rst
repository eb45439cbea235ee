====================================
top-4: the top on the lane of lane-5
====================================

The top was rebuilt from its scan netlist on the lane of run lane-5, at
commit 2a96cdd, with the changes that sign-off of run top-3 called for: the
gated ``scan_out``, ``repair_design`` after setup repair in routing, the
port-register and clock-slew steps of the tree, and the ECO stage. The lane
is 196.992 x 50.76 um, so the block keeps its 440.64 x 220.32 um outline and
the lanes stand at x = 235.008 um.

Clock tree
----------

The input registers came out of the tree within 17.8 ps of their mean, so the
leaf and register passes of ``flow/cts_top.tcl`` moved nothing. Two CORDIC
leaves over 75 ps of clock slew at the slow corner were split. A trial of the
same steps on the placed top of run top-3 had brought its input registers
from +50.9/-18.3 ps around their mean to +44.8/-33.0 ps::

   cts: 561 port registers at 424.2 to 458.5 ps, mean 440.7 ps
   cts: clknet_3_4__leaf_u_estimator_lo.u_cordic.gclk_iterate split, 89.7 ps at its slowest clock pin
   cts: repaired slow clk_core flat skew 105.8 ps (top and lane registers from 393.5 to 499.3 ps)
   cts: repaired fast clk_core flat skew 85.2 ps (top and lane registers from 232.4 to 317.6 ps)
   cts: repaired setup WNS -50.2 TNS -298.4 ps (slow), hold WNS 4.8 TNS 0.0 ps (fast)

The flat ``clk_core`` skew, with the lanes' registers from their views and
placement parasitics, is 105.8 ps at the slow corner against the
specification's 100 ps (91.9 ps in run top-3). It is open until flat timing
reads it on the routed parasitics.

Routing
-------

Global routing had no overflow and read -59.6 ps of setup and -18.4 ps of
hold before its repair. Hold repair with global-route wires found 3,499
endpoints, the worst an input register of the coarse line at -31.2 ps, and
had not finished its first pass after 150 minutes at one thread, against
about 30 minutes for the 3,223 endpoints of a trial top on the lane of run
lane-4. A stack taken from the running process showed why: each hold buffer
sent its nets back through the global router to update the parasitics::

   #0 grt::Graph2D::updateCongestionHistory
   #3 grt::GlobalRouter::updateDirtyRoutes
   #4 est::EstimateParasitics::updateParasitics
   #5 rsz::RepairHold::makeHoldDelay

The run was stopped there. The input registers of the coarse line are
clocked about 57 ps after the mean register arrival from which the input
budgets count, so each of the 513 symbol inputs needs 40 to 50 ps of hold
delay. Run top-5 continues from this tree with hold repaired on placement
parasitics.

A trial on the lane of run lane-4
---------------------------------

A trial top, built by hand on the lane of run lane-4 with the same tree
steps, went through routing and the ECO stage. Its extracted functional
timing before the ECO read +2.0 ps of setup and -5.9 ps of hold, and after the
ECO's repair +10.9 ps and +8.0 ps in every mode. After the ECO's full reroute
a scan flop's SI pin read -46.6 ps in the functional mode, and a second repair
in the same session stopped on the global router (GRT-0703). Scan data is
since untimed for setup outside shift, with its proof in the floorplan check,
and the ECO makes one repair and reports each mode after the reroute.
