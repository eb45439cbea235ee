=======
spare-2
=======

Channel groups for the block's spare coverage, built and signed off in the
working build of run spare-1 (release 1.0's lane, ``final.odb`` sha256
9908bc8a..., and release 1.1's block, c4ad4477..., both checked by ``make
spare-base``), at ``THREADS=8``, while run clean-6 rebuilt the previous
commit from a fresh clone on the same machine.

The cause of the coverage miss
==============================

Run spare-1 left 505 of the block's 57,627 standard cells farther than 30 um
from a spare group, at most 53.8 um, and gave the cause as released M2 wires
crossing every free site near them. ``scripts/spare_room.py``, run on the
placed block of run clean-5 (equal to spare-1's), shows that this was wrong::

   spare_room: 61 groups, 57627 standard cells, 505 farther than 30 um from a group, at most 53.8 um
   spare_room: free sites within the limit of those cells, clear of clock shapes, by released M2 slots taken over the site (of 8):
     at most 0 taken: 1348
     at most 1 taken: 6590
     at most 2 taken: 16286
     at most 4 taken: 32623
     at most 8 taken: 33227
   spare_room: a standard group takes 130 sites; the plan's windows are up to 18.7 um2; the best window with no released M2 slot taken, within the limit, holds:
     0 to 29 sites: 6 cells
     30 to 59 sites: 0 cells
     60 to 99 sites: 272 cells
     100 to 129 sites: 23 cells
     130 sites or more: 204 cells
   spare_room: a standard group (130 sites), placed for each far cell in turn, reaches 67 of the 505 cells with 2 groups
   spare_room: a group without its flops (80 sites), placed for each far cell in turn, reaches 498 of the 505 cells with 3 groups

Free sites without released M2 stand near those cells, but few windows hold
the 130 sites of a standard group, and the group's two flops need sites
clear of released M2 by a further clearance, since their D, SI and SE pins
are on M2. The gates and tie cells alone (80 sites) fit within 30 um of 498
of the 505 cells in three groups.

The change
==========

``flow/spare_plan.py`` now tries a channel group (the standard group without
its two flops: 13 cells) where no standard group fits within 30 um of a cell
that is still too far from every group, and marks the cells around it as out
of reach only when neither kind fits. ``flow/spare_place.tcl`` gives the plan
the channel group's contents, and ``flow/spare_image.tcl`` draws the channel
region on V7. The group total stays near the level's target of 1,050, so
the grid is planned as before with the channel groups counted.

The lane's plan needs no channel group. Its placement, tie routing, final,
GDS, abstract and views were built again (their inputs' content changed) and
are byte for byte those of run clean-5 (``final.odb`` 4eba7b0e...).

Placement of the block
======================

.. list-table::
   :header-rows: 1

   * - Figure
     - Run spare-1 and clean-5
     - This run
   * - Groups
     - 61: 38 grid, 23 control
     - 61: 35 grid (20 of them added for coverage), 3 channel, 23 control
   * - Spare cells
     - 1,030 (122 flops)
     - 1,024 (116 flops)
   * - Grid pitch
     - 44.00 by 35.20 um
     - 44.00 by 39.60 um
   * - Standard cells beyond 30 um
     - 505 of 57,627, at most 53.8 um
     - 7 of 57,627, at most 51.5 um
   * - Largest distance of every other cell
     - 30.0 um
     - 29.8 um
   * - Utilization without and with spares
     - 63.59% and 63.73%
     - 63.59% and 63.72%
   * - Tie nets routed, released nets whose wire changed
     - 122, 0 of 60,119
     - 122, 0 of 60,119
   * - Nearest clock shape to a spare, to a tie wire
     - 0.301 um, 0.229 um
     - 0.301 um, 0.229 um

The three channel groups stand in the channels between the coarse SRAM pairs
(x from 140 to 177 um, at y 56, 109 and 164 um). The 7 cells left are in the
4.3 um channels between the lanes (x from 265 to 282 um, at y 56, 111 and 166
um)::

   spare_room: 61 groups, 57627 standard cells, 7 farther than 30 um from a group, at most 51.5 um
   spare_room: free sites within the limit of those cells, clear of clock shapes, by released M2 slots taken over the site (of 8):
     at most 0 taken: 0
     ...
     at most 8 taken: 0
   spare_room: a standard group (130 sites), placed for each far cell in turn, reaches 0 of the 7 cells with 0 groups
   spare_room: a group without its flops (80 sites), placed for each far cell in turn, reaches 0 of the 7 cells with 0 groups

No free site lies within 30 um of them outside the lanes' halos, so no group
of either kind can stand nearer without moving a released cell. They stay in
``signoff/pending`` as ``spare_coverage``.

The clock stage chose the same change as before (``clkbuf_0_clk_core_tree``
from LVT to RVT; 87.5 ps with the stage's parasitics), and the block's final
stage reads setup +3.7 ps and hold +3.4 ps, as in run clean-5. Stage times:
place 273 s, clock 141 s, ties 242 s, final 113 s, GDS 48 s; the lane's place
30 s, ties 119 s, final 56 s, GDS 6 s.

Sign-off and own checks
=======================

``scripts/signoff.sh top`` ran the block's sign-off on
``signoff/cpr_top_spare.toml`` with the own checks beside it, with
``TOP_DIR=build/cpr_top_spare`` and ``LANE_DIR=build/cpr_lane_spare``::

   SIGNOFF FAIL cpr_top_spare (not signed off): 29 passed; failed: levels; open: ir; not applicable: antenna, faults, record
   signoff: 20 passed, 1 failed

``levels`` failed because the working build's lane report was the one of
spare-1's rehearsal, which had failed ``rebuilt`` before the lane's views
were committed::

   fail cpr_lane: build/signoff/cpr_lane_spare/report.json says FAIL

The lane's sign-off then ran again on the unchanged lane, and ``levels``
alone::

   SIGNOFF PASS cpr_lane_spare: 30 passed; not applicable: antenna, levels, faults, record
   PASS  levels       1 of 1 items passed, 9 s
           pass cpr_lane: build/signoff/cpr_lane_spare/report.json says PASS
   SIGNOFF PARTIAL cpr_top_spare (not signed off): 1 passed; not run: lock, design, ...

Every other check of the block passed, among them ``frozen`` (pins, pin
order, outline, placement and clock tree, 0 changes), ``goals`` (1,024 cells
added against at most 1,080, 122 nets rerouted against at most 150),
``rebuilt`` (10 of 10), ``lvs``, ``drc``, ``routing`` and ``equiv``. ``ir``
read 3.4659% (VDD) and 3.6837% (VSS), as before, the tool row. The 20 own
steps all passed:

.. list-table::
   :header-rows: 1

   * - Own check
     - Reading
   * - flat timing, every mode at SS and FF
     - setup +7.1 ps (func, capture, mbist), hold +3.4 ps in every mode;
       ``clk_core`` spread 82.8 ps at SS (363.9 to 446.7 ps), 57.9 ps at FF,
       at most 48.4 ps inside one lane
   * - flat drop at the bump map
     - 1.914% (VDD) and 1.964% (VSS); at 1.25 times the power 2.393% and
       2.455%, against 3%
   * - scan enable proof
     - SE at its mode's value on all 16,839 scan flops; 324 spare flops
       exempted by their pins
   * - chain balance
     - 32 chains of 523 to 538 flops against 510.4 to 542.0
   * - shift simulation from the STIL files
     - lane 8 of 8 chains, block 32 of 32
   * - targets
     - lane utilization 54.2%; hold-buffer area lane 3.73%, top 5.90%,
       block 4.53%; SLVT share lane 4.78%, top 4.09%, block 4.55%
   * - standby power
     - 13.57% against 18%
   * - BIST through the TAP
     - 13 of 13 runs
   * - four-state reset
     - 2 of 2 cases
   * - block model
     - 48 of 48 port figures

Each check's bad case failed as it should (the ``-bad`` steps passed).

The block's views (``views/spare/cpr_top``) were written from this run's
database (``final.odb`` 583f9f6c...) and committed with the change. The
frozen table is unchanged, since its exceptions are the spare flops and
latches by pattern and the swapped buffer. The spare maps in this folder are
drawn from this run.

Not run
=======

- ``make signoff`` from a fresh clone of the commit with the channel groups
  (about 4 h) was not run in this build. Run clean-7 (``runs/clean-7.rst``)
  ran it uninterrupted and built this run's databases byte for byte.
- Only ``frozen`` was run on the metal-only trial, below.

Metal-only trial
================

``make spare-trial`` on this run's block took ``spare_grid_18_flop_0`` (the
grid was renumbered) on the same leaf as before::

   spare_trial: spare_grid_18_flop_0 on leaf clknet_leaf_152_coarse_clk, 1.5 um from its buffer
   spare_trial: changed nets clknet_leaf_152_coarse_clk, spare_grid_18_lo, trial_toggle_q, trial_toggle_d; no cell added, moved or resized
   spare_ties: 4 of 4 nets routed, 0 detailed-route violations
   spare_ties: 60239 other nets compared, 0 with a changed wire
   PASS  frozen       4 of 4 items passed, 113 s
           pass base_layers: 0 changes
