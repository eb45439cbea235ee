# Luanda-CPR

Luanda-CPR is a pilot-tone laser phase-noise canceller for a 400G
digital-subcarrier coherent DSP. Each instance serves four 4.5 GBd
subcarriers: it takes four symbols per subcarrier and polarization in every
cycle (512 bits), estimates the laser phase from two pilot tones at the band
edges, interpolates it to each subcarrier by frequency and dispersion delay,
and returns the symbols derotated at 576 Gb/s. It is built on ASAP7 at
1.125 GHz as a block (`cpr_top`) with four copies of one hardened partition
(`cpr_lane`), 12 SRAMs (fakeram7_64x256), full scan, March C- memory BIST and
an IEEE 1149.1 TAP.

![cpr_top placed](runs/cpr_top_placed.png)

The block as placed in run top-2: pilot path in the west, coarse SRAM pairs
in the middle of each lane's band, the four lanes on the east side.

**Status: not signed off.** The lane (`cpr_lane`) gives SIGNOFF PASS in all
four modes on its routed GDS (run lane-3). The top (`cpr_top`) is routed
with no violations and streamed with the lanes' GDS (run top-3), but it
misses setup by 159.3 ps and hold by 14.2 ps after extraction, and sign-off
has not been run whole on it, so the block is not signed off. What is open is listed
in `signoff/pending` and below.

## Targets and results

Lane figures come from sign-off's run on commit ce82fb5 (run lane-3,
`runs/signoff.csv`); top figures from the flow's own stages at commit 9c7e84b
(run top-3); the others from the run named in the row. Timing is at the slow corner (SS,
0.63 V, 100 C) with 5% OCV and the specification's uncertainty, and hold at
the fast corner. Figures of the top rest on the lane's timing views and on
the typical-only SRAM model, so they are estimates.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput | at least 576 Gb/s | 576.001 Gb/s | bench workload | met |
| Pilot path latency | at most 256 cycles | 243 cycles at the largest alignment | bench align | met |
| Cells, lane | 23,000 estimate (ceiling 69,000) | 25,526 synthesized, 28,178 placed | lane-3 | reported |
| Cells, top's own | 18,000 estimate (ceiling 54,000) | 44,295 synthesized | top clock tree | over the estimate, under the ceiling |
| Lane sign-off, all modes | SIGNOFF PASS | SIGNOFF PASS, setup +14.3 ps, hold +6.4 ps | lane-3 | met |
| Top setup and hold, routed and extracted | 0 | -159.3 ps setup (TNS -383.3 ps), -14.2 ps hold | top-3 | missed |
| Lane utilization | 54% | 50.5% | lane-3, `scripts/targets.sh` | missed |
| Block outline | 2:1 | 440.64 x 220.32 um | top-2 | met |
| Top channels | at most 12 um | 10.32 um widest, 4.3 um between lanes | `scripts/targets.sh` | met |
| Skew per domain | at most 100 ps | lane 50.5 ps; top clk_core 91.9 ps flat with the lanes' views, clk_apb 7.8 ps, tck 7.5 ps | lane-3, top clock tree | met so far, flat timing on parasitics open |
| Hold buffers | under 8% of cell area | lane 3.68%, top 2.59%, block 3.30% | `scripts/targets.sh` | met so far |
| SLVT share | at most 25% of cells | lane 4.50%, top 3.96%, block 4.33% | `scripts/targets.sh` | met so far |
| Static IR drop, lane | 0.4% at the workload's power | 0.374% | lane-3 | met |
| Static IR drop, top | 2.0% at the workload's power | 6.80% VDD, 6.96% VSS (estimate at a 0.5 toggle rate, lane at 98 mW; sign-off gives the lane 20.5 mW) | top-2 | open |
| Standby power ratio | at most 18% | 40% (placed top with ideal clocks) | `scripts/standby_power.sh` | missed |
| Scan chains | 32, each within 3% of the mean | 32 chains of 523 to 525 flops (mean 524.0) | `scripts/chain_balance.py` | met |
| Shift simulation | every chain | lane final netlist 8 of 8, block final netlist 32 of 32 | `scripts/shift_sim.sh`, top-3 | met |
| BIST through the TAP on the final netlists | all 12 macros, the right macro for each stuck bit | 13 of 13 runs (a first attempt beside two other simulations had one run over the 60 s limit) | `scripts/bist_sim.sh`, top-3 | met |
| Four-state reset on the final netlists | no control output unknown | `scan_out` unknown after reset | `scripts/reset_x.sh`, top-3 | missed |
| Mutants | 85% of 30, 70% of 20 in control | lane passes; top 26/30 and 17/20 | lane-3, bench-1 | met |
| Coverage | 90% of lines and branches | lane 100%, top 98.7% lines and 95.9% branches | CI | met |

