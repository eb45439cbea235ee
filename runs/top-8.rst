=====================================================
top-8: the patch stage on the rerouted top
=====================================================

Run top-8 takes the routed and rerouted top of run top-7 (its ECO database
and extracted wires, flow of commit 854ca7d) through the new patch stage,
the final stage and GDS, at commit ffc562a, on the lane of run lane-7. It
closes the two items that the project's flat timing failed in run top-7.

Cause
-----

Flat timing of run top-7 failed on two counts in every mode:

::

   FAIL clock_skew clk_core func slow: spread 116.2 ps ... earliest u_lane3/sym_out_data[22]_reg/CLK 373.2 ps,
        latest u_coarse.out_a[717]_reg/CLK 489.4 ps
   FAIL flat_hold func fast: WNS -5.2 ps, TNS -7.1 ps, limit 0 ps

The clock arrivals of the flat block, grouped by lane and by the top's
units, showed lane 3 alone about 30 ps ahead of the other lanes (latest
arrivals at SS: lane 3 from 404.9 ps, lanes 0 to 2 and the pilot paths from
433 ps). On the routed wires lane 3's clock pin arrived at 209.4 ps at SS
(middle of early and late), where the tree stage had estimated 234.0 ps: its
226 um buffered wire is faster routed than the placement estimate that the
tree stage balances on. The other lanes moved by 4 to 13 ps.

The hold miss is the port path ``sym_in_data[197]`` to
``u_coarse.in_data[197]_reg/D`` (and ``sym_in_data[159]`` at -1.9 ps). Its
budget counts from the register nearest the mean clock arrival, and the
coarse line's input registers are clocked about 50 ps after it at FF. The
ECO had repaired it to +12 ps, and its reroute of every signal wire moved it
to -3.0 ps (final stage) and -5.2 ps (flat timing, whose reference register
is a lane register 2.1 ps earlier). Run top-7's record first named a
``clk_apb`` scan path here, which meets hold by 13.2 ps; it has been
corrected.

Fix
---

