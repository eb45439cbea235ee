=======================================
lane-3: scan, routing and lane sign-off
=======================================

The lane was taken from its placed netlist to GDS with the scan chains
stitched, and then signed off in all four modes. Two sign-off runs decided
the last changes.

Scan
----

``flow/stitch.tcl`` orders the 2,142 scan flops along a serpentine of 5 um
columns after global placement and cuts the path into eight segments of 267
and 268 flops. Each segment ends on a DLLx1 lockup latch that drives
``scan_out[s]``. The first stitch left the RTL's tie-off buffers on the scan
outputs beside the latches, so each output had two drivers and the shift
simulation found no chain. The stitch now removes the tie-off with every cell
that drove only it. The shift simulation then passed all eight chains, on the
stitched netlist and on the final one.

The lane's scan outputs leave a latch that opens on the falling edge, for the
first flop of a top segment on the next rising edge. Under the 70% output
budget of the other outputs the first repair read -363.5 ps on
``scan_out[7]``. The scan outputs now get an output delay of 25%.

First sign-off run
------------------

Routing had no violations in the router's own check, but sign-off found the
supply straps shorted to signal pins::

   OPEN  routing  fail shorts: 38 shorts: VDD to scan_out[4] on M5 at 55.632 0.156 um,
                  VSS to phase_data[3] on M6 at 0.062 17.808 um, ...
   OPEN  lvs      fail shorts: 2 shorts: VDD to bist_mode to fine_delay[2] to phase_data[13], ...
   OPEN  drc      fail rule/M5.AUX.3: 1 of 'M5 may not bend' at (55.63, 0.19)
   OPEN  slack    fail hold/mbist/FF: -0.029874 ns, bist_addr_q[2]_reg/QN to
                  u_fine_delay.u_sram.u_macro/addr_in[2]; 8 of 4554 endpoints miss

The M5 and M6 straps of ``flow/pdn_lane.tcl`` ran to the die's edge through
the 1.08 um margin where the edge pins stand. They now end at the core.
Hold had been repaired with the functional constraints only, under which the
BIST collar's paths to the SRAM are held off by case analysis. ``flow/route.tcl``
now repairs hold a second time with the BIST mode's constraints, which also
covers shift and capture, where ``bist_mode`` is left free.

Second sign-off run
-------------------

The rebuilt lane routed with no violations and gave ``SIGNOFF PASS cpr_lane``
(27 checks passed; frozen, antenna, rebuilt, levels, goals, faults and record
not applicable). Its figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Shorts (routing, LVS)
     - 38, 2
     - 0, 0
   * - Worst hold, test modes, FF
     - -29.9 ps
     - +6.4 ps
   * - Worst setup, SS
     - not read
     - +14.3 ps
   * - Cells placed
     - 28,148
     - 28,178
   * - Utilization
     - 50.5%
     - 50.5%
   * - Register clock skew
     - not read
     - 50.5 ps
   * - Static IR drop
     - not read
     - 0.374% (limit 0.4%)
   * - Power with the workload's activity
     - not read
     - 20.5 mW

The flow's own figures after extraction are +8.8 ps setup and +6.4 ps hold.
The utilization of 50.5% is under the specification's 54%, because the die
was sized for 20% growth from the scan netlist and grew 8%. It stays open in
``signoff/pending``.
