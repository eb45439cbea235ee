=======
clean-5
=======

Release 1.2 from a fresh clone, with an empty build folder and an empty HOME,
on 15 cores at ``THREADS=8`` (the top's route at its default of 12). It ran
in two parts in one build folder, because the release 1.2 stages were being
written while release 1.0 rebuilt. This is not one uninterrupted
``make signoff`` of the release commit.

Part 1: release 1.0 and the 1.1 ECO
===================================

At commit a6e895e the run made the lane, the top, the lane's views and the
release 1.1 ECO, the stages of ``make signoff`` before release 1.2. Release
1.0 took 2 h 20 min and the ECO 26 min, 2 h 46 min in all. The three
databases equal the released ones byte for byte::

   071a1b87610686f070f6b2419b88c0aa154b8f8792145f9ddfae25439367d627  build/cpr_top/final.odb
   9908bc8a3eaa410fd5e647cf129a08115f082168334917b4a59bfcf409944c4c  build/cpr_lane/final.odb
   c4ad4477f26a1b2e73d1117c116a99102f3adcb686fd714b4ba8fa7a10defa2a  build/cpr_top_eco/final.odb

Part 2: make signoff
====================

``make signoff THREADS=8`` started at commit 708a7ba in the same build. No
input of a release 1.0 or 1.1 stage differs between the two commits, so make
found them built (the ECO's source stamp leaves out the spare checks' new
cases, which no ECO stage reads). Before the block's sign-off began, the
checkout was moved to commit 52fbb14, which adds the block's ``ir`` tool row
to ``signoff/pending`` and changes a run record and two pictures, and nothing
that a stage or a check reads besides the pending list. Stage times:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - start databases checked against their released sums
     - under 1 s each
   * - 1.2 lane: place, ties, final, GDS, abstract, views
     - 28 s, 104 s, 51 s, 7 s, 8 min 2 s to the views in all
   * - 1.2 lane sign-off, beside the block's stages
     - 15 min 7 s
   * - 1.2 block: place, clock change, ties, final, GDS
     - 251 s, 143 s, 274 s, 100 s, 35 s
   * - block views and STIL files
     - 6 min 40 s
   * - block sign-off with the own checks beside it
     - 38 min 49 s for the sign-off; the own checks ran beside it in three queues, and the flat drop after it
   * - the whole of part 2
     - 1 h 14 min 26 s, exit 0

Results
=======

.. list-table::
   :header-rows: 1

   * - Item
     - ``cpr_lane`` (``build/cpr_lane_spare``)
     - ``cpr_top`` (``build/cpr_top_spare``)
   * - Sign-off
     - SIGNOFF PASS, 30 passed
     - SIGNOFF OPEN, 30 passed, ``ir`` open (the tool row)
   * - ``final.odb`` sha256
     - 4eba7b0e..., equal to run spare-1's rehearsal
     - 0c073519..., equal to run spare-1's rehearsal
   * - Spare cells
     - 410 in 26 groups
     - 1,030 in 61 groups
   * - Cells added, resized, moved or removed
     - 410, 0, 0, 0
     - 1,030, 1, 0, 0
   * - Nets rerouted (goal)
     - 52 (60), the tie nets
     - 122 (150), the tie nets
   * - Released nets whose wire changed
     - 0 of 28,428
     - 0 of 60,119
   * - Setup and hold, sign-off
     - +10.5 ps, +4.2 ps
     - +7.1 ps, +3.4 ps; ``clk_core`` skew 79.8 ps
   * - Flat setup and hold, every mode
     -
     - +7.1 ps (SS) and +3.4 ps (FF); shift setup +1,468.7 ps
   * - Flat ``clk_core`` spread
     -
     - 82.8 ps at SS, 57.9 ps at FF (99.2 and 60.4 in release 1.1)
   * - Static drop
     - 0.387% (VDD), 0.377% (VSS)
     - sign-off 3.4659% and 3.6837% (the tool row); flat 1.914% and 1.971%, 2.393% and 2.464% at 1.25 times

The 21 own steps (the checks and their bad cases) all passed on the 1.2 databases with the 1.2
lane, and every one names the folders that it read:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Chain balance
     - 32 chains of 523 to 538 flops (limit 510.4 to 542.0), every scan flop off the chains a spare
   * - Scan enable proof
     - SE at 0 on all 16,839 scan flops in func, capture and mbist and at 1 in shift, 330 spare flops exempted; both bad cases failed as they should
   * - Shift simulation from the STIL files
     - lane 8 of 8, block 32 of 32 chains; 8 of 8 bad cases
   * - Four-state reset
     - 2 of 2
   * - BIST through the TAP
     - 13 of 13, with a stuck bit in each SRAM
   * - Targets
     - lane utilization 54.2% with the spares (53.7% without); hold buffers 3.73%, 5.90% and 4.53%; SLVT 4.78%, 4.09% and 4.55% (lane, top, block), spares counted
   * - Standby power
     - 13.57% against 18%, 2,670 spare cells held at activity 0
   * - Block timing model
     - 48 of 48
   * - Flat drop
     - 1.914% (VDD) and 1.971% (VSS) at the workload's power, 2.393% and 2.464% at 1.25 times against 3%, worst at the coarse line's clock buffers; with the lanes lumped as sign-off takes them it reads 3.429% and 3.618%, close to sign-off's figures

Not run or open
===============

- The run was not one uninterrupted ``make signoff`` of one commit, as
  stated above. The lane's release 1.0 sign-off was not run, since release
  1.2 signs off its own lane.
- Sign-off's ``ir`` check of the block reads each lane's current at one node,
  the tool row of every block configuration.
- 505 of the block's 57,627 standard cells are farther than 30 um from a
  spare group (at most 53.8 um); run spare-1 gives the cause.
- The late end of the ``clk_core`` spread did not move (run spare-1).
- How a flop added in metal joins a chain (finding H4) is described in the
  spare plan and is proved only when release 1.3 does it.
