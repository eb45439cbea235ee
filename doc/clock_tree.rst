=========================
Luanda-CPR top clock tree
=========================

The top's clock tree stage, ``flow/cts_top.tcl``, builds the trees of
``clk_core``, ``clk_apb`` and ``tck`` on the repaired top and writes
``build/cpr_top/cts.odb``. You run it with ``make top-cts``. Every step prints
its result on a line of ``build/cpr_top/cts.log`` that begins with ``cts:``.

The ``clk_core`` port is on the south edge, 183 um from its west end
(Luanda-CPR specification, Clock tree). Five root gates stand beside it on the
port's own net, one for each of ``u_lane0`` to ``u_lane3`` and one for the
coarse line, each with its enable flop. Every other load of the port hangs
behind one buffer, ``clock_root_buffer``, where the tree of the free registers
and the local clock gates starts. The coarse line's registers have a tree of
their own behind their gate, and the eight SRAM clock pins are hung on it after
the build. Each lane gate drives exactly one lane clock pin over a buffered
wire of 60 to 230 um. The lanes are placed as abstracts, so a lane's registers
are counted at its pin's arrival plus the middle of the latency that its
timing view gives (159.0 to 218.2 ps at SS, run top-9).

``clk_apb`` and ``tck`` are built by the tree builder from their ports.
``clk_apb`` is then delayed to arrive with ``clk_core``, because shift times
the two clocks together. ``tck`` is held quiet in shift and gets no further
step. In run top-7 the tree stage read 37.5 ps of spread over the 145
``clk_apb`` registers and 6.2 ps over the 66 ``tck`` registers, and flat
timing of the routed top read 2.5 and 2.1 ps. The records do not say which
``clk_apb`` register sets the tree stage's figure. Run top-9 read 2.6 and
1.9 ps flat.

Every step judges arrivals at SS on placement estimates, with clock nets on
M5. Routed figures below come from the extracted top at the ECO's start, or
from flat timing on the final top where stated.


Steps of the stage
==================

The steps run in the order of the table, named as in the script's comments.
The last column says whether the effect that a step answers is still seen.

