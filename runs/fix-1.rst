=====
fix-1
=====

Release 1.3 built in a working build on release 1.2's databases: the lane
``final.odb`` sha256 4eba7b0e... and the block 583f9f6c..., both rebuilt
byte for byte from a fresh clone by ``make`` at the start of the run and
checked by ``make fix-base``. The stages ran at ``THREADS=8`` (the block's
route and timing at 12), beside the base build's top flow and, later, a CI run.

Lane
====

``make fix-lane-gds fix-lane-abstract fix-lane-views THREADS=8`` on the 1.2
lane of the working build (sha256 4eba7b0e..., the released one).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis of the patched copy
     - 81 s
     - 25,037 cells
   * - cones
     - 60 s
     - 134 endpoints with a new function (128 bits of the fine valid line,
       its tap and alignment, ``sample_seen`` and ``seg_ready``), 4 new flops;
       141 gates, 71 nets taken from the routed netlist
   * - patch
     - 65 s
     - 141 gates, 4 flops and 24 buffers made, 148 cells removed, 387 nets
       changed; the flops on leaves 2.1 to 4.8 um away, in chains 2 to 5
   * - route (4 threads)
     - 409 s
     - 386 nets routed, 532 violations after the first pass and 0 after the
       fifth
   * - timing
     - about 6 min
     - every mode met at the start, nothing repaired, one round
   * - final
     - 55 s
     - 28,638 cells, utilization 54.2%, setup +8.8 ps (SS), hold +3.6 ps (FF)

The lane's sign-off (``scripts/signoff.sh lane``, which runs ``signoff run
signoff/cpr_lane_fix.toml -j 4 --record``) ran twice. The first, with the
bench of commit 1b41685, gave SIGNOFF PASS, but its mutants check left a
survivor in the new clear of ``valid_tap``::

    note: survivor 3 (all): fine_delay.v:94: '!rst_n || bist_mode' stuck at 0 as the condition of 'if (!rst_n || bist_mode) begin', in the logic of u_fine_delay.valid_tap

That clear matters only for a BIST run one ``clk_core`` cycle long, which a
``trst_n`` pulse just after BIST_START gives. The bist run now stops twelve
runs one to three cycles long (commit 1f7f335), and the mutant fails it::

    BENCH FAIL lane 0 valid at cycle 17310, 11 cycles after BIST_START and 10 after the stop, with a word that entered 383 cycles before the stop

The second sign-off (1,046 s), on the same lane rebuilt byte for byte
(ca323e10...), gave::

    PASS  frozen       5 of 5 items passed, 78 s
    PASS  equiv        6 of 6 items passed, 164 s
    PASS  slack        72 of 72 items passed, 406 s
    PASS  bench        15 of 15 items passed, 569 s
    PASS  gatesim      24 of 24 items passed, 918 s
    PASS  rtl          7 of 7 items passed, 977 s
    PASS  mutants      2 of 2 items passed, 1036 s
        note: survivor 100 (control): fine_delay.v:94: '!rst_n' stuck at 0 in '!rst_n || bist_mode', in the logic of u_fine_delay.valid_align
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS cpr_lane_fix: 30 passed; not applicable: antenna, levels, faults, record

Setup was +10.2 ps at SS and hold +3.6 ps at FF, the static drop 0.385%
(VDD) and 0.375% (VSS), and the frozen check found 169 cells added, 148
removed and 561 nets routed again, against goals of 178 and 580. Mutants:
30 of 30 and 19 of 20 in control logic. The survivor holds off the core
reset of ``valid_align`` alone. A core reset lasts at least 8 cycles, in
which the cleared ``valid_tap`` shifts zeros through the four bits of
``valid_align``, and ``lane_on_q`` stays 0 after it until the next COMMIT, so
no input at the block's ports shows the mutant and no bench run can catch it.

Block
=====

