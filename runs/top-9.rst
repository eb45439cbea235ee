==============================================================
top-9: the top from its tree stage, with the split ECO
==============================================================

Run top-9 builds the top again from its tree stage, on the checkout and the
build of run clean-2 (``runs/clean-2.rst``), with the flow of commits 81234db
(tree and route) and 7df0200 (ECO onwards), ``THREADS=8`` and
``ROUTE_THREADS=12``:

- The lane and the top's stages up to repair are clean-2's, from a fresh
  clone of b010ba6; make's content stamps found their inputs unchanged. The
  lane's ECO ran again with the new ECO script, changed nothing in any mode,
  and gave the same ``final.odb`` (sha256 9908bc8a...), so its views and the
  top's stages before the tree stayed as they were.
- The tree stage (``make top-route``, 17:52) ran with the early-register step
  of commit 6038e01, and the route with 12 threads.
- ``make signoff THREADS=8`` (19:05) then ran the lane's ECO, final stage,
  views and sign-off, and the top's ECO, final stage, GDS, views and STIL.
  It was stopped as the top's sign-off began, the top's views were committed
  (cc2e83e, ``final.odb`` sha256 071a1b87...), and ``scripts/signoff.sh top``
  ran on that commit (20:14), so that sign-off's rebuilt check compares the
  committed views with the ones that this run built.

This is not the clean run that closure asks for: its stages come from two
checkouts of the same flow, four commits apart, and were started by hand in
three parts. It shows the flow that a clean run at cc2e83e or later repeats,
and its figures are that run's forecast.

Stage times
===========

Wall time of each stage, 15 cores and 48 GB. The lane's and the top's stages
before the tree are clean-2's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Note
   * - lane to GDS, lane views, top synthesis
     - 52 min (clean-2)
     - the lane's ECO now takes 5.5 min (9 min in clean-2)
   * - top scan to repair
     - 19.5 min (clean-2)
     -
   * - top tree
     - 21.0 min
     - 28.7 min in clean-2, beside the lane's sign-off
   * - top route
     - 51.9 min
     - 72.8 min in clean-2; detailed routing 21.1 min with 12 threads (32.6
       with 8)
   * - top ECO
     - 44.0 min
     - four repair sessions 11.5 min; routing 29 min, of which 17 min in two
       attempts stopped by DRT-1231; extraction and reports 3.5 min
   * - top final stage and GDS
     - 3.1 min
     -
   * - top views and STIL
     - 8.6 min
     -
   * - top sign-off with the own checks
     - see below
     -

From these, a clean ``make signoff`` at cc2e83e takes about 4 h 30 min:
52 min to the lane's views, then 19.5 + 25 (the tree beside the lane's
sign-off) + 52 + 44 + 3 + 9 min, and the top's sign-off.

Tree against route
==================

Arrivals of ``clk_core`` at SS, at the tree stage (placement estimates) and
on the routed, extracted top at the ECO's start; lanes as their clock pin plus
the middle of the view's latency (159.0 to 218.2 ps at SS).

.. list-table::
   :header-rows: 1

   * - Sinks
     - Tree stage
     - Routed
     - Moved
   * - lane 0 clock pin
     - 199.9 ps
     - 203.9 ps
     - +4.0 ps
   * - lane 1 clock pin
     - 207.2 ps
     - 209.6 ps
     - +2.4 ps
   * - lane 2 clock pin
     - 191.2 ps
     - 201.2 ps
     - +10.0 ps
   * - lane 3 clock pin
     - 210.3 ps
     - 206.5 ps
     - -3.8 ps
   * - top registers (8,066)
     - 356.9 to 426.9 ps, mean 386.9 (spread 70.0)
     - 347.6 to 446.2 ps, mean 388.4 (spread 98.6)
     - mean +1.5 ps, standard deviation 11.1 ps
   * - top registers at FF
     - 224.8 to 274.8 ps (50.0)
     - 220.0 to 280.1 ps (60.1)
     -

