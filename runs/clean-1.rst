=========================================================
clean-1: make signoff from a clean checkout
=========================================================

Run clean-1 is ``make signoff THREADS=8`` in a fresh clone with an empty
``build/`` link and an empty ``HOME``, on a machine of 15 cores and 48 GB.
It started at commit 01a4075 (05:34). While it ran, commits that changed
later stages came in and were pulled into the clone before those stages
started: ed7e173 (lane delays after the top's own tree) and 6c7342a (flat
drop check) before the top's flow began, and 82f890f (test nets' slew in the
route stage) before the top's route stage. The last one was a mistake of
method: make computes a level's whole chain of content stamps when it starts
that level, so the top's route ran 82f890f's script under the stamp of the
one before. The RTL is that of the RTL freeze throughout.

The lane was built and signed off: SIGNOFF PASS, every check passed
(rebuilt, goals and record included), with every stage byte-identical to run
lane-7 (same netlist and ``final.odb`` checksum). The top was built through
the route stage. Its ECO then stopped in the detailed router on the output
port net ``apb_prdata[15]`` (``checkConnectivity``, signal 11), the same way
as a trial had on ``apb_pwdata[20]``: both are port nets that the repair had
touched. Commit f334041 keeps the port nets and the cells on them as routed
and repairs slew by sizing, and ``make signoff`` was started again from that
commit at 08:43. Since the route stage had changed (82f890f) after the lane
was routed, that run routed the lane again, and the lane's route was no
longer that of run lane-7: its ECO started at -6.6 ps of setup on the output
path to ``sym_out_data[19]``, which an ECO that keeps the port's cells cannot
repair (it also stopped once on STA-0100, since ``get_nets`` takes no port;
fixed at 099b75e). The slew misses that 82f890f had aimed at were
functional nets, which the ECO now sizes, so commit 7c92ca9 takes the route
stage back to its earlier repair, and ``make signoff`` was started a third
time from that commit at 09:10. It routed the lane again and gave run
lane-7's database once more (``route.odb`` and ``final.odb`` byte-identical,
the lane's views unchanged), so the top's stages from scan to the tree were
kept. The top's route stamp, which named the earlier script, was removed by
hand so that the route stage runs again with the script of 7c92ca9, and the
run went on from there at 09:46. It had not ended when this record was
written; its figures go into the next record.

ECO that keeps the routing
--------------------------

Cause. The ECO stage repaired each mode on the routed, extracted level and
then took up every signal wire and routed the level again. The reroute moved
paths by up to 15 ps (run top-7: a port path repaired to +12 ps of hold came
back at -3.0 ps), which the patch stage then repaired once more.

Fix. Each mode's session now routes only the nets of the cells that it
changed, keeping every other wire, and reports the mode before and after its
route. Every mode is then reported on the result, and a second round runs only
where a report still misses. The patch stage is gone.

Three ways failed on the way. Routing all four modes' changes in a session
of their own lost the guides of 7,800 nets. Buffering slew misses in the
ECO broke the route the same way. And a repair on a port's net stopped the
router in clean-1. The route stage now also repairs slew and capacitance with
the test controls released, and the ECO leaves the port nets alone and
repairs slew and capacitance by upsizing each driver to the next drive
strength of its family (on clean-1's routed top, 18 pins over the 320 ps
limit at SS, all functional nets, cleared by 10 drivers in one pass).

Trial on run top-7's routed top (func session, 8 threads, 24 minutes, of
which 16.5 minutes in the detailed router):

.. list-table::
   :header-rows: 1

   * - func
     - setup WNS, SS
     - hold WNS, FF
     - hold WNS, SS
   * - at the ECO's start (extracted)
     - -2.2 ps
     - -14.4 ps (TNS -975 ps)
     - -20.0 ps
   * - after the repair (496 cells new or resized)
     - +3.4 ps
     - +8.6 ps
     - +5.7 ps
   * - after routing the 991 nets of those cells
     - +5.6 ps
     - +8.7 ps
     - +5.7 ps

The repairs held through the route to within 0.1 ps of hold, and setup
gained 2.2 ps. On clean-1's routed top the func session started at -39.9 ps
of setup and -7.1 ps of hold (FF) and repaired 534 cells to +5.9 and
+12.0 ps before the router stopped on the port net.

