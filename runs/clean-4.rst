=======
clean-4
=======

Release 1.0 rebuilt from a fresh clone and the release 1.1 ECO made on it,
with the lane's and the ECO's sign-off and every own check. The build folder
and HOME were empty at the start, and every stage ran at ``THREADS=8`` (the
top's route and ECO at 12).

How it ran
==========

The run had two parts in one build folder, because the ECO's scripts were
written while release 1.0 was being rebuilt.

1. A fresh clone at commit f035be6 ran the first half of ``make signoff``:
   ``make -j2 lane-gds lane-abstract top-synth``, the lane's views, and
   ``make top-gds``. This took 8,733 s (2 h 25 min).
2. The clone was fast-forwarded to commit 8ca4131 and ran ``make signoff
   THREADS=8``. No input of a release 1.0 stage differs between the two
   commits, so ``make`` found them built and went on. This took 5,890 s
   (1 h 38 min).

.. list-table::
   :header-rows: 1

   * - Stage
     - Commit
     - Time
   * - lane to GDS and views, top synthesis
     - f035be6
     - 1,478 s, views at 1,720 s
   * - top scan to repair
     - f035be6
     - 635 s
   * - top clock tree
     - f035be6
     - 977 s
   * - top route
     - f035be6
     - 2,651 s
   * - top timing ECO (two DRT-1231 stops, as in clean-3)
     - f035be6
     - 2,589 s
   * - top final and GDS
     - f035be6
     - 161 s
   * - lane sign-off (``make signoff`` waits for it before the ECO)
     - 8ca4131
     - 1,039 s
   * - ECO: synthesis, cones, patch
     - 8ca4131
     - 100 s, about 60 s, 97 s
   * - ECO: route of the changed nets
     - 8ca4131
     - 905 s
   * - ECO: timing stage (no mode missed) and final, GDS
     - 8ca4131
     - 658 s, 110 s, 38 s
   * - views and STIL
     - 8ca4131
     - 418 s
   * - ECO's sign-off beside the own checks
     - 8ca4131
     - 2,051 s, then flat IR 405 s

The whole run took 4 h 3 min. Release 1.0's databases came out byte for byte
as in runs clean-3 and top-9::

    071a1b87610686f070f6b2419b88c0aa154b8f8792145f9ddfae25439367d627  build/cpr_top/final.odb
    9908bc8a3eaa410fd5e647cf129a08115f082168334917b4a59bfcf409944c4c  build/cpr_lane/final.odb
    c4ad4477f26a1b2e73d1117c116a99102f3adcb686fd714b4ba8fa7a10defa2a  build/cpr_top_eco/final.odb

The ECO's database equals that of trial 3 in run eco-1.

The ECO
=======

::

    eco_cones: 20234 endpoints, 142 new, 0 gone, 35 with a different function
    eco_patch: 626 gates, 71 flops and 0 tie cells made
    eco_patch: 15 released nets buffered for the new cones
    eco_patch: 168 cells of the old cones removed
    eco_patch: 714 new cells legalized, at most 17.4 um from their first place
    eco_patch: 1023 nets changed, wires of 0 taken off for routing
    eco: route, detailed routing left 0 violations
    timing eco_func_start: setup WNS 5.2 TNS 0.0 (slow), hold WNS 3.4 TNS 0.0 (fast)
    eco: func, 0 slew and capacitance misses

The 1.0 top has no spare cells, so this is an all-layer ECO: the new cells
take free rows and are routed on every layer, while no released cell moves.
A metal-only change would have needed spare cells placed in release 1.0 for
each new cell, 71 spare scan flops and about 640 spare gates and buffers near
the APB registers and ``u_core_config``, so that only metal and vias change.

The route took seven passes to 0 violations, with no stop on a pin without
access. It rerouted the 1,023 nets whose pins the patch changed and moved the
wires of 347 neighbours, and kept every other wire. Every mode met setup and
hold after the route, so the timing stage repaired nothing, and the final
stage placed the fill again.

Sign-off
========

``cpr_lane``: SIGNOFF PASS, 29 passed, setup +10.5 ps (SS), hold +4.2 ps (FF).

``cpr_top_eco`` in ``make signoff``: SIGNOFF FAIL, 29 passed, ``rebuilt``
failed and ``ir`` open::

    FAIL  rebuilt      2 of 10 items passed, 2 s
            fail views/cpr_top/cpr_top.lef: differs from build/views/cpr_top/cpr_top.lef
    SIGNOFF FAIL cpr_top_eco (not signed off): 29 passed; failed: rebuilt; open: ir; not applicable: antenna, faults, record

The committed block views were still those of release 1.0, since the ECO's
views are written by the run itself. They were committed from this build
(commit 664c9ad), and the ECO's configuration was run again whole on the
same build (``--out build/signoff_eco_rerun``):

::

    PASS  rebuilt      10 of 10 items passed, 2 s
    PASS  frozen       5 of 5 items passed, 164 s
    PASS  equiv        6 of 6 items passed, 616 s
    PASS  drc          3 of 3 items passed, 1588 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN cpr_top_eco (not signed off): 30 passed; open: ir; not applicable: antenna, faults, record

Its figures equal those that the run wrote to ``runs/signoff.csv``. The
mutants check found the two survivors listed in the README, the comb3 clock
gate of ``u_pilot_hi`` held open and the interpolator's reset held off, and
passed with 29 of 30 and 19 of 20. Coverage was 98.7% of lines and 95.9% of
branches.

The ``ir`` check read 3.47% (VDD) and 3.68% (VSS) against 2.0%, worst at the
lane terminals, as on release 1.0: the tool row. ``scripts/flat_ir.sh``
stands in::

    PASS flat_ir VDD: 13.40 mV (1.914%, at most 2.4%) ... at 1.25 times the power 16.75 mV (2.393%, at most 3.0%)
    PASS flat_ir VSS: 13.80 mV (1.971%, at most 2.4%) ... at 1.25 times the power 17.25 mV (2.464%, at most 3.0%)

Equiv proved the ECO's netlist against the netlist synthesized from the
patched copy (6 of 6 items, scan_en held at 0). The frozen check kept pins,
pin order, outline and placement, with the 168 removed cells as listed
exceptions, and read 714 cells added, 0 moved, 0 resized and 1,370 nets
rerouted.

Own checks
==========

``scripts/signoff.sh`` counted 18 passed and 3 failed: the sign-off step
above, and standby power with its bad case, which stopped at compilation::

    %Error: build/cpr_top_eco/src/tb/cpr_tb.sv:788:25: Package/class for ':: reference' not found: 'sram_probe'
    standby_power: FAIL, the gate-level testbench did not compile

The release 1.1 bench reads the SRAM model's access counts from a package
that the model declares under ``SRAM_PROBE``, which the design file defines
for sign-off's bench and the standby power script did not. The script now
defines it (commit 932b8fe), and both runs were repeated on the same build::

    PASS standby_power_ratio 13.57%, limit 18.0% (standby 14.342530 mW over workload 105.668248 mW ...)
    FAIL standby_power_ratio 97.04%, limit 18.0% ...
    standby_power: the open root gates failed as expected

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 (clean-3)
     - Release 1.1 (clean-4)
   * - Flat setup, func at SS
     - +5.5 ps
     - +5.2 ps
   * - Flat hold at FF
     - +5.0 ps (func), +4.1 ps (shift)
     - +3.4 ps in every mode
   * - ``clk_core`` spread at SS and FF
     - 98.5 ps, 60.1 ps
     - 99.2 ps, 60.4 ps
   * - ``clk_apb`` spread at SS and FF
     - 2.6 ps, 2.8 ps
     - 10.9 ps, 8.5 ps
   * - Chains
     - 523 to 525 flops
     - 523 to 538 flops (limit 510.4 to 542.0)
   * - Scan flops held by SE
     - 16,768
     - 16,839
   * - Standby power ratio
     - 13.50%
     - 13.57%
   * - Flat IR at the workload's power
     - 1.917% VDD, 1.972% VSS
     - 1.914% VDD, 1.971% VSS
   * - Hold buffers, block
     - 4.58%
     - 4.56%

The flat hold of +3.4 ps at FF is one path of the ECO; no mode missed, so
the timing stage did not raise it to its margin. Shift simulation passed 32
of 32 block chains and 8 of 8 lane segments, BIST 13 of 13 runs on the final
netlists, the reset simulation 2 of 2 with IDCODE 2C9A0001 and PHASE 0, the
scan exception proof 7 of 7, the block model 48 of 48.

The ``clk_core`` spread
=======================

The spread widened by 0.7 ps. The new flops are on leaves whose registers
arrive at 392 to 400 ps against a median of 392.5 ps, and neither end of the
spread is a new flop. Both ends moved later: ``coarse_active_reg`` from 445.7
to 446.7 ps and ``u_pilot_lo.cic_i[9]_reg`` from 347.1 to 347.6 ps. On the
path to ``coarse_active_reg`` no clock net was rerouted, but the trunk nets'
extracted capacitance rose, most on the net of ``clock_repeater_13423``::

    release 1.0:  7   24.6   37.3 1258.5 ^ clock_repeater_13423/Y (BUFx16f_ASAP7_75t_L)
    release 1.1:  7   25.3   38.1 1259.3 ^ clock_repeater_13423/Y (BUFx16f_ASAP7_75t_L)

New and rerouted signal wires beside the trunk add coupling capacitance to
it. The ECO's route does not keep its wires away from the clock trunk, and
no run has tried that.

The ``clk_apb`` spread grew from 2.6 to 10.9 ps at SS, and its latest
register is a new one (``apb_prdata[15]_reg``, 366.2 ps). The 39 new
``clk_apb`` flops sit with their cones, 41 to 64 um from the nearest
``clk_apb`` leaf, so their clock stubs are long. The spread stays far inside
the 100 ps limit, and the APB paths have the 10 ns period.