.. list-table::
   :header-rows: 1
   :widths: 16 28 30 26

   * - Step
     - What it does
     - Effect it answers
     - Still needed
   * - Clock nets (``mark_clock_nets``, run by ``estimate``)
     - Marks every net from the three clock ports through buffers, inverters
       and clock-gate CLK pins as a clock net, ahead of every estimate.
     - ``insert_buffer`` makes signal nets, which the estimate gives
       32 ohm/um where a clock net on M5 gets 19 ohm/um. Lane 3's 226 um
       branch read 234.0 ps unmarked and 210.3 ps marked, as routed
       (clean-1, on the tree of run top-7).
     - Yes, while branches are built with ``insert_buffer``. Lane 3 moved
       25.3 ps from tree to route before it (top-7), the lanes -3.8 to
       +10.0 ps since (top-9).
   * - Lane clock latency (``lane_internal``)
     - Reads the lane's register latency range from its timing views.
     - The lanes are abstracts, so their registers are counted from the pin.
     - Yes.
   * - Root gates and their enable flops at the clock root
     - Finds the five gates and each enable flop, checks that a lane gate
       drives its own lane's pin alone, and moves gate and flop beside the
       port when they lie over 10 um from it.
     - Placement pulls a gate toward its loads and its flop toward the
       control logic, where the gate must see the clock ahead of the tree
       (Luanda-CPR specification, Root clock gates). ``make top-cts-bad``
       covers two lanes on one gate.
     - Yes. Its five enable flops are the latest routed registers (top-9).
   * - Split the root
     - Leaves the root gates on the port's net and moves every other load
       behind ``clock_root_buffer`` (BUFx16f).
     - The gates must stand ahead of the tree. On the port's net the enable
       flops would be clocked about 400 ps before the domain, by the
       script's own estimate. On the tree each enable still has about
       470 ps to reach its gate.
     - Yes.
   * - Scan output buffers
     - Puts a BUFx4 at each ``scan_out`` port that its chain's AND gate
       drives directly.
     - The repair stage's port buffers skip the gate, whose output is
       constant under ``scan_en``. Sign-off read 399.6 ps of slew at
       ``scan_out[12]`` (top-5). Run top-6 buffered 14 ports.
     - Yes, while the repair stage skips them. It is a port step, and no
       later record gives its count.
   * - Repair the nets that the moves lengthened
     - Releases the case analysis on ``test_mode``, ``bist_mode`` and
       ``scan_en``, runs ``repair_design`` and reads the constraints again.
     - The moves lengthen the enable and test-control nets, which the case
       analysis hides from repair.
     - Not known. No record gives what it repairs.
   * - Take the SRAM clock pins off the coarse line's clock
     - Disconnects the eight SRAM clock pins from ``coarse_clk``.
     - The tree builder would give the SRAMs a macro tree of their own,
       clocked far from the registers.
     - Not known. No run built the tree with the SRAMs on it.
   * - Build the tree
     - Defines ``clk_core`` at the root buffer and ``coarse_tree`` at the
       coarse gate, holds the gates and the root buffer in place, and runs
       ``clock_tree_synthesis`` (BUFx12f root, BUFx8 and BUFx12f, sink
       clustering, no NDR). The SDC is then read again.
     - The port's net must get no tree, and the builder moves each net's
       driver to the middle of its loads.
     - Yes.
   * - Carry the coarse gate's clock to its tree (``buffer_clock_wire``)
     - Buffers the wire from the gate to the tree's root with BUFx16f at
       most 80 um apart.
     - The builder starts the coarse tree about 140 um from its weak gate.
     - Yes.
   * - Balance the coarse line against the free registers
     - Delays the top of the earlier tree by the difference of the two
       trees' mean arrivals, to within 15 ps.
     - The two trees start from different drivers, and the builder balances
       each alone.
     - Yes, the trees stay separate. No record gives the delay it adds.
   * - Hang each SRAM on the coarse line's tree
     - Connects each SRAM to the coarse tree buffer within 40 um whose
       arrival is nearest 50 ps before the register mean, 10 ps off the
       target weighed as 5 um of wire.
     - An early SRAM clock helps setup at the outputs and hold at the
       inputs. The reach and the weight answer run top-3, where a macro
       60 um from its buffer read 101 ps of clock slew against 60.
     - Yes for the reach. The 50 ps aim is not held. In run top-8 the SRAM
       pins arrived at 395.6 to 504.6 ps (mean 422.9) against the top's
       mean of 436.6 ps (Luanda-CPR specification, Clock tree). No record
       gives the cause.
   * - Lane branches
     - Buffers each lane gate's wire to its pin and measures the pin against
       the target, the middle of the top's register range less the middle
       of the lane's view latency.
     - The builder leaves the lane wires alone. The target is the middle,
       not the mean, because the top's arrivals spread about 33 ps before
       their mean and 55 ps after (clean-1).
     - Yes.
   * - Delay both trees when the farthest lane cannot reach the target
     - When a lane pin arrives over 15 ps after the target, delays the free
       and the coarse trees at their tops by that much.
     - Lane 3's branch, which read 24 ps too slow on unmarked nets.
     - As a guard. It added two buffers before clock nets were marked and
       none since (clean-1, whose tree clean-2 repeats byte for byte). It
       still covers a lane whose buffered wire alone arrives after the
       target, which no later step can mend, since the lane delays only
       delay early lanes. In run clean-3 lane 3's pin read 210.8 ps against
       a target of 209.8 ps, 14 ps short of the step's threshold.
   * - Late leaves on long wires
     - Where registers arrive over 40 ps after the mean behind a leaf input
       of over 60 ps slew, moves the slow loads of the parent net behind one
       BUFx16f at their centre.
     - The builder hangs leaves on a far parent. Run top-7 found 22
       registers beside the port at 491 to 499 ps, fed from 103 um north.
       The step brought 33 late registers from 488.0 to 473.7 ps (top-7).
     - Yes. Its group is still the latest once routed.
   * - Bring the port registers near their mean arrival (whole leaves, then
       single registers)
     - Moves late leaves of the ``sym_in_*`` and ``pilot_*`` registers up
       their tree and delays early ones, then moves each register over
       20 ps off the mean to a buffer of its own tree within 30 um.
     - Sign-off holds the port registers within 44.4 ps of their mean. Run
       top-3 read 68.8 ps, with 23 of 593 registers over.
     - Not known. In run top-4 neither pass moved anything (17.8 ps off the
       mean at most), and later records give no count.
   * - Balance clk_apb against clk_core
     - Delays the top of ``clk_apb``'s tree with BUFx4 until its mean
       register arrival is within 15 ps of ``clk_core``'s.
     - Shift times the two clocks together. In run top-5 ``clk_apb``
       arrived 190 to 270 ps early and shift missed hold by up to 224 ps on
       105 endpoints.
     - Yes. With seven buffers of 33.4 ps the worst shift hold miss at the
       ECO's start was 26 ps (top-7).
   * - Split slow clock leaves
     - Splits a net whose slowest clock pin reads over 55 ps at SS, by
       two-means on distance, and drives the far group from a BUFx8. A
       buffer that takes registers only is sourced from the tree net that
       brings them nearest the mean.
     - Sign-off allows 60 ps of clock slew at the typical corner, and read
       88.6 ps (top-3) and 77.4 ps (top-5) on CORDIC registers. The source
       search answers the split buffer's own delay, which put the CORDIC's
       angle registers at 525 to 530 ps (top-7) and then at 426 ps.
     - Yes. Sign-off's clocks check passed in runs top-7 and top-8.
   * - Early registers
     - Gives every top ``clk_core`` register over 35 ps before the mean one
       BUFx4 ahead of its clock pin.
     - ``lo_phase_valid_reg``, left on the trunk buffer ``clkbuf_4_10__f``
       whose far loads the late-leaf step moves, arrived at 343.7 ps and set
       the tree's 86.9 ps. A trial took it to 374.8 ps and the spread to
       70.0 ps (clean-2).
     - Yes, but its gain does not survive routing. Run top-9 read 70.0 ps
       at the tree stage and 98.6 ps routed, against 85.7 ps routed without
       the step (clean-2). The delayed register came 24.8 ps later than
       estimated, inside the routed range, and both routed ends are other
       registers (``u_pilot_lo``'s CIC registers and the root gates' enable
       flops), so the wider routed spread is the route's, not the step's.
   * - Lane delays
     - Recomputes the target once the top's own tree is finished and delays
       each lane over 15 ps early, ahead of its branch's last buffer.
     - The steps before move the middle of the top's registers. A buffer at
       the pin itself adds about 50 ps, because it drives the lane's whole
       clock input (lane 3 moved 46 ps with one in top-8).
     - Yes. The lanes held within -3.8 to +10.0 ps from tree to route with
       no buffer after routing (top-9).
   * - Port budgets from the built tree, and the reports
     - Sets ``clock_tree_built`` and reads the SDC again, then reports slack
       and each clock's spread, the lanes included.
     - Propagated clocks, and port budgets counted from the register nearest
       the mean (Luanda-CPR integration, Clocks).
     - Yes.
   * - Repair after the tree
     - Allows SLVT, keeps the clock gates in LVT, and repairs setup to a
       10 ps margin and then hold to 5 ps.
     - Paths that the propagated clocks change. The hold margin covers the
       flat timing loss inside the lanes' views.
     - Yes. It stops short of its setup margin (-25.5 ps at SS, clean-2
       trial), and the ECO closes the rest (top-9).

