=======
spare-1
=======

Trials of the release 1.2 stages on a copy of run clean-4's build, which holds
release 1.0's lane (``final.odb`` sha256 9908bc8a...) and release 1.1's block
(c4ad4477...). The stage scripts were run by hand at 4 threads while they were
written, and then all together by ``make signoff THREADS=8`` at commit 6369576
with the scripts as at 708a7ba (the rehearsal below).

Spare placement
===============

The first placement kept every spare 0.3 um from any clock shape on M1 to M4
and nothing else. Sign-off's lane run then read 85 router violations, 40 of
them shorts on M2, and LVS read 12 shorts. Two causes showed in the router's
reports:

- ``SDFHx1`` has its D, SI and SE pins on M2 and ``DLLx1`` has M2
  obstructions, so released M2 wires that ran over a spare site shorted the
  spare flop or latch, and some of their pins had no access.
- The tie nets had been routed with every released net held as special
  wiring. The router did not see those wires in its own checks, reported 0
  violations, and its tie wires shorted released wires on M2 and V2::

     fail shorts: 6 shorts: _01794_ to spare_grid_02_lo on M2 at 58.086 19.863 um,
       _05600_ to spare_grid_07_lo on V2 at 75.422 36.765 um, ...

The placement now takes only sites with free M2 slots above them, and the tie
route turns every released wire and via into routing obstructions in its
scratch session. The lane's sign-off then passed routing, LVS, DRC and the
frozen placement, and the stage's own comparison found no released net whose
wire changed.

The block's grid found no room for a group within 30 um of 860 standard cells,
in the read-out channels east of the coarse SRAM pairs and between the lanes.
505 cells stay farther than 30 um from a group, at most 53.8 um. This record
first gave the cause as released M2 wires crossing every free site there,
which was wrong: run spare-2 found 1,348 free sites with no released M2 wire
within 30 um of those cells, and showed that the standard group's two flops,
which need sites clear of released M2, were what did not fit.

Clock change
============

Flat timing of release 1.1 at SS read the ``clk_core`` spread as 99.2 ps over
16,698 register clock pins, from ``u_pilot_lo.cic_i[9]_reg`` (347.6 ps) to
``coarse_active_reg`` (446.7 ps). By branch of the tree:

.. list-table::
   :header-rows: 1

   * - Branch below the ``clk_core`` port
     - Registers
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
   * - local clock gates, below ``clkbuf_0_clk_core_tree``
     - 3,004
     - 347.6
     - 368.3
     - 398.6
   * - ungated registers, below the tree builder's delay chain
     - 1,085
     - 368.6
     - 394.3
     - 446.7
   * - coarse line, below the root gate ``u_gate_coarse``
     - 4,009
     - 374.2
     - 402.6
     - 438.8
   * - lanes, flat
     - 8,600
     - 363.9
     - 380.7
     - 421.6

The late end is ``coarse_active_reg`` with the four lane enable flops beside
the ``clk_core`` port. Their leaf is the far load of ``clock_repeater_13423``,
whose net runs 113 um, so their branch has one buffer stage and two long wires
more than its siblings. The early end is ``u_pilot_lo``'s CIC, whose gates
hang on a leaf with one stage fewer than ``u_pilot_hi``'s. The whole branch of
local clock gates arrives 26 ps ahead of the ungated registers on average.

``flow/spare_clock.tcl`` tries a threshold swap of each of up to six buffers
above each end and keeps the one that gives the smallest spread with setup and
hold met. Other changes were tried by hand first:

