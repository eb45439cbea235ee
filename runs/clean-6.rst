=======
clean-6
=======

One uninterrupted ``make signoff THREADS=8`` of commit 4479b8c from a fresh
clone, with an empty build folder and an empty HOME, on 15 cores (the top's
route at its default of 12 threads). Commit 4479b8c is release 1.2 in its
first form (commit d3d9f21 with two README commits), before the block's
channel groups of commit c08a60e. Run spare-2 built and signed off the
channel-group commit in a working build beside this run, so both shared the
machine for most of it.

Stage times
===========

.. list-table::
   :header-rows: 1

   * - Stage
     - Time from the start
   * - release 1.0 lane to GDS and its abstract, and the top's synthesis (``make -j2``)
     - 1,399 s
   * - 1.2 lane built (place 28 s, ties 100 s, final 46 s, GDS 6 s, abstract and views), beside the top
     - 1,873 s
   * - 1.2 lane sign-off, beside the top's flow
     - 895 s
   * - release 1.0 top to GDS
     - 8,745 s
   * - release 1.1 ECO to GDS
     - 10,577 s
   * - both start databases checked against their released sums, then the 1.2
       block (place 291 s, clock change 156 s, ties 278 s, final 125 s, GDS 45 s)
     - 11,474 s
   * - views, STIL files and spare maps
     - 11,982 s
   * - block sign-off with the own checks beside it, and the flat drop after it
     - 14,288 s (sign-off 1,930 s)
   * - the whole run
     - 3 h 58 min 8 s, exit 0

Results
=======

.. list-table::
   :header-rows: 1

   * - Item
     - ``cpr_lane`` (``build/cpr_lane_spare``)
     - ``cpr_top`` (``build/cpr_top_spare``)
   * - Sign-off
     - SIGNOFF PASS, 30 passed
     - SIGNOFF OPEN, 30 passed, ``ir`` open (the tool row, 3.4659% VDD and
       3.6837% VSS)
   * - Own steps (``scripts/signoff.sh``)
     - the lane's sign-off, passed
     - 21 passed, 0 failed, each bad case failing as it should
   * - Spare cells
     - 410 in 26 groups
     - 1,030 in 61 groups, 505 standard cells beyond 30 um of a group
   * - Released nets whose wire changed
     - 0 of 28,428
     - 0 of 60,119
   * - Flat timing
     -
     - setup +7.1 ps (SS), hold +3.4 ps (FF), ``clk_core`` spread 82.8 ps at
       SS
   * - Flat drop at the bump map
     -
     - 1.914% (VDD) and 1.971% (VSS)

Sign-off's ``--record`` wrote the same figures as ``runs/signoff.csv`` held
at the commit: the clone had no change after the run.

Databases
=========

Every database equals the one built before, byte for byte::

   071a1b87610686f070f6b2419b88c0aa154b8f8792145f9ddfae25439367d627  build/cpr_top/final.odb
   9908bc8a3eaa410fd5e647cf129a08115f082168334917b4a59bfcf409944c4c  build/cpr_lane/final.odb
   c4ad4477f26a1b2e73d1117c116a99102f3adcb686fd714b4ba8fa7a10defa2a  build/cpr_top_eco/final.odb
   4eba7b0e3936aca188a745fcc6995234f8f825ba5dede1f7233378fe19b17e86  build/cpr_lane_spare/final.odb
   0c0735199b047a4713ce253a75292291251c19c9868c28d21f596031b633e89e  build/cpr_top_spare/final.odb

The release 1.0 lane and top and the release 1.1 block equal the released
ones (runs clean-3 and clean-4), and both 1.2 databases equal those of run
clean-5. Commit c08a60e builds the same release 1.0 and 1.1 databases and
the same 1.2 lane: no input of a release 1.0 or 1.1 stage differs, and the
1.2 lane's stages differ only in the spare scripts (``flow/spare_plan.py``,
``flow/spare_place.tcl``), whose plan of the lane is unchanged, so that run
spare-2 built that lane byte for byte as here. Its 1.2 block differs by the
channel groups.

Not run or open
===============

- This run is of commit 4479b8c. One uninterrupted ``make signoff`` of commit
  c08a60e, whose block holds the channel groups, has not run.
- Sign-off's ``ir`` check of the block reads each lane's current at one node,
  the tool row of every block configuration.
- The block of this commit leaves 505 standard cells farther than 30 um from
  a spare group (at most 53.8 um); commit c08a60e brings that to 7.
- How a flop added in metal joins a chain (finding H4) is described in the
  spare plan and is proved only when release 1.3 does it.