Commit ffc562a adds a patch stage (``flow/patch.sh``, ``flow/patch.tcl``,
``make top-patch``) between the ECO and the final stage. On the rerouted,
extracted level it repairs each mode, in a session of its own, only where it
still misses, and routes only the nets on changed cells, keeping every other
wire. In func it first brings any lane whose registers (pin arrival plus the
middle of its view's latency) arrive over 15 ps before the top's mean back
toward it with delay buffers at its clock pin. The same commit makes the
top's stages follow the content of the lane's LEF and Liberty rather than
the lane's stage stamps: the lane's patch stage found nothing to repair, and
its final stage and views were written again with identical netlist, DEF,
LEF and Liberty, so the top was not rebuilt. The top's stage stamps from
scan to the ECO were written again for the new recipe and their databases
kept, since no input's content changed.

::

   timing patch_func_start: setup WNS 6.3 TNS 0.0 (slow), hold WNS -3.0 TNS -3.0 (fast)
   patch: u_lane0 registers at 437.3 ps with 0 delay buffers, the top's mean 436.6 ps (slow)
   patch: u_lane1 registers at 424.2 ps with 0 delay buffers, the top's mean 436.6 ps (slow)
   patch: u_lane2 registers at 429.1 ps with 0 delay buffers, the top's mean 436.6 ps (slow)
   patch: u_lane3 registers at 442.5 ps with 1 delay buffers, the top's mean 436.6 ps (slow)
   patch: func, 20 instances new or resized
   patch: func, detailed routing left 0 violations
   timing patch_func_routed: setup WNS 6.3 TNS 0.0 (slow), hold WNS 6.1 TNS 0.0 (fast)
   patch: capture, setup and hold met, nothing to repair
   patch: mbist, setup and hold met, nothing to repair
   patch: shift, setup and hold met, nothing to repair

One BUFx4 moved lane 3's pin from 209.4 to 255.4 ps at SS, more than the
15 ps step that the stage expects of a delay buffer, because it drives the
lane's whole clock input; the stage's own reading after the insertion
(442.5 ps) matched the routed one. Nineteen hold buffers mended the port
paths. The route of the 40 touched nets took 16 minutes and left setup and
hold exactly as repaired, where the full reroute of the ECO had moved them by
up to 15 ps. A trial of the hold repair alone on the same database, before
the lane balance was added, gave the same slack.

Final stage and GDS::

   final: 57563 cells, cell area 8143.6 um2, taps 204.1 um2, macros 52446.1 um2,
          core 95658.8 um2, utilization 63.6%, 151470 fill cells,
          setup WNS 6.3 TNS 0.0 ps (slow), hold WNS 6.1 TNS 0.0 ps (fast)
   cpr_top gds: 667585 vias of 20 kinds in the top cell, 667585 placed in the DEF

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-7
     - top-8
   * - flat ``clk_core`` skew, SS
     - 116.2 ps (lane 3 earliest)
     - 89.3 ps (earliest ``u_lane1/sym_out_data[22]_reg``, 400.1 ps)
   * - flat ``clk_core`` skew, FF
     - 73.3 ps
     - 73.3 ps
   * - flat hold, FF, every mode
     - -5.2 ps
     - +6.5 ps
   * - flat setup, SS, func
     - +6.3 ps
     - +6.3 ps
   * - final stage hold, FF
     - -3.0 ps
     - +6.1 ps
   * - hold buffers, top
     - 6.17% of cell area
     - 6.19%

The project's own checks on the final netlists, databases and parasitics of
this top and the lane of run lane-7:

- ``make flat-timing``: 32 passed, 0 failed. ``clk_apb`` and ``tck`` spread
  2.3 and 2.2 ps at SS.
- ``make scan-exception`` (new at commit 22355f9): 7 passed. Constant
  propagation holds SE at 0 on the 8198 flops whose SI pins the scan data
  exception names, and on all 16,768 scan flops, in func, capture and mbist,
  and at 1 in shift. Its bad case, SE of ``u_pilot_hi.cic_i[0]_reg`` tied
  high, failed as expected on that flop alone (run on the netlists of run
  top-7).
- ``make targets``: every target met (lane 53.7%, widest channel 10.32 um,
  hold buffers 3.76% lane, 6.19% top, 4.65% block, SLVT 4.85%, 4.30%,
  4.66%).
- ``scripts/chain_balance.py``: PASS, 32 chains of 523 to 525 flops.
- ``make standby-power``: PASS, 13.66% against 18%.
- ``scripts/shift_sim.sh cpr_lane cpr_top`` (``SIM_TIMEOUT=900``): PASS,
  the lane's 8 chains and the block's 32 chains.
- ``scripts/reset_x.sh`` on the final netlists: 2 of 2 cases.
- ``scripts/bist_sim.sh`` on the final netlists, through the TAP: 13 of 13
  runs, each stuck bit naming its macro.
- ``make flat-timing-bad`` (lanes slowed): 16 passed, 16 failed, and failed
  as expected. The other bad cases were run on the netlists of run top-7 with
  the same scripts (``runs/top-7.rst``) and were not repeated.

Sign-off
--------

``signoff run signoff/cpr_top.toml -j 8 --record`` at commit ffc562a::

   SIGNOFF PASS cpr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup slack +6.3 ps, hold slack +6.8 ps (+1.9 ps in run top-7), cell area
8,143.6 um2, wire length 614,701 um, workload power 163.95 mW
(``runs/signoff.csv``). The run took about 3,100 s on 8 cores, drc the
longest. Its notes are those of run top-7, except that 73 of the equivalence check's
28,225 compare points (250 in run top-7) rest on random cycles. Among them, sign-off still asks for
the project's proof of the scan data exception at ``constraints/cpr_top.sdc``
line 233. ``make scan-exception`` is that proof, since sign-off does not read
the project's own checks.

The lane was not routed again. Its patch stage found nothing to repair in any
mode, and its final netlist, DEF and views are byte for byte those of run
lane-7. Sign-off of the lane, run again at commit 4b2a03e (flow of ffc562a)
with ``signoff run signoff/cpr_lane.toml -j 6 --record``, gave::

   SIGNOFF PASS cpr_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with the figures of run lane-7 (setup +10.5 ps, hold +4.2 ps).

A ``make top-routed-image`` run at 4 threads during this run found the lane's
stage stamps, which count the thread count, changed, and rebuilt the lane from
scan to the tree stage before it was stopped in routing. The lane's stages from
scan to the tree were built again at 8 threads, and gave the tree stage's
figures of run lane-7 (``timing cts_repair: setup WNS 2.8 TNS 0.0 (slow), hold
WNS -3.1 TNS -5.5 (fast)``). The stamps of the later stages were then written
again at 8 threads and their kept outputs brought forward, since none of them
had been rebuilt.

Bench additions
---------------

Commit 16c759b adds the bench runs ``delays`` and ``weak_pilots``, a BIST
reload in its fifth element and a check that traffic resumes after BIST,
which catch five top mutants that survived before. Sign-off's own checks on
that commit, each run with ``--only`` into a folder of its own:

.. list-table::
   :header-rows: 1

   * - Check
     - cpr_top
     - cpr_lane
   * - bench
     - PASS, 17 of 17 items
     - PASS, 15 of 15 items
   * - mutants
     - PASS, 29 of 30 and 19 of 20 in control (26 and 17 before)
     - PASS, 30 of 30 and 19 of 20 in control
   * - gatesim
     - PASS, 24 of 24 items
     - PASS, 24 of 24 items
   * - coverage
     - PASS, 3 of 3 items
     - PASS, 3 of 3 items

The remaining survivors (the comb3 clock gate of ``u_pilot_hi``'s CIC held
open, the interpolator's reset held off, and the lane's ``bist_ce_q`` held at
1) change nothing at the block's ports, so no bench run can catch them. The
whole sign-off runs above used the bench before this commit.