.. list-table::
   :header-rows: 1

   * - Change
     - Spread at SS (ps)
     - Result
   * - ``clkbuf_leaf_1`` (the early CIC gates' leaf) to RVT
     - not read
     - setup -6.8 ps: comb1 and strobe stages split from comb2 on another leaf
   * - a buffer after ``clkbuf_leaf_1``
     - not read
     - setup -22.7 ps
   * - the late flops' leaf moved to the repeater's input net
     - 91.3 (placement estimate)
     - hold -2.7 ps, and two long clock nets routed again
   * - ``clock_repeater_13423`` to SLVT
     - 92.6
     - met, an SLVT cell in the tree
   * - ``clkbuf_0_clk_core_tree`` LVT to RVT (kept)
     - 82.8
     - met, no cell moved and no wire changed

The swap delays the 3,004 registers behind local clock gates. Their earliest
now arrives at 363.9 ps, no earlier than the lanes' earliest register, so the
early end became a lane register. The late end did not move: the swap alone
reaches 82.8 ps, and the next candidate, the repeater to SLVT, would have put
an SLVT cell into the tree for 6.5 ps more.

.. list-table::
   :header-rows: 1

   * - Flat, release 1.0 lane views for the trial
     - Release 1.1
     - After the swap
   * - ``clk_core`` spread, SS
     - 99.2 ps (347.6 to 446.7)
     - 82.8 ps (363.9 to 446.7)
   * - ``clk_core`` spread, FF
     - 60.4 ps
     - 57.9 ps
   * - setup, SS, func, capture and mbist
     - +5.2 ps
     - +7.1 ps
   * - hold, FF, every mode
     - +3.4 ps
     - +3.4 ps
   * - block's final stage, func
     - setup +5.2 ps, hold +3.4 ps
     - setup +3.7 ps, hold +3.4 ps

The block's final stage reads 3.7 ps on ``pilot_valid`` to
``u_pilot_lo.held_q[10]_reg``: the SDC takes the port budget from the register
at the mean ``clk_core`` arrival, which the session picks when it reads the
SDC, and after the swap that register is in the delayed branch. Flat timing and
sign-off read 7.1 ps on the same path.

Metal-only trial
================

``make spare-trial`` takes a scratch copy of the 1.2 block and makes
``spare_grid_21_flop_0`` a toggle flop: its clock from
``clknet_leaf_152_coarse_clk``, whose buffer stands 1.5 um away, and its D from
the group's XOR, whose inputs are the flop's QN and the tie-low net. The four
changed nets were routed on M2 to M4 with every other wire held::

   spare_trial: changed nets clknet_leaf_152_coarse_clk, spare_grid_21_lo, trial_toggle_q, trial_toggle_d; no cell added, moved or resized
   spare_ties: 4 of 4 nets routed, 0 detailed-route violations
   spare_ties: 60239 other nets compared, 0 with a changed wire
   PASS  frozen       4 of 4 items passed, 104 s
           pass base_layers: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4

Sign-off's frozen check held the base layers, pins, pin order and outline
equal to the 1.2 block. Only ``frozen`` was run on the trial: its timing, DRC
and LVS were not judged, and the toggle flop is a used spare off the chains,
which the scan checks would fail. Nothing of the trial ships.

Drop with signoff 1.6d
======================

Sign-off's ``ir`` check, run alone with signoff 1.6d in this build, passed on
release 1.1's block (1.9347% on VDD, 1.9961% on VSS, worst at
``clkbuf_6_7__f_coarse_clk``) and read 2.0039% on VSS for release 1.0's. Its
scripts show why: the build held no sign-off run of the lane, and the check
then counted each ``cpr_lane`` instance at 0 W. With the lane's own run in
the build, as in the rehearsal and in a release run, it counts each lane at
the 20.53 mW of that run, at one node, and the 1.2 block read 3.4659% (VDD)
and 3.6837% (VSS) at the lane terminals, as release 1.1 did. The tool row
stands, now also for ``cpr_top_spare``, and ``scripts/flat_ir.sh`` stands in.

Rehearsal
=========

``make signoff THREADS=8`` in the copied build found release 1.0 and the 1.1
ECO built, built the 1.2 lane in 8 min 13 s and signed it off beside the 1.2
block's stages (place 232 s, clock 116 s, ties 215 s, final 90 s, GDS 36 s,
views 6 min 7 s). The lane's sign-off passed 29 checks and failed only
``rebuilt``, since the 1.2 views were not committed yet. They were committed
from this run (commits 944717f and 708a7ba), and run clean-5 signed off the
commit with them.
