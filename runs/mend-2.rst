======
mend-2
======

Release 1.4's block laid out again from its patch, on the 1.4 lane of run
mend-1 (e88a0c98...) and release 1.3's block (604e7288...), with a new place
stage between the patch and the route. The patch's database is run mend-1's,
whose stamp the committed rules find unchanged. The first layout ran at
commit 850e195, the second at commit c06bc2b. Both ran with ``make
mend-top-gds THREADS=8`` (route and timing at 12 threads), then ``make
mend-views stil mend-top-image`` and ``scripts/signoff.sh top``.

Cause
=====

In run mend-1 the timing stage ended at func setup -61.9 ps on the path
from the delay-step flops through the coarse line's new valid tap (a 64-to-1
multiplexer of ``valid_line`` bits under ``delay_steps``) to
``u_coarse.valid_b[1]_reg``. The patch stage starts each new cell at the
middle of all the pins on its nets, so a net counts once for each pin. The
tap's gates hang on select nets with 7 to 64 loads and take one
``valid_line`` bit each, so they followed the select flops and their
buffers (x 103 to 224 um) and stood 50 to 110 um from the ``valid_line``
flops (x 82 to 107 um, y 117 to 128 um) that feed them. The path went back
and forth between the tap's levels (x = 152, 179, 152, 207, 195 and 170 um
along y = 111 um). Its wires had 11 to 27 fF after routing, where the
placement estimate gave 5 to 14 fF.

Place stage
===========

``flow/mend_place.tcl`` (``make mend-top-place``) moves the new cells one
after another. First, each net pulls its cell towards the middle of its other
pins with the same weight, whatever its pin count, until the cells settle.
Then each cell moves within the median range of its nets' bounds, where the
half-perimeter length is least. A load inside the span of a wide select net
then costs that net nothing, so the tap's gates went to their data. The
moved cells are then legalized alone with two free sites on either side, as
in the patch.

With the new flops kept where the patch put them (commit 850e195), the new
cells' half-perimeter length fell from 15,883 to 5,414 um after legalization,
with no cell more than 10.7 um from its point. func's placement estimate into
the tap's four flops went from -57.8 ps (``u_coarse.valid_a[1]_reg``, on the
patch's database) to +98.3 ps.

First layout
============

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - place
     - 22 s
     - 279 gates and buffers moved, 15,883 to 5,414 um
   * - route
     - 957 s
     - 465 nets, 1,781 violations after the first pass, 0 after the last
   * - timing, round 1
     - about 12 min
     - func started at setup +0.5 ps (a released path in the interpolator)
       and hold -8.4 ps at ``u_coarse.valid_a[0]_reg/SI`` (FF), with 11
       pins over the slew limit; 7 drivers upsized, and the hold repair
       brought every endpoint under its 12 ps margin up to it; 48 nets
       routed clean in 386 s; every mode met (setup +0.5 ps, hold
       +9.3 ps)
   * - electrical, last
     - about 4 min
     - no pin over a limit, and every mode met, so the last repair passed
       its input through
   * - final
     - 68 s
     - 58,924 cells, utilization 63.7%, setup +0.5 ps (SS), hold +9.3 ps
       (FF); final.odb 9d54e68d...

The sign-off failed on three checks, with 27 passed::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.5114 % (at most 2), 24.6 mV at u_lane2 (333.504, 137.744)
            fail drop/VSS: 3.732 % (at most 2), 26.1 mV at u_lane0 (333.504, 27.216)
    FAIL  clocks       40 of 44 items passed
            fail slew/func/TT: 114.21 ps (at most 60), u_coarse.valid_a[1]_reg/CLK; 2 of 8351 pins over
            (the same in shift, capture and mbist)
    OPEN  levels       the lane's sign-off is OPEN
    FAIL  goals        3 of 4 items passed
            fail cells_added: 299 (at most 297)

The own checks passed 20 of 21 steps; the 21st is the sign-off itself.

- ``ir`` is the fault of the check that the earlier releases list as a tool
  row (``cpr_top:ir``): it takes each lane's whole current at one node.
