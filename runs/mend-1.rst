======
mend-1
======

Release 1.4 laid out on release 1.3's databases (lane ca323e10..., block
604e7288...), at commits 5ca1130 and 296faef for the lane and ef211ef for the block.
The stages ran at ``THREADS=8``, the lane's route and timing at 4 threads
and the block's at 12.

Cause
=====

In release 1.3 the fine line chose the odd-delay register by the delay in
force when a word entered, while the read address and the valid tap used the
delay in force when it left, so a change of parity paired up to
2 x floor(d_k / 2) words with the valid bit of their neighbour. The coarse
line took its valid tap with the delay steps of the leaving edge, while the
data of that edge had been read with the steps of an earlier one. The mend
takes each pair-word's valid bits, and in the fine line its parity, with its
read address and carries them beside the data (``doc/mend.rst``).

Lane, first layout
==================

``make mend-lane-gds mend-lane-abstract THREADS=8`` at commit 5ca1130. The
cones stage found 513 endpoints with a new function (the 256 write-data bits
of the fine line's SRAM, its 128 held words, the lane's 128 data registers
and the fine valid bit), seven new flops and four registers that the new RTL
no longer holds (``valid_tap``, ``valid_align[2:0]``). Its patch held 1,009
gates. The patch stage made them with 150 buffers of the new loads, removed
996 cells of the old cones and the four registers with 213 cells of their
cones, closed chain 4 over them, put one new flop in each of chains 0 to 6,
and changed the pins of 2,026 nets.

Legalized with no padding, the new cells packed the 5 um bins around the fine
line's SRAM pins to 90 to 95% of their area, with 80 to 116 new cells in each,
against at most 81% for any bin of released cells alone, and detailed routing
did not converge. That route was stopped, and the patch stage now keeps two
free sites on either side of each new cell while it legalizes them. The bins
then held at most 78%, and the route converged:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - last
   * - Violations, no padding
     - 9,035
     - 4,465
     - 3,619
     - 3,418
     - stopped
     -
     -
     -
   * - Violations, two sites of padding
     - 5,072
     - 1,262
     - 809
     - 639
     - 584
     - 475
     - 378
     - 0 (1,727 s)

The timing stage met every mode in one round (setup +6.8 ps, hold +2.5 ps),
and the final database (3a38dc66..., 28,619 cells, utilization 54.4%) went
to sign-off, which failed two checks::

    FAIL  ir           1 of 2 items passed, 588 s
            fail drop/VDD: 0.47071 % (at most 0.4), 3.29 mV at clkbuf_4_4_0_clk_core_regs (52.11, 35.37)
    FAIL  goals        2 of 3 items passed, 0 s
            fail nets_rerouted: 3526 (at most 3039)

Release 1.3's lane read 0.38529% at the same node, beside the fine line's
SRAM pins, and the lane's power rose from 20.45 to 21.18 mW. Each of the
SRAM's 256 write-data bits had taken two new gates (an AND2 and an AOI21 on
the write slot, 512 in all), and the write slot drove them through new
group buffers that toggle in every cycle (143 group buffers in all, on 13
nets). The RTL now shifts the pair-word
every cycle, the older word in the low half, which gives the SRAM the same
words in the write slot and needs no gate of the write slot at all (commit
296faef). The bench passed unchanged on it.

Lane, second layout
===================

``make mend-top-gds mend-lane-views`` at commit 296faef built the lane again
from its synthesis. The cones stage found the same 513 endpoints, seven new
flops and four gone registers, and its patch holds 625 gates (165 INVx1,
137 AO21, 132 NOR2 and the valid taps), with 296 nets taken from the routed
netlist.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - patch
     - 34 s
     - 625 gates, 7 flops and 78 buffers (5 of them root buffers), 1,081 cells
       removed, 1,566 nets changed, new cells at most 8.3 um from their
       first place
   * - route
     - 1,001 s
     - 1,563 nets routed, 2,683 violations after the first pass and 0 after
       the last
   * - timing, round 1
     - about 9 min
     - func started at setup -39.1 ps and hold -12.1 ps; 62 cells new or
       resized; the route of round 1 stopped once on DRT-1231 at
       ``u_derotator.g_field[3].q_cos[3]_reg/SE`` and passed with that net's
       wires taken off (340 s); hold -0.1 ps after routing
   * - timing, round 2
     - about 7 min
     - 3 cells new or resized, routed in 282 s; every mode met setup
       (+8.6 ps) and hold (+3.9 ps)
   * - final
     - 35 s
     - 28,328 cells, utilization 53.9%, setup +8.6 ps (SS), hold +3.9 ps (FF);
       ``flow/fix_frozen.py``: 1,081 cells removed, 1 released cell resized
       and moved, by 0.054 um

The lane's final database is e88a0c98....

Lane sign-off
-------------

