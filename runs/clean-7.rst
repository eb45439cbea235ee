=======
clean-7
=======

One uninterrupted ``make signoff THREADS=8`` of commit 2104f31 from a fresh
clone, with an empty build folder and an empty HOME, on 15 cores (the top's
route at its default of 12 threads). Commit 2104f31 is release 1.2, commit
c08a60e, with five later commits that change only documentation (the
README, ``doc/`` and ``runs/``): every stage input and every committed view is that of c08a60e. No
other flow ran on the machine during the run, except one ``signoff run
--only ir`` of 636 s near its start, in another build (see below).

Stage times
===========

.. list-table::
   :header-rows: 1

   * - Stage
     - Time from the start
   * - release 1.0 lane to GDS and its abstract, and the top's synthesis (``make -j2``)
     - 1,467 s
   * - 1.2 lane built (place 24 s, ties 115 s, final 52 s, GDS 7 s, abstract and views), beside the top
     - 1,969 s
   * - 1.2 lane sign-off, beside the top's flow
     - 912 s
   * - release 1.0 top to GDS
     - 7,823 s
   * - release 1.1 ECO to GDS
     - 9,697 s
   * - both start databases checked against their released sums, then the 1.2
       block (place 293 s, clock change 137 s, ties 260 s, final 129 s, GDS 51 s)
     - 10,568 s
   * - views, STIL files and spare maps
     - 11,106 s
   * - block sign-off with the own checks beside it, and the flat drop after it
     - 14,085 s (sign-off 2,416 s, flat drop 563 s)
   * - the whole run
     - 3 h 54 min 45 s, exit 0

Results
=======

.. list-table::
   :header-rows: 1

   * - Item
     - ``cpr_lane`` (``build/cpr_lane_spare``)
     - ``cpr_top`` (``build/cpr_top_spare``)
   * - Sign-off
     - SIGNOFF PASS, 30 passed, setup +10.5 ps (SS), hold +4.2 ps (FF)
     - SIGNOFF OPEN, 30 passed, ``ir`` open (the tool row, 3.4659% VDD and
       3.6837% VSS), setup +7.1 ps (SS), hold +3.4 ps (FF)
   * - Own steps (``scripts/signoff.sh``)
     - the lane's sign-off, passed
     - 21 passed, 0 failed, each bad case failing as it should
   * - Spare cells
     - 410 in 26 groups, utilization 53.65% without and 54.20% with them
     - 1,024 in 61 groups (35 grid, 3 channel, 23 control), 116 flops; 7
       standard cells beyond 30 um of a group, at most 51.5 um
   * - Released nets whose wire changed
     - 0 of 28,428
     - 0 of 60,119
   * - Clock change
     -
     - one buffer's threshold swapped (``clkbuf_0_clk_core_tree``, LVT to RVT), no
       cell added, no net changed
   * - Flat timing, every mode
     -
     - setup +7.1 ps (SS), hold +3.4 ps (FF); ``clk_core`` spread 82.8 ps at
       SS (363.9 to 446.7 ps) and 57.9 ps at FF
   * - Flat drop at the bump map
     -
     - 1.914% (VDD) and 1.964% (VSS); 2.393% and 2.455% at 1.25 times the
       power, against 3%
   * - STIL
     - written
     - 32 chains of 523 to 538 flops; the 1,024 spare cells exempted by their
       pins, no other scan flop off the chains

The block's final stage reads setup +3.7 ps and hold +3.4 ps, as in run
spare-2 (``runs/spare-1.rst`` gives the reason). Sign-off's ``--record`` wrote
the same figures as ``runs/signoff.csv`` held at the commit: the clone had no
change after the run.

Databases
=========

Every database equals the one built before, byte for byte::

   071a1b87610686f070f6b2419b88c0aa154b8f8792145f9ddfae25439367d627  build/cpr_top/final.odb
   9908bc8a3eaa410fd5e647cf129a08115f082168334917b4a59bfcf409944c4c  build/cpr_lane/final.odb
   c4ad4477f26a1b2e73d1117c116a99102f3adcb686fd714b4ba8fa7a10defa2a  build/cpr_top_eco/final.odb
   4eba7b0e3936aca188a745fcc6995234f8f825ba5dede1f7233378fe19b17e86  build/cpr_lane_spare/final.odb
   583f9f6cb4bf1a4d57d32b3d875dfff82e69ed84bddaf66bb874d64d7d61bfc8  build/cpr_top_spare/final.odb

The release 1.0 lane and top and the release 1.1 block equal the released
ones (runs clean-3 and clean-4); the 1.2 lane equals that of runs clean-5,
clean-6 and spare-2, and the 1.2 block that of run spare-2.

The ``ir`` tool row
===================

Sign-off's ``ir`` check was run again alone with signoff 1.6d
(``signoff run signoff/cpr_top_spare.toml --only ir``) on the build of run
spare-2, which holds the same 1.2 block and a lane sign-off: OPEN, 3.4659%
(VDD, at ``u_lane2``) and 3.6837% (VSS, at ``u_lane0``), the figures of this
run, with each lane's current at one node. The row stays; ``scripts/flat_ir.sh``
stands in, as above.

Not run or open
===============

- Sign-off's ``ir`` check of the block reads each lane's current at one node,
  the tool row of every block configuration. The block is therefore not
  signed off.
- 7 of the block's 57,627 standard cells are 35.0 to 51.5 um from a spare
  group, in the channels between the lanes (``spare_coverage`` in
  ``signoff/pending``).
- How a flop added in metal joins a chain (finding H4) is described in the
  spare plan and is proved only when release 1.3 does it.