- ``clocks``: the patch had put ``valid_a[1:0]`` about 33 um from the clock
  leaf that it chose for them (``clkbuf_leaf_318`` and ``319`` of the coarse
  gate's tree, at x 199 to 201 um, y 88 um), and the place stage kept the
  flops where they were.
- ``goals``: 16 of the 299 cells are hold buffers (HB4xp67) that the timing
  stage added, though its log reads "Inserted 5 hold buffers"; the
  difference was not traced. The late clock of
  ``valid_a[0]_reg`` at the end of that 33 um wire made its scan input
  miss hold by 8.4 ps. A hold miss starts the repair, and the repair then
  brings every endpoint under the 12 ps functional margin up to it, released
  ones included.

Second layout
=============

The place stage now moves the new flops too, but no farther than 5 um in
either axis from their clock leaf's buffer (``MEND_LEAF_REACH``). The flops
stood 5.8, 3.4, 8.1 and 9.5 um from their leaves after legalization
(``valid_b[1]``, ``valid_b[0]``, ``valid_a[1]``, ``valid_a[0]``), and the
new cells' length fell from 15,941 to 5,645 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - place
     - 22 s
     - 283 new cells moved, at most 10.6 um from their points
   * - route
     - 1,466 s
     - 465 nets; 2 violations from about the 20th pass, 0 at the 29th
   * - timing, round 1
     - about 17 min
     - func started at setup -63.8 ps at ``u_coarse.valid_a[1]_reg/D``,
       whose flop now stands by its leaf about 100 um from the tap, and
       hold +2.7 ps (FF), with 27 pins over the slew or capacitance limit;
       18 cells resized for slew and setup and none added, since no hold
       miss started the hold repair; 46 nets routed clean in 609 s; every
       mode met (setup +5.4 ps, hold +2.7 ps)
   * - electrical
     - about 5 min
     - the net of ``load_slew3094`` (BUFx24, the largest size) had two pins
       over the slew limit; 37 of its 73 loads went behind one BUFx8
   * - last
     - about 3 min
     - every mode met, so the last repair passed its input through
   * - final
     - 70 s
     - 58,909 cells, utilization 63.7%, setup +5.4 ps (SS), hold +2.7 ps
       (FF); ``flow/fix_frozen.py``: 90 cells removed, 4 released cells
       resized and moved, by at most 0.54 um; final.odb b01347bd...

Sign-off
--------

``scripts/signoff.sh top`` on b01347bd... ran ``signoff run
signoff/cpr_top_mend.toml -j 8 --record`` beside the project's own checks.
The sign-off passed 29 checks and failed one::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.5114 % (at most 2), 24.6 mV at u_lane2 (333.504, 137.744)
            fail drop/VSS: 3.732 % (at most 2), 26.1 mV at u_lane0 (333.504, 27.216)
    OPEN  levels       the lane's sign-off is OPEN

``clocks`` passed (clock slew at most 34.3 ps at TT), and so did ``goals``
(284 cells added against 297, 984 nets rerouted against 1,032), ``frozen``
(the 90 removed cells and the four resized and moved cells are the listed
exceptions), ``slack`` (setup +5.4 ps at SS, hold +2.7 ps at FF), ``equiv``,
``gatesim``, ``drc``, ``lvs`` and ``routing``. With the ``ir`` item listed in
``signoff/pending`` as the tool row of every release (``cpr_top_mend:ir``),
the same sign-off ran again on the same database: SIGNOFF OPEN, 29 passed,
``ir`` and ``levels`` open.

The own checks passed 20 of 20 steps, each bad case failing as it should:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - setup +5.4 ps in func, capture and mbist, hold +2.7 ps in every mode;
       ``clk_core`` spread at most 83.5 ps against 100 ps
   * - targets
     - hold buffers 5.89% of the top's cell area and 4.64% of the block's,
       SLVT 4.10% of the top's cells and 4.58% of the block's, channels at
       most 10.32 um
   * - standby power
     - 13.36% of the workload, against 18%
   * - flat drop
     - 1.906% (VDD) and 1.962% (VSS) at the workload's power, 2.382% and
       2.453% at 1.25 times, against 3%
   * - chains, shift, BIST, reset
     - 32 chains within 3% of the mean (521 to 540); shift 32 of 32; BIST
       13 of 13 runs (a clean run and one stuck bit in each of the 12
       SRAMs, each flagged in its own fail bit); four-state reset passed
   * - scan exception, block model, STIL
     - passed

The block's own checks had not run on release 1.4 before this run.