``scripts/signoff.sh lane`` (``signoff run signoff/cpr_lane_mend.toml -j 4
--record``) on e88a0c98... gave 28 checks passed and two failed::

    FAIL  ir           0 of 2 items passed, 413 s
            fail drop/VDD: 0.41043 % (at most 0.4), 2.87 mV at clkbuf_4_4_0_clk_core_regs (52.11, 35.37)
            fail drop/VSS: 0.40114 % (at most 0.4), 2.81 mV at input103 (35.721, 32.94)
    FAIL  goals        2 of 3 items passed, 0 s
            fail cells_added: 771 (at most 746)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - First layout
     - Second layout
   * - Cells added, removed
     - 169, 148
     - 1,194, 1,213
     - 771, 1,081
   * - Nets rerouted
     - 561
     - 3,526
     - 2,863
   * - Power (mW)
     - 20.45
     - 21.18
     - 20.80
   * - Drop, VDD
     - 0.38529%
     - 0.47071%
     - 0.41043%
   * - Drop, VSS
     - 0.37514%
     - 0.382%
     - 0.40114%
   * - Setup, hold (ps)
     - +10.2, +3.6
     - +6.8, +2.5
     - +8.6, +3.9

Both misses stand in ``signoff/pending`` (``cpr_lane_mend:ir`` and
``cpr_lane_mend:goals``). The worst nodes are those of release 1.3, which had
3.7% and 6.2% of margin there. The 256 gates of the new output multiplexer
and the held words' new inputs stand beside the fine line's SRAM pins, so the
lane's power and the drop at those nodes rose. Every other check passed,
with mutants 30 of 30 and 20 of 20, coverage 100% of lines and branches,
setup and hold in every mode, frozen, equiv, rtl and gatesim.

With the two misses listed, the same sign-off ran again on the same
database: SIGNOFF OPEN, 28 passed, ``ir`` and ``goals`` open.

The drop's voltages (``build/signoff/cpr_lane_mend/ir``) read about 1.3 mV
on VDD at the M5 straps on either side of the worst node (x 50.1 and
55.5 um), and the other 1.5 mV along the M1 and M2 rails to
``clkbuf_4_4_0_clk_core_regs`` (BUFx12f), which stands midway between them.
The check's own script, run again by hand on a copy of the database with
that buffer moved under the strap at x 50.17 um, neither legalized nor
routed, read 0.39543% on VDD, worst then at ``input83`` (35.72, 29.97 um).
VSS stayed at 0.40114% at ``input103``, among the input buffers at the
rows' left end. No third layout was made, since any change of the lane
restarts the block's stages from its cones.

Block
=====

``make mend-top-gds`` on the 1.4 lane's views. The cones stage found one
endpoint with a new function (``lane_valid_reg``), four new flops behind the
coarse line's clock gate (``valid_a``, ``valid_b``) and three registers that
the new RTL no longer reads (``valid_line[255:253]``). Its patch holds 239
gates, with 39 nets taken from the routed netlist.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - patch
     - about 2 min
     - 238 gates (one released gate reused), 4 flops on leaves of the
       coarse gate's tree and 41 buffers (5 of them root buffers), 90 cells
       removed, chain 16 takes the 4 flops and chain 18 loses the 3
       registers, 469 nets changed
   * - route
     - 1,438 s
     - 465 nets routed, 0 violations
   * - timing, round 1
     - about 80 min
     - func started at setup -583.5 ps and hold -8.9 ps, with 207 pins over
       the slew limit on the new valid taps' wide nets; 158 cells resized
       and 39 hold buffers; the route of the 508 changed nets stood at 8
       violations from its 29th pass on, in a 1.5 um spot at 152 x 109 um
       where new group buffers meet; with its passes bounded at 30 and the 9
       nets of those violations routed again, it came out clean; func and
       capture then read setup -186.9 ps
   * - timing, round 2
     - about 75 min
     - 35 cells new or resized and pin swaps on 19 gates, every mode met at
       placement (setup +5.6 ps, hold +6.4 ps); the route of the 100 nets
       without wires stood at 1 violation from its 20th pass, and that
       violation's net routed clean in 403 s; func and capture then read
       setup -61.9 ps at ``u_coarse.valid_b[1]_reg``
   * - timing, round 3
     - about 5 min
     - func's repair read +5.4 ps after pin swaps on eight gates of the
       valid tap alone, and its session, which lists changes by cell, wrote
       nothing; the stage ended on round 2's database
   * - electrical
     - about 8 min
     - 4 pins over the slew limit: the far loads of one net split behind a
       BUFx8; the two 120 um single-load nets from the valid taps' last
       gates to the reused released gate (403 and 328 ps) and one released
       net (321 ps) left, since a net with one load cannot be split
   * - last
     - see below
     - see below