``make fix-top-gds THREADS=8`` on the 1.2 block, with the 1.3 lane's views.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis of the patched copy
     - 95 s
     - 44,497 cells
   * - cones
     - about 2 min
     - 336 endpoints with a new function (256 bits of the coarse valid line
       and its output valid, the 40 weight registers, the 32 ``apb_prdata``
       registers, ``apb_pready``, ``apb_pslverr``, ``request``, ``commit``,
       the handshake state and error); 487 gates, 134 nets taken from the
       routed netlist
   * - patch
     - 101 s
     - 487 gates and 82 buffers made (21 nets buffered by place), 551 cells
       removed, 1,176 nets changed, no flop
   * - route
     - 1,237 s
     - 1,176 nets routed, 6,525 violations after the first pass and 0 after
       the eleventh
   * - timing, round 1
     - about 38 min
     - func started at setup -95.0 ps (the weight registers' new multiplexers
       into the interpolator's product stage) with 240 pins over the slew
       limit; 66 drivers upsized and 44 cells resized for setup, 216 nets
       routed again in 1,450 s; every mode then met setup (+1.8 ps) and hold
       (+2.9 ps), one round
   * - electrical
     - about 21 min
     - 5 pins were still over the 320 ps slew limit (357.4 ps at most), on the
       fanout buffers of ``bist_mode_reg``, already at its largest size, and
       of the port cell ``input35``, which the timing stage leaves as routed.
       A first trial put a BUFx4 at the far half of each net's loads; after
       routing its own input missed by 87.7 ps at the end of the long wire.
       The stage then put a BUFx8 beside each driver for the far half (3
       buffers, one of them for a BUFx8's own far load), routed 5 nets clean
       and reported no pin over in any mode, setup +1.8 ps and hold +3.0 ps
   * - final
     - 130 s
     - 58,707 cells, utilization 63.7%, setup +1.8 ps (SS), hold +2.9 ps (FF)

The timing stage's report before the electrical stage::

    max slew
    Pin                                    Limit    Slew   Slack
    fix_fanout_buffer_2/A                 320.00  357.41  -37.41 (VIOLATED)
    fix_fanout_buffer_3/A                 320.00  357.39  -37.39 (VIOLATED)
    fix_fanout_buffer_4/A                 320.00  357.30  -37.30 (VIOLATED)
    fix_fanout_buffer_82/A                320.00  355.86  -35.86 (VIOLATED)
    fix_fanout_buffer_1/A                 320.00  353.40  -33.40 (VIOLATED)

The patch stage had given each released net with many new loads, and each
port net, buffers of 12 loads each at the loads' centres, but drove them from
the released driver itself. Where that driver could not be sized, the
buffers' own inputs missed the slew limit. The electrical stage
(``flow/fix_electrical.tcl``) now mends such a miss on the routed database.

The first sign-off of the block, started on that database, was stopped after
two findings::

    FAIL  frozen       4 of 5 items passed, 268 s
            fail placement: 19 changes: _42160_ (was 212.382 144.99 MX, is 212.328 144.99 MX), ...
    flat_timing: FAIL, 3 loaded drivers without parasitics fix_electrical_buffer_110806/Y, ...

The electrical stage had made its buffers without an incremental global
route, and the detailed router, which routes only nets with guides, had left
their three output nets without wires while it reported 0 violations. The
stage now brackets its changes with ``global_route -start_incremental`` and
``-end_incremental``, as the timing stage does; run again (about 25 min), it
routed the 5 nets clean, and every mode met with no pin over a limit (setup
+1.8 ps, hold +2.9 ps). The 19 moved cells are released cells that the
timing repair upsized, which its legalization then moved by at most 1.188 um.
``flow/fix_frozen.py`` lists them in the frozen table with the removed cells.
The block's final database is 52fa2942....

Block sign-off
--------------

``scripts/signoff.sh top`` ran the block's sign-off (2,162 s, ``--record``)
beside the own checks, on ``final.odb`` 52fa2942...::

    PASS  rebuilt      10 of 10 items passed, 2 s
    PASS  equiv        6 of 6 items passed, 233 s
    PASS  frozen       5 of 5 items passed, 244 s
    PASS  slack        84 of 84 items passed, 487 s
    PASS  electrical   25 of 25 items passed, 469 s
    OPEN  ir           0 of 2 items passed, 1052 s
            fail drop/VDD: 3.4527 % (at most 2), 24.2 mV at u_lane2 (333.504, 137.744) [open: tool: ...]
            fail drop/VSS: 3.6697 % (at most 2), 25.7 mV at u_lane0 (333.504, 27.216) [open: tool: ...]
    PASS  rtl          7 of 7 items passed, 1138 s
    PASS  gatesim      24 of 24 items passed, 1179 s
    PASS  mutants      2 of 2 items passed, 2142 s
    PASS  drc          3 of 3 items passed, 2154 s
    FAIL  goals        3 of 4 items passed, 0 s
            fail nets_rerouted: 2232 (at most 1764)
    SIGNOFF FAIL cpr_top_fix (not signed off): 29 passed; failed: goals; open: ir; not applicable: antenna, faults, record

Setup was +1.8 ps at SS (``u_core_config.weight[26]_reg`` to the
interpolator's product stage) and hold +2.9 ps at FF. The frozen check counted
572 cells added, 551 removed, 77 resized and 19 moved, all within its
exceptions. The ``nets_rerouted`` goal had been derived from the patch alone,
before the timing and electrical stages routed 216 and 5 more nets, each
session moving neighbours' wires. The miss is listed in ``signoff/pending``
(``cpr_top_fix:goals``), where a later ``--only goals`` run found it. The
``ir`` check, tried again, reads the tool row's fault.
Mutants: 29 of 30 and 19 of 20, with the two survivors of releases 1.1 and
1.2. Coverage: 98.9% of lines and 96.3% of branches.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - FAIL: setup -10.7 ps in func and mbist at SS, +1.8 ps in capture; hold
       +2.9 ps in every mode; ``clk_core`` spread 84.4 ps at SS (364.3 to
       448.7 ps) and 59.6 ps at FF
   * - flat timing, bad case
     - passed (the slow lane's case fails)
   * - flat drop
     - passed: 1.907% (VDD) and 1.963% (VSS), 2.383% and 2.454% at 1.25 times the power, against 3%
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
     - passed: 13.57%
   * - block model
     - failed in the step, which read release 1.2's views; ``make
       block-model`` on the 1.3 views then gave 48 of 48 (commit ced2d05)
   * - STIL
     - written

Every bad case failed as it should.

The flat setup miss is on the core reset's path into ``u_lane0``::

    u_reset_core.stage2_reg/QN -> _42080_ -> _42081_ -> wire2804 -> wire2803 -> _42082_ (INVx3, SLVT)
      -> wire2794 -> ... -> max_length2592 -> u_lane0/input38 -> u_lane0/rst_n_q_reg/D
    slack -10.7 ps (arrival 1178.6 ps, required 1167.8 ps)

``_42082_`` drove 3 loads in release 1.2 and drives 11 in 1.3, 8 of them
the patch's fanout buffers for the clears of the coarse valid line, hung on
the released driver. The timing stage swapped it from LVT to SLVT, and
it met the path with the lane's view, as sign-off's slack check does, but
the lane's own input buffer (104 ps) and wire make the path miss in flat
timing. The mend is the electrical stage's: one buffer beside the released
driver ahead of the group buffers. It needs another run of the block's ECO,
which this run did not start.

Not run or open
===============

- One uninterrupted ``make signoff`` of release 1.3 from a fresh clone has not
  been run. The lane's stages ran at commit bfed21a and again, byte for byte,
  at 1f7f335, whose rules later commits keep. The block's stages to the
  timing repair ran at 1f7f335, and its electrical, final and GDS stages at
  70725e0, which has the electrical stage between timing and final. The
  databases are therefore those of the committed rules, but no single run of
  one commit built them.
- Sign-off's ``ir`` check of the block stays the tool row (``cpr_top_fix:ir``
  in ``signoff/pending``), and ``scripts/flat_ir.sh`` stands in.
- The mutants checks leave survivors that change nothing at the block's ports:
  in the lane the core reset of ``valid_align`` held off (above), and in the
  block the comb3 clock gate of ``u_pilot_hi`` held open and the
  interpolator's reset held off, as in releases 1.1 and 1.2.
- Release 1.3 took new sites, so how a flop added in metal joins a chain
  (finding H4) is still proved only by the method in the spare plan, and the
  spares stay unused. 7 of the block's released standard cells stay 35.0 to
  51.5 um from a spare group (``spare_coverage``).
