=====
eco-1
=====

Trials of the release 1.1 ECO stages on a copy of run clean-3's routed top,
run by hand with the stage scripts at the thread counts of ``make``. Each trial
decided something about ``flow/eco_patch.tcl``.

Change found
============

``flow/eco_cones.py`` compared clean-3's synthesized top with the top
synthesized from the patched copy. A single pass of 2,048 random vectors found
nine changed endpoints, the read-data ports and bits 28 and 29 of the TAP's
data register, and missed every read-data register and ``apb_pslverr``,
whose change needs the address of PHASE on ten address bits. Sixteen passes of
65,536 vectors found 35 changed endpoints, and the list stopped growing after
the fourth pass::

    eco_cones: pass 4 of 16, 35 endpoints differ so far
    eco_cones: 20234 endpoints, 142 new, 0 gone, 35 with a different function
    eco_cones: patch of 626 gates, 71 new flops and 35 changed endpoints written to patch.json

A first comparison by the cones' structure flagged 6,921 endpoints, because
ABC maps unchanged logic differently in each run. It was dropped.

Trial 1
=======

The patch removed 168 cells of the old cones and legalized 699 new cells at
most 15.2 um from their first places. All 39 new APB flops went on one
``clk_apb`` leaf, and each new flop took the scan enable net of the flop that
it follows in its chain. The route stage routed the 974 changed nets clean in
865 s, with no stop on a pin without access (DRT-1231).

The timing ECO's first session read setup -10.0 ps and hold -25.3 ps before
its repair, and +5.3 ps and +10.3 ps after it. It also read 56 slew and
capacitance misses, of which it mended one. The rest were the new flops' scan
enable pins (up to 423.7 ps against 320 ps), released flops on the same
enable nets (up to 348 ps), and gates on the ``apb_psel`` port buffer's net,
which the stage leaves as it is::

    eco: func, 56 slew and capacitance misses
    eco: input11 is on a port's net, left
    eco: slew and capacitance pass 2, 55 pins over, 0 drivers upsized

The chain order had sent APB flops to scan enable nets in the coarse line,
up to 300 um away. The trial was stopped after its first round.

Trial 2
=======

Each new flop took the scan enable net of the nearest released flop, four new
flops a net at most, and each clock leaf took 2 ps of penalty per new flop,
which spread the 71 new flops over 27 leaves. Every released net that the new
cones read got a buffer beside its driver, 203 in all. The router did not
converge: it was at 28 violations after ten passes and 40 minutes, where trial
1 had reached 0 in six, and the trial was stopped.

Trial 3
=======

Only the nets of input port buffers and released nets with four new loads or
more get a buffer, placed with the new loads: 15 buffers, 714 new cells and
1,023 nets with changed pins. The router reached 0 violations after seven
passes in 1,128 s on a loaded machine, with no DRT-1231 stop. No mode missed,
so the timing stage changed nothing::

    timing eco_func_start: setup WNS 5.2 TNS 0.0 (slow), hold WNS 3.4 TNS 0.0 (fast)
    eco: func, 0 slew and capacitance misses
    eco: shift, 0 instances new or resized

A sign-off run of this database (a copy of the ECO configuration pointed at
the trial's folder) passed 28 checks, among them equiv, frozen, slack in all
four modes, clocks, electrical, routing, drc and lvs. It failed rebuilt, levels
and record, because the trial's build held no views, no lane sign-off and no
row of its own, and goals, because the first bound of 400 cells was below the
patch. Its ir check passed only because the lanes drew no power in a build
without the lane's sign-off, so it says nothing about the tool row. The frozen
check read 714 cells added, 168 removed, none moved or resized and 1,370 nets
rerouted, so the router moved the wires of 347 neighbours of the 1,023 nets.
It also found the fill unchanged, so the fill exception was dropped. The goals
were then set from the patch: at most 750 cells added and 1,500 nets
rerouted.

Trial 3's ``final.odb`` (sha256 c4ad4477...) is byte-identical to the one
that run clean-4 built from a clean checkout with the same scripts.

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells added
     - Buffers on released nets
     - Route
     - Slew and capacitance misses
     - Setup and hold before repair (ps)
   * - 1
     - 699
     - 0
     - 0 violations, 865 s
     - 56
     - -10.0, -25.3
   * - 2
     - 902
     - 203
     - 28 violations after ten passes, stopped
     -
     -
   * - 3
     - 714
     - 15
     - 0 violations, 1,128 s
     - 0
     - +5.2, +3.4