The stage was resumed by hand twice, each time with the steps of the
committed ``flow/mend_eco.sh``. The first attempt at the round 1 route ran
with release 1.3's ``flow/eco.sh``, whose router takes 64 passes. It was
stopped at its 44th pass, which took about 5 minutes, with the same 8
violations, and the stage was resumed at that route, on the repair sessions'
database: the bounded route, the route of the violations' nets and the
reports. The first run of the violations' route routed clean but stopped at
its last line, since ``flow/mend_reroute.tcl`` was edited while it ran, and
was run again from the same database with the committed script. Round 2's
route was stopped at its 12th pass, so that the release could land between
runs, and was later run again from round 2's repaired database
(``eco_round2_func.odb``), then round 3. The stamp of the stage was then
written with the committed rule. A from-scratch run of the stage has not been
made.

Last repair
-----------

Round 3 showed two faults of the timing stage's sessions. A repair made of
pin swaps alone changes no cell, and ``flow/eco.tcl`` lists changes by cell,
so the swaps were dropped. And the resizer's own slack reads better than the
extracted wires give. The routed capacitance of the 287 mend nets was 1.95
times their placement estimate, since they run around the released wires,
and the path to ``u_coarse.valid_b[1]_reg`` zigzags between the valid tap's
levels (x = 152, 179, 152, 207, 195 and 170 um along y = 111 um): its nets
read 11 to 27 fF routed against 5 to 14 fF estimated. The resizer's own
slack after its first repair read +15.2 ps, and a fresh session on the same
database and wires read -10.8 ps, most likely since the resizer estimates on
placement each net that it tries and keeps that estimate where it takes a
move back; this was not traced in its source.

``flow/mend_last.sh`` (make ``mend-top-last``) therefore repairs after the
electrical stage: a BUFx8 repeater at the middle between the driver and the
farthest load of each net over a limit, setup by threshold swaps and sizing
judged on the extracted wires read again after each repair, and hold where
the sizing breaks it.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Repair (func)
     - Route
     - Routed (func and capture)
   * - pin swaps kept, round 1
     - 3 repeaters and 8 pin swaps, +5.8 ps in the resizer's estimate
     - 41 nets, clean after 1,251 s
     - setup -72.6 ps, 8 slew misses
   * - pin swaps kept, round 2
     - 7 gates, +6.5 ps in the resizer's estimate
     - 27 nets, clean
     - setup -69.6 ps; the stage failed
   * - judged on the wires, round 1
     - 3 repeaters, four repairs (-10.8, -10.3, +4.4 and +15.2 ps on the
       wires), hold +2.3 ps
     - 185 nets, clean at its 24th pass (1,459 s)
     - setup -14.0 ps, 16 slew and capacitance misses over the four modes
   * - judged on the wires, round 2
     - 3 repeaters and one hold buffer, four repairs to +15.3 ps on the
       wires
     - 40 nets
     - stopped at 83 violations after 15 passes and about 31 minutes, the
       later passes taking about 10 minutes each
   * - threshold swaps keep their wires, round 1
     - the same four repairs (+15.2 ps on the wires, hold +2.3 ps); 48
       threshold swaps keep their places and the wires of their 133 nets,
       and 28 resized, new and reconnected cells give 76 nets to route
     - 1,149 violations after the first pass, 71 after the eighth (about
       25 minutes, the last passes about 7 minutes each); stopped
     - not routed

A first run judged on the wires stopped its repairs when one gained less than
1 ps (the second gained 0.5 ps, the third of the next run 14.7 ps); it was
stopped before its route, and the script now makes all four repairs.
With the pin swaps kept, the routed slack came out 76 to 78 ps below the
resizer's reading. Judged on the wires, the route of the 185 changed nets
still lost 29 ps, since the rerouted nets again run around the released
wires, and their slew rose over the limit on four pins in each mode.

The first repair of the first round judged on the wires made 55 threshold
swaps, which change no pin, and 19 upsizings, and the nets of every changed
instance lost their wires and were routed again. Inside the global router's
incremental mode a change of master marks the cell's nets, and the router
then takes their wires off, so the repairs now run outside it, and only the
resized, new and reconnected cells are marked, by a swap to their own
threshold sibling and back. The threshold swaps then kept every wire, and
the route fell from 185 to 76 nets, but it converged no faster: each of
these routes starts at 550 to 1,700 violations for 27 to 185 nets, in the
band of the valid tap beside the coarse SRAMs (x 90 to 210 um, y 107 to
128 um), where the released wires fill the tracks.

The last run was stopped so that the release lands between runs. The block
of release 1.4 therefore has no final database, views, frozen table or
sign-off, ``signoff/cpr_top_mend_frozen.toml`` holds no exceptions, and none
of the project's own checks ran on release 1.4's block. The next step is the
valid tap's placement: its levels zigzag over up to 60 um between
neighbours, so its nets are long and run through that band. Placing each
level beside the next before the timing stage would shorten them and leave
the last repair less to route. Run mend-2 took that step (`mend-2
<mend-2.rst>`_).

The same day, the ``ir`` check of release 1.3's block was run again
(``signoff run signoff/cpr_top_fix.toml --only power,ir``, signoff 1.6d): it
read the same 3.4527% (VDD) and 3.6697% (VSS) at the same lane terminals, so
the tool rows stand.