Top clock tree balanced on what is routed
-----------------------------------------

Cause. The tree stage buffers the lanes' long branches and the coarse line's
wire with ``insert_buffer``, which makes signal nets. The placement estimate
gives a signal net the platform's signal resistance (32 ohm/um), where a
clock net gets M5's 19 ohm/um. On run top-7's tree database, lane 3's pin
read 234.0 ps at SS. With its 27 hand-built clock nets marked as clock nets,
the same database read 210.3 ps, the same as the routed database read with
the same estimate (210.3 ps; the global router marks clock nets). The other
lanes moved by 6.7 to 16.4 ps the same way. Between the routed database's
estimate and its extracted wires the lanes differ by -1.1 to +7.4 ps, and the
top's register mean by +1.9 ps.

Fix. The tree stage marks every net from a clock port through buffers,
inverters and clock gates as a clock net before each estimate. Two more
changes follow from reading the arrivals:

- A delay buffer that drives a lane's clock pin adds about 50 ps, since it
  drives the lane's whole clock input, so the lanes' delay buffers now go
  ahead of the branch's last buffer, where each adds about 25 ps.
- The top's register arrivals spread lopsidedly, about 33 ps before their
  mean and 55 ps after it. A lane aimed at the mean put its early half below
  the top's earliest register, so the lanes now aim at the middle of the
  top's range, and are delayed once the top's own tree is finished.

