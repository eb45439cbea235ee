========================
Luanda-CPR design review
========================

Before design work the plan was reviewed by reviewers who had no part in it
and who were given only the requirements and the plan. They worked concrete
cases through it (ordinary operation, limits and errors, mode changes and
budgets) and reported only the faults that they could show. A second review
worked through resets, gaps and the start of phase tracking in the same way.
The plan was then fixed, and the Luanda-CPR specification states the result.
Each fault is covered by a testbench run (workload, standby, resets, enables,
gaps, align, bist, tap) or by one of the project's own runs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With one decimation enable on every pilot stage, each register holds
       its sample for 16 cycles. A 16-stage CORDIC then costs 256 cycles, and
       the pilot path reaches about 600 cycles against 256.
     - serious
     - Each decimated-rate stage is enabled by the valid bit of the sample
       entering it, which moves at the core rate. Every stage counts one
       cycle in the latency table.
     - align (pilot latency figure)
   * - R2
     - The alignment delays were left out of the 256-cycle budget. At 24 taps
       a_k = 1 alone gives 262 cycles.
     - serious
     - The latency table has an alignment row, and the range of a_k and b_k
       is derived from it for the chosen tap count. The rest of the
       dispersion offset goes to the fine line.
     - align, with a_k and b_k at their limits, and gaps, with d_k at 0 and 127
   * - R3
     - One output valid bit for four lanes skewed by up to 127 cycles. With
       d_0 = 0 and d_3 = 127, it marks lane 3's stale words valid or drops
       lane 0's symbols after every start and gap.
     - serious
     - ``sym_out_valid[3:0]``, one bit per subcarrier from its own lane. The
       interface gives each subcarrier's latency.
     - gaps
   * - R4
     - The root gates stay closed through reset, so the lanes never see their
       synchronous reset and their outputs are unknown. A disabled lane keeps
       its last words valid, and an enabled one sends up to 127 cycles of old
       symbols marked valid.
     - serious
     - Gates are held open during core reset. On disable a gate stays open
       while the lane loads zeros and its valid line empties. On enable the
       valid bit waits for the refill and two new phase samples. The coarse
       line works the same way, and the minimum core reset covers the
       synchronizer, the enable flop and the gate's latch.
     - enables, standby, resets, four-state reset simulation
   * - R5
     - BIST behind closed gates writes nothing and reads pass even with a
       stuck bit. A result read early also reads pass, and BIST during
       traffic leaves output valid high over March data.
     - serious
     - BIST holds every root gate open and every output valid low, and the
       valid lines are empty when it ends. The result has started and done bits,
       the fail bits cross behind done, and a start during core reset is
       refused.
     - bist, BIST fault simulation through the TAP with a stuck bit in each
       macro in turn
   * - R6
     - With TRST low and TCK parked at power-up, a synchronously reset TAP
       keeps its power-up state, and ``test_mode`` can come up 1 in service.
     - serious
     - The TAP controller, its instruction register, ``test_mode`` and the
       BIST select are asynchronous-reset flops on ``trst_n``, outside the
       chains.
     - tap, four-state reset simulation with TCK stopped
   * - R7
     - A chain-end lockup latch drives ``scan_out`` from the falling edge.
       At 5 ns with a 2.5 ns output delay, all 32 ports miss by about 0.3 ns.
     - serious
     - Every chain ends on one rising-edge top flop beside the scan ports.
       The chains stay balanced.
     - sign-off timing in shift, scan shift simulation on the final netlist
   * - R8
     - TDO launched on the falling edge against a 50% output budget captured
       at the next rising edge leaves no time inside the block.
     - serious
     - TDO stays on the falling edge, and its budget is counted against that
       edge, so it settles by the next rising edge.
     - sign-off timing on ``tap_tdo`` in every mode, tap
   * - R9
     - With a point source per bump, the top's drop over the SRAM pairs
       (1.6 W/mm2) is about 4.7% against a share of 1.9%.
     - serious
     - Bumps are modelled as several points across the pad, the M8 and M9
       straps under bump sites are wide, and the SRAM pairs get M7 straps.
       The share is 2.0% for the top and 0.4% for a lane, still 2.4% in all.
     - IR drop at the first placed top, sign-off IR drop at both levels
   * - R10
     - 512 bits / 0.8889 ns is 575.99 Gb/s, and counting the fill lowers the
       figure further.
     - moderate
     - The core clock is constrained at 888.888 ps, and the testbench counts
       valid output bits over the steady window only.
     - workload (throughput figure)
   * - R11
     - The cell ceiling is twice the estimate, so a design three times the
       estimate passes.
     - moderate
     - None. The ceiling stays, because synthesis settings alone move the
       count by half. Cells are counted at the first synthesis of each level
       and reported against the estimate.
     - first synthesis of each level, in the run table
   * - S1
     - Interpolating two separately unwrapped pilot phases can rotate a
       subcarrier by up to 180 degrees for good. With the low pilot at +179
       degrees, the high at -179 and w = 0.5, the phase is 0 instead of 180.
       The unwrapped phases can also overflow.
     - serious
     - The phase is the high pilot plus w_k times the difference of the
       aligned pilots. The difference starts within half a turn and is
       unwrapped from then on.
     - align, from a start near 180 degrees
   * - S2
     - At 24 taps the pilot path without alignment takes 246 cycles, and one
       sample of alignment makes 262, over 256.
     - serious
     - ``FIR_TAPS`` is 16, and a_k and b_k range from 0 to 4 samples. As
       built the path takes 178 cycles, and 242 at the largest alignment.
     - align, with the largest difference of a_k and b_k
   * - S3
     - A reset of the APB domain alone flips a toggle request, and the core
       commits the shadows' reset values.
     - serious
     - A four-phase handshake that commits on a rising request only. A reset
       of the APB domain alone keeps the core's configuration.
     - resets, with an odd number of commits before the APB reset
   * - S4
     - A minimum-length core reset during a commit can lose a write that APB
       reports as successful.
     - serious
     - The APB domain sees every core reset through a flag that the core
       reset asserts asynchronously, and ends the access with PSLVERR. The
       core's edge history resets to 1, so a request held across the reset
       never commits. A reset that starts in the access's last cycle is
       reported by ``core_reset_seen`` alone, which software reads after
       each COMMIT.
     - resets, with a minimum-length core reset in each cycle of the
       handshake
   * - S5
     - A gap in ``pilot_valid`` stalls the decimation and misaligns the phase
       against the symbols.
     - serious
     - The CIC and its decimation counter run in every cycle and repeat the
       last valid sample during a gap.
     - gaps, with a 32-cycle pilot gap
   * - S6
     - A fully parallel FIR and a pipelined CORDIC take about 31,000 of the
       top's cells, and the first synthesis of the top gives 56,176 logic
       cells against the ceiling of 54,000.
     - serious
     - One sample is in flight every 16 cycles, so the FIR sums its older
       terms serially ahead of each sample and the CORDIC reuses one
       iteration stage. Outputs and their edges are unchanged.
     - every bench run, bit-exact against the model; the old and new units
       compared cycle by cycle; the top's size check
   * - S7
     - With the top segment ahead of the lane, the flow must rewire each
       lane's scan input from the RTL's constant to a lockup latch.
       Equivalence then finds 32 lane inputs that differ from the RTL, and a
       chain-end flop has to be added to keep the lane's falling-edge latch
       off the port.
     - moderate
     - Chain c enters lane c/8 straight from ``scan_in[c]``, as the RTL
       wires it, and continues from the lane's lockup latch into top
       segment c, whose last flop drives ``scan_out[c]``. Every chain still
       ends on a rising-edge flop, and no chain-end flop is needed.
     - equivalence at sign-off; the shift simulation on the final netlist
   * - S8
     - Each chain ends on a functional flop without a reset, so the
       block's ``scan_out`` is unknown after reset, where the RTL ties it
       to 0, and in capture the 32 chain ends, spread over the top, count
       as port registers that must sit within 44 ps of their mean arrival.
     - moderate
     - An AND gate with ``scan_en`` stands between each chain's last flop
       and ``scan_out``, so the port reads 0 and has no timing path outside
       shift. Scan data is untimed for setup outside shift, which the
       scan exception check (SE at 0 on every scan flop of the final
       netlists in func, capture and mbist) and the floorplan check's
       ``scan_inputs`` item prove.
     - the four-state reset simulation; the shift simulation; sign-off's
       clocks and slack checks


