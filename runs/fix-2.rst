=====
fix-2
=====

The block of release 1.3 laid out again on release 1.2's block database
(sha256 583f9f6c...), with a patch stage that reuses released gates and roots
the new loads' buffers, at commit e518cd9. The lane's stages ran again
first, since the patch stage's script changed, and with both new settings off
they rebuilt the lane's final database byte for byte (ca323e10...), so the
lane keeps run fix-1's sign-off and views. The stages ran at ``THREADS=8``,
the block's route and timing at 12.

Cause
=====

Run fix-1 left two misses on the block. Flat timing missed setup by 10.7 ps
on the core reset's path into ``u_lane0``, because the patch had hung 8 group
buffers on the reset's inverter ``_42082_`` (3 loads in release 1.2, 11 in
1.3). The frozen check counted 2,232 nets routed again, against the goal of
1,764. A comparison of the nets in both DEF files of run fix-1 found 572 new
nets, 551 removed cells and 1,137 released nets whose wires differ, 530 of
them neighbours whose pins stayed the same, so most of the count was the
patch itself.

Most of that change was not needed. Each bit of the coarse valid line was
a NOR2 of the previous bit and the reset in release 1.2, and is a NOR2 of
the previous bit and the new clear in release 1.3. The patch made a new NOR2
for each bit and removed the old one, so every bit changed three nets (the
new output, the removed output and the previous bit's output) and moved the
wires around them::

    released   _72748_   NOR2x1 (A _02528_ valid_line[252]/QN, B _37014_ reset)   -> valid_line[253]/D
    fix-1      fix_72855 NOR2x1 (A valid_line[252]/QN, B fix_net_37970 clear)    -> valid_line[253]/D

Fix
===

``flow/fix_patch.tcl`` takes two settings, which the block's patch stage
sets and the lane's leaves off:

- ``FIX_REUSE``: a new gate that drives changed endpoints alone is taken as
  the released gate that drove them, where that gate has the same master and
  no other loads. Only its changed inputs are reconnected.
- ``FIX_ROOT_BUFFER``: a released net whose new loads take more than one
  group buffer drives them through one BUFx8 beside its driver.

The reused gates drive 225 bits of the coarse valid line, 29 ``apb_prdata``
registers and four more registers of the APB side and the output valid. The
other 31 bits of the line had an AND2 in release 1.2 and take an AND3 now.

.. list-table::
   :header-rows: 1

   * - Patch of the block
     - fix-1
     - fix-2
   * - Gates made
     - 487
     - 229
   * - Released gates reused
     - 0
     - 258 (291 inputs reconnected)
   * - Buffers of the new loads
     - 82
     - 82 and 8 root buffers
   * - Cells of the old cones removed
     - 551
     - 293
   * - Nets whose pins changed
     - 1,176
     - 696
   * - Loads of ``_42082_``
     - 11
     - 4

Block
=====

``make fix-top-gds fix-views fix-top-image THREADS=8``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - cones
     - about 2 min
     - the same patch as run fix-1 (336 endpoints, 487 gates, 134 nets taken
       from the routed netlist)
   * - patch
     - 70 s
     - as in the table above
   * - route
     - 1,161 s
     - 696 nets routed, 6,165 violations after the first pass and 0 after
       the seventeenth
   * - timing, round 1
     - about 41 min
     - func started at setup -99.5 ps with 232 pins over the slew limit; 55
       drivers upsized, 71 cells new or resized, then 1,845 s of routing;
       every mode met setup (+0.9 ps) and hold (+2.9 ps), one round
   * - electrical
     - about 13 min
     - 3 pins over the slew limit, on the port cell ``input35``'s net and on
       ``_02125_``; 3 buffers, 5 nets routed clean, every mode met with no
       pin over
   * - final
     - 79 s
     - 58,715 cells, utilization 63.7%, setup +0.9 ps (SS), hold +2.9 ps (FF);
       ``flow/fix_frozen.py``: 293 cells removed, 20 released cells resized
       and moved, by at most 2.160 um

The block's final database is 604e7288....

Block sign-off
--------------

``scripts/signoff.sh top`` ran the block's sign-off (1,510 s, ``--record``)
beside the own checks, on ``final.odb`` 604e7288...::

    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  frozen       5 of 5 items passed, 158 s
    PASS  equiv        6 of 6 items passed, 316 s
    PASS  electrical   25 of 25 items passed, 408 s
    PASS  slack        84 of 84 items passed, 413 s
    OPEN  ir           0 of 2 items passed, 699 s
            fail drop/VDD: 3.4527 % (at most 2), 24.2 mV at u_lane2 (333.504, 137.744) [open: tool: ...]
            fail drop/VSS: 3.6697 % (at most 2), 25.7 mV at u_lane0 (333.504, 27.216) [open: tool: ...]
    PASS  rtl          7 of 7 items passed, 918 s
    PASS  mutants      2 of 2 items passed, 1481 s
    PASS  drc          3 of 3 items passed, 1503 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN cpr_top_fix (not signed off): 30 passed; open: ir; not applicable: antenna, faults, record

Setup was +0.9 ps at SS (``u_core_config.weight[9]_reg`` to the
interpolator's product stage) and hold +2.9 ps at FF. The frozen check counted
322 cells added, 293 removed, 66 resized, 20 moved and 1,465 nets routed
again, against goals of 598 and 1,764. The ``ir`` check, tried again, reads
the tool row's fault with the same figures as in run fix-1. Mutants: 29 of
30 and 19 of 20, with the two survivors of releases 1.1 and 1.2. Coverage:
98.9% of lines and 96.3% of branches.

.. list-table::
   :header-rows: 1

   * - Block
     - fix-1
     - fix-2
   * - Sign-off
     - FAIL, 29 passed, ``goals`` failed, ``ir`` open
     - OPEN, 30 passed, ``ir`` open
   * - Cells added, removed, resized, moved
     - 572, 551, 77, 19
     - 322, 293, 66, 20
   * - Nets routed again
     - 2,232
     - 1,465
   * - Setup (sign-off, SS)
     - +1.8 ps
     - +0.9 ps
   * - Flat setup (SS)
     - -10.7 ps
     - +0.9 ps
   * - Core reset into ``u_lane0``, flat
     - -10.7 ps
     - +6.6 ps

Own checks
----------

All 21 steps of ``scripts/signoff.sh top`` passed. Nine of them run a check
on its bad input, and each of those failed as it should.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - passed: setup +0.9 ps in func, capture and mbist at SS, hold +2.9 ps
       in every mode; ``clk_core`` spread 84.1 ps at SS (364.4 to 448.5 ps)
       and 59.4 ps at FF
   * - flat drop
     - passed: 1.905% (VDD) and 1.962% (VSS), 2.382% and 2.453% at 1.25 times
       the power, against 3%
   * - targets
     - passed: lane 54.2%, channels 10.32 um, hold buffers 3.72%, 5.90% and
       4.53%, SLVT 4.78%, 4.11% and 4.55%
   * - chain balance
     - passed: 32 chains of 523 to 539 flops (mean 526.7)
   * - shift simulation
     - passed: lane 8 of 8, block 32 of 32
   * - BIST simulation
     - passed: 13 of 13
   * - reset simulation
     - passed: 2 of 2
   * - scan exception
     - passed: SE held in every mode on 16,855 scan flops
   * - standby power
     - passed: 13.56%
   * - block model
     - passed: 48 of 48 port figures on the 1.3 views
   * - STIL
     - written

The flat path of the core reset into ``u_lane0`` now reads::

    _42082_/Y (INVx3_ASAP7_75t_L)     29.4 ps   (44.7 ps with 11 loads in run fix-1)
    slack +6.6 ps

Not run or open
===============

- One uninterrupted ``make signoff`` of release 1.3 from a fresh clone has not
  been run. The 1.0 to 1.2 databases of this build were rebuilt byte for byte
  from a fresh clone before run fix-1, and this run rebuilt the 1.3 lane and
  block from commit e518cd9.
- Sign-off's ``ir`` check of the block stays the tool row (``cpr_top_fix:ir``
  in ``signoff/pending``), and ``scripts/flat_ir.sh`` stands in.