## What is closed and what is open

Closed: the specification, interface, test description and review table in
`doc/`; the full-size RTL of both levels; the reference model and the
self-checking testbench; mutants and coverage at both levels, coverage also
in CI; constraints for all four modes at both levels; scan stitching in
placement order with lockup latches, its shift simulation and balance check;
the lane from RTL to GDS with its LEF and its slow, typical and fast Liberty
written from the routed, extracted lane, with SIGNOFF PASS; the top's
floorplan, grid, bump map, placement, stitching, repair and clock tree.

Open:
- The top's timing and its whole sign-off run. The routed top misses setup
  by 159.3 ps on `scan_in[24]` into `u_lane3/scan_in` in the functional
  mode, where hold repair put its buffers, and hold by 14.2 ps on a symbol
  input against its minimum input delay of 0. No ECO stage exists yet. The
  lanes' RTL does not read `scan_in`, which bounds what the functional mode
  must time on that path.
- Flat timing across the hierarchy and the standby power ratio on the
  block's final netlist. The scripts (`scripts/flat_timing.sh`,
  `scripts/standby_power.sh`) run, and each fails on its bad input.
- The four-state reset simulation fails on the block's final netlists:
  `scan_out` is unknown after reset, because each chain now ends on a
  functional scan flop without a reset, where the RTL ties the port to 0.
- The standby power ratio reads 40% against 18% on the placed top. In
  standby the pilot path keeps running, and its CIC integrators toggle on
  every core cycle.
- The lane's utilization is 50.5% against 54%: the die was sized for 20%
  growth from the scan netlist, and it grew 8%.
- The IR estimate of the top predates the lane's sign-off power figure.
- Mutant survivors that no test catches yet: at the top, an address
  sequencing error in `mbist_ctrl` (three mutants, which a stuck bit cannot
  show), an always-open comb clock gate in the CIC, one borrow bit in the CIC
  comb, one tap of a lane's valid line (fine delay 90) and the
  interpolator's reset-open gate enable; in the lane, a stuck `bist_ce`.
- The top's early sign-off in CI runs without the lane's views, because CI
  builds no routed lane, so paths into the lanes are judged only on a whole
  run.

## Using the repository

Tools: the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make and
ImageMagick, with the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.

The test command is `scripts/ci.sh` (called by `.ci/run`). It runs the
function checks of both levels (with coverage and mutants), the reset and
BIST simulations with their failing cases, the lane flow through repair with
the flow check and its failing case, the floorplan and scan check and the
early sign-off of both levels, and ends with a line `N passed, N failed`. It
takes about 13 minutes on 8 threads.

Flow targets, each restarting from the stage whose inputs changed:

    make lane-synth lane-scan lane-floorplan lane-pdn lane-taps lane-place lane-stitch lane-repair
    make lane-cts lane-route lane-eco lane-final lane-gds lane-abstract
    make top-synth top-scan top-floorplan top-pdn top-taps top-place top-stitch top-repair
    make top-cts top-route top-eco top-final top-gds top-ir
    make lane-image top-image && scripts/small_picture.sh
    make ci-flow ci-flow-bad check-floorplan check-floorplan-top check-floorplan-bad
    make check-gds-bad top-cts-bad

`make signoff` builds both levels to GDS and runs `scripts/signoff.sh`:
`signoff run` on `signoff/cpr_lane.toml` and `signoff/cpr_top.toml`, then the
project's own checks, each also on its bad input:

| Check | Script | Make target |
|---|---|---|
| Scan shift through every chain | `scripts/shift_sim.sh` | |
| Chain balance | `scripts/chain_balance.py` | |
| Four-state reset | `scripts/reset_x.sh` | |
| BIST through the TAP, one stuck bit per SRAM | `scripts/bist_sim.sh` | |
| Flat timing, every mode at SS and FF, skew per domain | `scripts/flat_timing.sh` | `flat-timing` |
| Utilization, channels, hold-buffer area, SLVT share | `scripts/targets.sh` | `targets` |
| Standby power ratio | `scripts/standby_power.sh` | `standby-power` |

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file |
| `sim/` | simulation models of the SRAM and the clock-gate cell |
| `model/`, `tb/` | reference model and testbench |
| `tests/` | own simulations; `tests/cases/` holds their inputs |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | Yosys and OpenROAD scripts, one for each stage |
| `designs/`, `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, production test, scan checks, design review |
| `runs/` | run table, run records and layout pictures |