Release 1.2 plan
================

The plan of release 1.2, which adds spare cells to both levels and restores
``clk_core`` skew margin for fixes in metal only, was reviewed in the same
way, from the requirements and the plan alone, and then fixed. The spare plan
is given in the Luanda-CPR spare plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H1
     - The spares could use up the last 0.8 ps of ``clk_core`` skew. The
       flat spread is 99.2 ps at SS in release 1.1. Its late end, the
       root-gate enable flops at 446.7 ps, is clocked through the south-west
       control region, where the densest groups go, and the new wires of
       release 1.1 moved it by 1.0 ps without rerouting a clock net. Another
       1.0 ps gives 100.2 ps, and release 1.3's clock loads would have
       nothing left.
     - serious
     - No spare lies within 0.3 um of a clock shape on M1 to M4, and the tie
       nets are routed with every released net held as fixed special wiring,
       so no trunk gains a neighbour. A scripted clock change brings in both
       ends of the spread, to at most 95 ps at SS, and is listed among the
       frozen check's exceptions.
     - flat skew of the 1.2 block before and after the clock change, in the
       run record
   * - H2
     - Writing the 1.2 lane's views over ``build/cpr_lane`` rebuilds the 1.0
       top. Every top stage hashes the lane's abstract, so the 1.0 top and the
       1.1 ECO run again (about 2.5 h more), or the 1.0 top is built on the
       1.2 lane and the frozen check passes against a start that was never
       released. A separate folder that the own checks do not name leaves
       them judging the 1.0 lane.
     - serious
     - The 1.2 lane is built in its own folder (``build/cpr_lane_spare``),
       and the 1.2 block, its sign-off configuration and every own check
       name that folder. ``make signoff`` stops if the 1.0 lane or the 1.1
       block database differs from the released sha256.
     - ``make signoff`` log; the input lists of the own checks
   * - H3
     - The spares cannot hold a fix of the size this block has needed.
       About 860 spares in groups of 15 give about 57 groups, and a 30 um
       coverage grid takes 25 to 50 of them. That leaves at most 64 flops and
       about 350 gates near the control logic, against 71 flops and about 640
       gates in release 1.1's register change.
     - serious
     - About 1.8% of the top's own cells (about 1,050), with control groups
       of 20 cells around ``u_apb``, ``u_core_config``, the TAP and the BIST
       controller. The spare plan states the largest fix that each region
       holds, at least a 16-bit readable register with its read path and
       chain links in the APB region.
     - the spare plan (Largest fix in each region) against the placed
       groups of run spare-2
   * - H4
     - A spare flop cannot join a chain in metal without a lockup latch or
       hold cells. Chains 0, 11 and 12 hold 536 to 538 flops against 542.0,
       so a 32-bit APB register opens ``clk_apb`` segments in other chains,
       each with a lockup latch. Its links join leaves up to 60 ps apart at
       FF, where shift hold has +3.4 ps, and the mix has no delay cell.
     - moderate
     - Control groups also hold a lockup latch of the chains' type and two
       of the delay cells that hold repair uses. The spare plan gives the
       method by which a flop added in metal joins a chain within the 3%
       band.
     - the method in the spare plan (Joining a scan chain); the chain
       balance check and shift simulation of the first fix that adds a flop in
       metal, so the case stays open until then. Release 1.3's four flops take
       new sites (Release 1.3 fix), one in each of four lane segments.
   * - H5
     - Exempting spares by name hides an unscanned functional flop. A fix
       in metal keeps instance names, so a ``spare_*`` flop that becomes a
       register bit with SE and SI still tied passes the chain check and the
       scan enable proof, and the shift simulation never reaches it.
     - moderate
     - A flop is a spare only while D, SI, SE and CLK are on tie nets and
       its outputs drive nothing. Every other scan flop must be on a chain
       and hold SE at its mode's value.
     - the failing cases ``shift_sim_used_spare`` (chain check),
       ``shift_sim_stil_used_spare`` (STIL writer) and
       ``scan_exception_used_spare`` (scan enable proof), each with a used
       spare left off the chains