The post-route delay buffer of the patch stage is gone, and with it the two
delay buffers that the tree stage had put on the top's trees "for the lanes"
(lane 3's branch had read 24 ps too slow). The tree stage's remaining steps
each answer an effect of the tree builder or a sign-off limit (late leaves on
long wires, port registers within 5% of their mean, ``clk_apb`` against
``clk_core`` in shift, slow leaves against the 60 ps clock slew), and keep
their place.

.. list-table:: Lane registers (pin plus the middle of the lane's view latency) against the mean of the top's registers, SS
   :header-rows: 1

   * - Lane
     - tree stage, run top-7
     - routed, run top-7 (ECO start)
     - tree stage, clean-1
     - routed, clean-1 (ECO start)
   * - lane 0
     - +5.5 ps
     - -0.2 ps
     - +2.2 ps
     - +9.6 ps
   * - lane 1
     - -8.4 ps
     - -11.5 ps
     - +8.9 ps
     - +8.8 ps
   * - lane 2
     - +6.0 ps
     - -8.8 ps
     - -7.1 ps
     - -6.0 ps
   * - lane 3
     - -13.8 ps
     - -39.1 ps
     - +11.9 ps
     - +8.4 ps
   * - top's mean
     - 436.4 ps
     - 436.0 ps
     - 387.0 ps
     - 386.2 ps

In run top-7 lane 3 moved by 25.3 ps between the tree stage and the routed,
extracted top; in clean-1 the lanes moved by -3.5 to +7.4 ps, and no delay
buffer was added after routing. The routed figures of clean-1 are those of
its ECO's start, on the extracted wires of the route stage; the routed top
registers spread from 353.2 to 453.2 ps at SS, and the lanes' registers
(their view's range of 159.0 to 218.2 ps about each pin) from 350.8 to
425.5 ps. Every lane register lies inside the top's range, so the lanes no
longer set the flat skew, but the top's own spread grew from 86.8 ps at the
tree stage to 100.0 ps, the limit, on these wires before the ECO. Its late
end is one group: 48 registers beside the ``clk_core`` port (the root gates'
enable flops, ``coarse_active_reg``, ``bist_addr``, ``u_core_config.weight``,
``u_interpolator.prime_count``) arrive at 433 to 453 ps routed, where the
tree stage read them at most 430.6 ps (one register over 430 ps). Without
them the top's registers end at 432 ps. Their clock runs from the port north
through the root's delay buffers to the middle of the coarse line and back
south to the port's corner, and it loses time on the routed wires stage by
stage, not at one net:

::

   stage (location, um)                          tree stage   routed (extracted)
   clock_root_buffer/Y (197,1)                       64.7          66.9
   delaybuf_20_clk_core/Y (160,50)                  136.7         146.6
   clkbuf_0_clk_core_tree_regs/Y (120,88)           225.5         239.0
   clkbuf_2_2_0_clk_core_tree_regs/Y (164,112)      282.1         302.2
   clkbuf_4_10__f_clk_core_tree_regs/Y (196,105)    338.5         363.3
   clock_repeater_13423/Y (207,53)                  387.1         406.7
   clkbuf_leaf_141_clk_core_tree_regs/Y (196,2)     428.9         453.0

The trunk's nets are clock nets in both readings, so this is not the net-type
fault above. Nor is it the layers: a global route of the tree database read
the same leaf at 432.5 ps (estimate with global-route wires), 3.6 ps over the
placement estimate and 20.5 ps short of the extracted wires. The loss lies
between the estimate's wire model and extraction, 1 to 6 ps on each of the
trunk's long nets, while the tree's mean moved by -0.8 ps and its earliest
register by +9.6 ps, so it differs by branch. Calibrating the tree stage's
clock wire model on extracted trunk nets is the next step to try; a first
try of balancing on global-route wires inside the tree stage had stopped
with EST-0104 (inconsistent parasitics state) after an incremental global
route. The flat timing of the final database was not run, since the ECO did
not finish.

At the tree stage of clean-1 the flat ``clk_core`` skew reads 86.8 ps at SS
(the top's own registers from 343.6 to 430.4 ps, every lane register inside
that range) and 65.5 ps at FF.

Static drop at the bump map
---------------------------

Sign-off's ir check of the top now takes the supply at the bump map's
source points (``signoff/cpr_top_bumps.toml``) instead of along every M9
strap. On run top-8 it reads 3.47% (VDD) and 3.68% (VSS), worst at the four
lane terminals, against the top's 2.0% share. In its current map 14.8 of
19.5 mA of lane 2's M7-to-M6 via current passes within 10 um of the lane's
centre: the check takes each lane's whole current at one node. The project's
flat check (``scripts/flat_ir.sh``) solves the block with each lane's own
layout and cell power, at the same bump points:

.. list-table:: Flat drop of run top-8 with lane-7, 163.954 mW
   :header-rows: 1

   * - Rail
     - worst, flat
     - at 1.25 times the power
     - lanes lumped, as sign-off
   * - VDD
     - 12.32 mV, 1.760% (top's cells beside SRAM bank a_0)
     - 2.200% (limit 3%)
     - 3.429%
   * - VSS
     - 13.63 mV, 1.948%
     - 2.435%
     - 3.618%

Inside the lanes the flat drop is 1.05 to 1.29%. ``signoff/pending`` lists
``cpr_top:ir`` as a tool row with this check standing in.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - cpr_lane (s)
     - cpr_top (s)
   * - synthesis (side by side)
     - 123
     - 173
   * - scan, floorplan, grid, taps
     - 112
     - 85
   * - placement and stitching
     - 95
     - 169
   * - repair
     - 330
     - 741
   * - clock tree
     - 206
     - 1,495
   * - route
     - 1,176
     - 3,939
   * - ECO (four repairs, four reports)
     - 357 and 65
     -
   * - final and GDS
     - 82
     -
   * - views
     - 272
     -
   * - sign-off
     - 1,362 (beside the top's flow)
     -

The lane was built and the top synthesized 2,921 s after the start.

What was not run or is open
---------------------------

- The top's ECO, final stage, GDS and views, the top's sign-off and every
  own check on the final top (flat timing, flat drop, targets, standby power,
  shift, BIST and reset simulations, scan exception, block model) were not
  run in clean-1: the ECO stopped, and the run started again at commit
  7c92ca9 had not finished.
- The ECO keeps every port net and the cells on it. A timing miss that only
  those cells could repair stays, as the lane's -6.6 ps did on the route of
  82f890f; whether the router's stop on a port net comes from the resize or
  the buffering there was not found.
- The late group beside the ``clk_core`` port (above) puts the top's own
  routed ``clk_core`` spread at 100.0 ps at SS before the ECO.
- The whole ECO stage (all modes, both rounds) has not yet run through on a
  clean top; only its func session was tried in full, on run top-7's routed
  top.
- The stage times of a complete run are not known yet. Those measured: lane
  to views and top synthesis 2,921 s; the lane's sign-off 1,362 s beside the
  top's flow; the top's scan to repair 973 s, tree 1,495 s, route 3,939 s.