No delay buffer was added after routing. The lanes' registers sit +4.1,
+9.8, +1.4 and +6.7 ps from the top's mean at SS. The top's own registers
moved by branch: the leaves under ``clknet_leaf_1xx_clk_core_tree_regs``
came 22 to 25 ps later, the register that the early-register step delays
24.8 ps later, and the CORDIC's gated ``gclk_iterate`` leaves 28 to 29 ps
earlier. The routed spread (98.6 ps) is therefore wider than at the tree
stage (70.0 ps) and wider than clean-2's (85.7 ps): the early-register step
narrows the tree stage's estimate, but the branches that route long or
short set the routed spread, and the tree stage does not see them. The
latest registers are ``coarse_active_reg`` and the four lane enables
(446.1 ps, leaf 141, 424.3 at the tree stage); the earliest are
``u_pilot_lo``'s CIC registers (347.6 ps, 363.4 at the tree stage). This
is the open part of the tree item: balancing the branches on global-route
parasitics in the tree stage.

ECO
===

The ECO repairs func, capture, mbist and shift one after another and routes
their changes once (commit 7df0200). Worst slack of the whole top in each
state; after the route the round was extracted and every mode reported.

.. list-table::
   :header-rows: 1

   * - State
     - setup WNS, SS
     - hold WNS, FF
     - hold WNS, SS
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
   * - capture at its start
     - +5.0 ps
     - -3.6 ps
     - +0.4 ps
   * - capture repaired (1 cell)
     - +5.0 ps
     - +9.8 ps
     - +9.4 ps
   * - mbist at its start (nothing to repair)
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
   * - routed once, 1,451 nets, extracted: func, capture, mbist
     - +5.5 ps
     - +9.2 ps
     - +9.4 ps
   * - the same: shift
     - +1,650.4 ps
     - +4.1 ps
     - +9.4 ps

One round was enough; every mode met after the route, so no second round
ran. The func session's hold mend gave ``u_coarse.in_data[94]_reg/D``, left
at -9.3 ps by the hold repair, one delay buffer (+41.5 ps estimated). The
route stopped twice on pins without access point (DRT-1231), on
``u_coarse.out_b[464]_reg/SE`` and then ``u_coarse.previous_data[405]_reg/SI``,
and routed on its third attempt after their nets' wires were taken up too.
Pin access itself had found an access point for every pin (``#stdCellPinNoAp
= 0``), so the stop comes later, where the router rips up a kept net beside
its own violations; its cause inside the router is not known. The two
attempts cost 17 minutes.

Final stage: 57,116 cells, cell area 8,114.0 um2, utilization 63.5%, setup
+5.5 ps (SS), hold +9.2 ps (FF).

Sign-off
========

The sign-off run of cc2e83e (``scripts/signoff.sh top``, from 20:14) did
not finish: the machine was shut down while sign-off's drc check was still
running, and the build folder, which lay in the machine's cache, was lost
with it. Top-9 therefore has no sign-off verdict, no ``report.json`` and no
``signoff.csv`` rows, and its ``final.odb`` is gone. What was read from the
run's output before that:

- Sign-off's ir check, fed at the bump map, read 3.47% (VDD) and 3.68% (VSS)
  with signoff 1.6d, the same as on run top-8: the open tool row in
  ``signoff/pending``.
- The own checks that had ended all passed: flat timing (setup +5.5 ps at
  SS, hold +5.0 ps at FF, +4.1 ps in shift; flat ``clk_core`` skew 98.5 ps
  at SS and 60.1 ps at FF against 100; ``clk_apb`` 2.6 and 2.8 ps, ``tck``
  1.9 ps) and its bad case, the targets script (hold-buffer area 4.58% of
  the block, SLVT share 4.63%, channels 10.32 um), standby power 13.50%
  (14.260 mW against 105.608 mW), chain balance (32 chains of 523 to 525),
  the shift simulation (32 of 32 chains), the reset simulation (2 of 2), the
  scan exception check, the block model check (48 of 48) and the STIL
  checks with their bad cases.
- The BIST simulation and the flat drop check had not reported.

Run clean-3 (``runs/clean-3.rst``) repeated this build from a fresh clone
of cc2e83e with one ``make signoff``, gave the same ``final.odb`` and
completed the sign-off.
