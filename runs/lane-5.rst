=========================================
lane-5: the lane at 54%, signed off again
=========================================

The lane of run lane-4 was built again with its M6 straps centred in the core
and with the ECO stage in its present form. The ECO found six endpoints under
its margins, routed the whole lane again and wrote the database straight
after the router. A first build of this run had written it after extraction,
which drops the router's patches, and its sign-off read 8,453 minimum-area
misses on M2 and some thousands of corner-spacing misses on M2 to M5::

   FAIL  routing  fail rules/Min_Area/M2: 8453 in .../routing/violations.txt
                  note: no wire has a patch: extract_parasitics drops them,
                        so write the database and the DEF before it

The second extraction found no mode under 0 ps of setup or 2 ps of hold, so
no second round was needed. Sign-off then gave ``SIGNOFF PASS cpr_lane`` (27
checks passed; frozen, antenna, rebuilt, levels, goals, faults and record not
applicable), and the figures are in ``runs/signoff.csv``. The lane's timing
views written from this build are byte for byte those of the first build,
which the top of run top-4 was placed and timed against.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-3
     - lane-4
     - lane-5
   * - Utilization
     - 50.5%
     - 53.6%
     - 53.6%
   * - Setup (SS), hold (FF)
     - +14.3 ps, +6.4 ps
     - -0.03 ps, +10.9 ps
     - +5.5 ps, +8.1 ps
   * - Clock skew, port skew
     - 50.5 ps
     - 54.3 ps
     - 46.5 ps, 34.9 ps
   * - IR drop
     - 0.374%
     - 0.491%
     - 0.385%
   * - Power (workload)
     - 20.5 mW
     - 20.5 mW
     - 20.5 mW
   * - Cells
     - 28,178
     - 28,164
     - 28,185
   * - Sign-off
     - PASS
     - FAIL (slack, ir)
     - PASS