Two lane steps have left the flow. The patch stage's delay buffer at a lane
pin after routing (top-8, lane 3 from 209.4 to 255.4 ps) went once clock nets
were marked, and none has been needed since (clean-1, clean-2, top-9). The
lane delays that the lane branches step once put at each pin now go ahead of
the branch's last buffer, after the top's own tree (clean-1).


Lanes, tree stage against routed
================================

Arrivals of run top-9 at SS. The last column places each lane's registers
(pin plus the middle of the view's latency) against the routed mean of the
top's own registers.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Tree stage
     - Routed
     - Moved
     - From the top's mean, routed
   * - ``u_lane0`` clock pin
     - 199.9 ps
     - 203.9 ps
     - +4.0 ps
     - +4.1 ps
   * - ``u_lane1`` clock pin
     - 207.2 ps
     - 209.6 ps
     - +2.4 ps
     - +9.8 ps
   * - ``u_lane2`` clock pin
     - 191.2 ps
     - 201.2 ps
     - +10.0 ps
     - +1.4 ps
   * - ``u_lane3`` clock pin
     - 210.3 ps
     - 206.5 ps
     - -3.8 ps
     - +6.7 ps
   * - the top's 8,066 registers
     - 356.9 to 426.9 ps, mean 386.9 ps
     - 347.6 to 446.2 ps, mean 388.4 ps
     - mean +1.5 ps, standard deviation 11.1 ps
     -

Every lane register lies inside the top's range, so the lanes no longer set
the flat ``clk_core`` spread.


Routed clk_core spread
======================

The top's own registers spread 70.0 ps at the tree stage of run top-9 and
98.6 ps on its routed top (50.0 and 60.1 ps at FF). Flat timing of the final
top read 98.5 ps at SS against the specification's 100 ps. The route moves
whole branches, not the tree as a whole. In run top-9 the leaves under
``clknet_leaf_1xx_clk_core_tree_regs`` came 22 to 25 ps later than estimated
and the CORDIC's ``gclk_iterate`` leaves 28 to 29 ps earlier, while the mean
moved by 1.5 ps. The tree of clean-1 and clean-2, built without the
early-register step, routed to 100.0 ps on a different route script
(clean-1) and to 85.7 ps (clean-2), from 86.8 and 86.9 ps at the tree stage.

The late end is the group beside the ``clk_core`` port. In run top-9 it is
the five enable flops of the root gates (``coarse_active_reg`` and the four
lane enables) at 446.1 ps, which the tree stage read at 424.3 ps. Their
clock runs north from the port through the root's delay buffers to the middle
of the coarse line and back south to the port's corner, and it loses a few ps
at every stage (clean-1, whose leaf 141 read 428.9 ps estimated and 453.0 ps
extracted). The nets of this path are
routed longer than their Steiner trees. Their extracted capacitance is 10 to
40% above the estimate (``clknet_0_clk_core_tree_regs`` 16.0 fF estimated
against 22.4 fF), which adds 25.0 ps over the eleven stages from the port to
``coarse_active_reg`` (clean-2, on the database of clean-1). The early end is
the CIC registers of ``u_pilot_lo`` at 347.6 ps, which the tree stage read at
363.4 ps (top-9).

A calibration of the wire model has nothing to take out. Over all 1,332
clock nets the extracted capacitance is 8 to 15% below the estimate by size
class, and on the 18 two-pin clock nets over 3 fF it is 0.98 of the
estimate in total, with single nets from -45% to +34% (clean-2). The error
belongs to single nets and follows their routes, with no bias per micron.

Balancing on global-route parasitics inside the tree stage is the open
answer (top-9), but the one measurement on record does not favour it. A
global route of clean-1's tree database read leaf 141 at 432.5 ps, 3.6 ps over
the placement estimate and 20.5 ps short of the extracted wires (clean-1). A
first attempt at balancing on global-route wires inside the stage stopped with
EST-0104 (clean-1). Until a branch's delay is known from its routed wires,
you should expect the routed spread to differ from the tree stage's by up to
28.6 ps (top-9), which leaves the top about 1.5 ps inside its skew target.
