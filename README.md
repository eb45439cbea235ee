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

![cpr_top routed](runs/cpr_top_routed.png)

The block as routed and patched in run top-8 (supply straps hidden): pilot path in the
west, the coarse SRAM pairs in the middle, the four lanes, placed by their
abstracts, on the east side. `runs/cpr_top_placed.png` shows it as placed in
runs top-4 and top-5.

**Status: not yet signed off from one clean `make signoff`.** Run top-9
(`runs/top-9.rst`) built the top again from its tree stage with the flow of
commit 7df0200, on the checkout and build of run clean-2 (`runs/clean-2.rst`,
a fresh clone of b010ba6 whose lane signed off byte-identical to runs lane-7
and clean-1). It is the run that a clean `make signoff` at cc2e83e or later
repeats:

- The ECO now repairs the four modes one after another and routes their
  changed nets once, keeping every other wire. On top-9 it took setup from
  -25.8 to +5.5 ps (SS) and hold from -11.3 to +9.2 ps (FF) and from -26.1 to
  +9.4 ps (SS), in one round of 44 minutes; the repairs held through the route
  within 0.6 ps. Endpoints that the hold repair leaves get delay buffers ahead
  of their pin (clean-2's -2.2 ps input paths).
- The lanes' clock pins moved -3.8 to +10.0 ps between the tree stage and the
  routed top, with no delay buffer after routing. The top's own registers
  spread 70.0 ps at the tree stage and 98.5 ps flat on the final top at SS,
  inside the 100 ps limit; route detours on single trunk nets move whole
  branches by up to 25 ps either way.
- The top's views are committed from this run (cc2e83e); the lane's were
  unchanged.
- Its sign-off did not finish: the machine was shut down during the top's
  drc check and the build was lost. Sign-off's ir check read the same
  3.47% and 3.68% as on top-8 (tool row); the own checks that had ended
  passed (flat skew 98.5 ps at SS).

Run clean-3, one `make signoff THREADS=8` from a fresh clone of cc2e83e with
an empty build folder and HOME, repeats that build end to end; it is
estimated at about 4 h 30 min.

## Targets and results

Lane figures come from sign-off's run on commit cc60e6c (run lane-7,
`runs/signoff.csv`); top figures from the final stage of run top-8 (flow at
commit ffc562a), the project's checks on it and the sign-off run on it; the
others from the run named in the row. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5%
OCV and the specification's uncertainty, and hold at the fast corner.
Figures of the top rest on the lane's timing views and on the typical-only
SRAM model, so they are estimates.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput | at least 576 Gb/s | 576.001 Gb/s | bench workload | met |
| Pilot path latency | at most 256 cycles | 243 cycles at the largest alignment | bench align | met |
| Cells, lane | 23,000 estimate (ceiling 69,000) | 25,526 synthesized, 28,207 routed | lane-7 | reported |
| Cells, top's own | 18,000 estimate (ceiling 54,000) | 44,295 synthesized, 57,563 routed | top-8 | over the estimate, under the ceiling |
| Lane sign-off, all modes | SIGNOFF PASS | SIGNOFF PASS, setup +10.5 ps, hold +4.2 ps | lane-7; again from a clean clone in clean-1 and clean-2 (same database) | met |
| Top sign-off, all modes | SIGNOFF PASS | SIGNOFF PASS: 29 passed; frozen, antenna, rebuilt, faults and record not applicable | top-8 | met |
| Top setup and hold | 0 | sign-off: setup +6.3 ps (SS), hold +6.8 ps (FF); flow, extracted: +6.3 ps, +6.1 ps; flat timing: +6.3 ps, +6.5 ps | top-8 | met |
| Lane utilization | 54% | 53.7% (core 194.832 x 48.6 um) | lane-7 | met |
| Block outline | 2:1 | 440.64 x 220.32 um | top-4 | met |
| Top channels | at most 12 um | 10.32 um widest, 4.3 um between lanes | top-8, `scripts/targets.sh` | met |
| Skew per domain | at most 100 ps | lane 48.4 ps; top clk_core flat on the routed, extracted block 89.3 ps at SS and 73.3 ps at FF (116.2 ps at SS before the patch stage); clk_apb 2.3 ps, tck 2.2 ps | lane-7, top-8 (`scripts/flat_timing.sh`) | met |
| Port registers near their mean | within 44.4 ps (5% of the period) | lane 36.5 ps; the top passes sign-off's clocks check in every mode and corner | lane-7, top-8 | met |
| Hold buffers | under 8% of cell area | lane 3.76%, top 6.19%, block 4.65% | top-8, `scripts/targets.sh` | met |
| SLVT share | at most 25% of cells | lane 4.85%, top 4.30%, block 4.66% | top-8, `scripts/targets.sh` | met |
| Static IR drop, top | 2.0% at the workload's power | at the bump map, flat with the lanes' own layouts: the top's own cells 1.76% VDD, 1.95% VSS; sign-off, which takes each lane's current at one node, 3.47% VDD, 3.68% VSS (1.96% and 1.94% fed along every M9 strap, as run top-8 was signed off) | top-8, `scripts/flat_ir.sh` | met flat; sign-off's reading is a tool row in `signoff/pending` |
| Standby power ratio | at most 18% | 13.66% (final netlists, typical corner, standard cells) | top-8, `scripts/standby_power.sh` | met |
| Scan chains | 32, each within 3% of the mean | 32 chains of 523 to 525 flops (mean 524.0) | top-8, `scripts/chain_balance.py` | met |
| Shift simulation | every chain | lane final netlist 8 of 8, block final netlist 32 of 32 | top-8, `scripts/shift_sim.sh` | met |
| BIST through the TAP on the final netlists | all 12 macros, the right macro for each stuck bit | 13 of 13 runs | top-8, `scripts/bist_sim.sh` | met |
| Four-state reset | no control output unknown | 2 of 2 cases on the final netlists (with a 900 s limit a case) | top-8, `scripts/reset_x.sh` | met |
| Scan data exception | proof or assertion | SE held at 0 on all 16,768 scan flops in func, capture and mbist, at 1 in shift | top-8, `scripts/scan_exception.sh` | met |
| Static IR drop, lane | 0.4% at the workload's power | 0.387% VDD, 0.377% VSS | lane-7, clean-2 | met |
| Static IR drop, top and lane | 3% per rail at 1.25 times the workload's power | flat at the bump map: 2.200% VDD, 2.435% VSS (1.760% and 1.948% at 1x); the top's flat worst and the lane's sign-off drop summed: 2.684% and 2.906%; with the lanes lumped as sign-off takes them, 4.29% and 4.52% flat, and 4.816% and 5.076% summed with sign-off's reading of the top | top-8 with lane-7 and clean-2, `scripts/flat_ir.sh` | met flat and summed; not met on sign-off's lumped reading (tool row) |
| Mutants | 85% of 30, 70% of 20 in control | lane 30/30 and 19/20; top 29/30 and 19/20 | sign-off's bench and mutants checks at commit 16c759b | met |
| Coverage | 90% of lines and branches | lane 100%, top 98.7% lines and 95.9% branches | CI | met |

## What is closed and what is open

Closed: the specification, interface, test description, integration notes
and review table in `doc/`; the full-size RTL of both levels (frozen); the
reference model and the self-checking testbench; mutants and coverage at
both levels, coverage also in CI; constraints for all four modes at both
levels; scan stitching in placement order with lockup latches, its STIL
description and the shift simulation that reads it; the lane from RTL to GDS
at 53.7% utilization with SIGNOFF PASS (run lane-7, and again from a clean
clone in runs clean-1 and clean-2); the top to GDS with SIGNOFF PASS in run top-8; the
hand-off views of both levels (`make views`, committed under `views/`, held
equal by sign-off's rebuilt check) and the check of the block's timing model
by use; the flat static drop at the bump map.

Open:
- One `make signoff` from a clean checkout that passes at both levels: run
  clean-3 (above). Runs clean-1 and clean-2 signed off the lane from clean
  clones, byte-identical to lane-7, but their tops stopped in the ECO; run
  top-9 built the top with the present flow but from three starts, and its
  sign-off did not finish (`runs/top-9.rst`).
- The ECO's router stops on pins without access point (DRT-1231) on the
  coarse registers' scan pins, about once an attempt; the stage takes those
  nets' wires up too and routes again (two retries, 17 minutes, on top-9).
  Pin access finds an access point for every pin, so the cause lies in the
  router's rip-up of kept nets beside its own violations and is not known.
- Tree balance: the lanes hold within -3.8 to +10.0 ps between the tree
  stage and the routed top (top-9), with no delay buffer after routing. The
  top's own registers spread 70.0 ps at the tree stage and 98.6 ps routed,
  1.5 ps inside the 100 ps limit: single trunk nets route 30% longer or
  shorter than the placement estimate and move whole branches by up to 25 ps.
  Balancing the top's branches on global-route parasitics in the tree stage
  is not done, and the steps of `flow/cts_top.tcl` after the tree builder
  have not been cut back. `doc/clock_tree.rst` gives each step's reason and
  whether its effect is still seen: one step is dormant (the delay of both
  trees for a late lane), and the early-register step narrowed the tree
  stage's spread (86.9 to 70.0 ps) without narrowing the routed one (85.7 ps
  on clean-2 without it, 98.6 ps on top-9 with it). The script's comment on
  clock-net resistance gives ohm/mm for ohm/um.
- Sign-off's ir check reads each lane's current at one node (tool row in
  `signoff/pending`); `scripts/flat_ir.sh` stands in. Top and lane summed at
  1.25 times the workload's power: 2.684% (VDD) and 2.906% (VSS) with the
  flat reading of the top, 4.816% and 5.076% with sign-off's lumped reading.
- The top's committed views (`views/cpr_top/`) come from run top-9; sign-off's
  rebuilt check compares them with clean-3's.
- Release 1.0 is not named. It waits for the top's sign-off from a clean
  run, and a release run fails on any open row, which the ir tool row is.
- Mutant survivors that are equivalent at the block's ports, and so have no
  test: the CIC's comb3 clock gate held open in `u_pilot_hi` (its register
  is read only at the strobe, so only power changes), the interpolator's
  reset held off (the priming samples flush the histories before the first
  output), and the lane's `bist_ce_q` held at 1 (the extra SRAM cycles fall
  where the controller overwrites or rereads the same word).

## Using the repository

Tools: the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make and
ImageMagick, with the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.

The test command is `scripts/ci.sh` (called by `.ci/run`). It runs the
function checks of both levels (with coverage and mutants), the reset and
BIST simulations with their failing cases, the lane flow through repair with
the flow check and its failing case, the floorplan and scan check and the
early sign-off of both levels, the top's with the lane's committed views, and
ends with a line `N passed, N failed`. The lane's flow and the top's
synthesis run beside the function checks; the whole takes about 16 minutes on
8 threads.

The ECO stage (`flow/eco.sh` driving `flow/eco.tcl`, `make lane-eco` or
`make top-eco`) runs on the routed database, one OpenROAD session for each
mode, since `read_sdc` adds to the constraints already read. It extracts the
wires, then repairs func, capture, mbist and shift in turn, each only where it
misses (slew and capacitance with the test controls released in the first
session, setup at the slow corner, hold at either corner), and routes only the
nets of the cells that the mode changed, keeping every other wire. Every mode
is then reported on the result, and a second round repairs what a report
still misses.

Flow targets, each restarting from the stage whose inputs changed:

    make lane-synth lane-scan lane-floorplan lane-pdn lane-taps lane-place lane-stitch lane-repair
    make lane-cts lane-route lane-eco lane-final lane-gds lane-abstract
    make top-synth top-scan top-floorplan top-pdn top-taps top-place top-stitch top-repair
    make top-cts top-route top-eco top-final top-gds top-ir
    make views stil block-model
    make lane-image top-image && scripts/small_picture.sh
    make ci-flow ci-flow-bad check-floorplan check-floorplan-top check-floorplan-bad
    make check-gds-bad top-cts-bad

`make signoff` builds both levels to GDS, signing off the lane beside the
top's flow, writes the views and STIL files, and runs `signoff run` on
`signoff/cpr_top.toml` beside the project's own checks (`scripts/signoff.sh`),
each also on its bad input:

| Check | Script | Make target |
|---|---|---|
| Scan shift through every chain | `scripts/shift_sim.sh` | |
| Chain balance | `scripts/chain_balance.py` | |
| Four-state reset | `scripts/reset_x.sh` | |
| BIST through the TAP, one stuck bit per SRAM | `scripts/bist_sim.sh` | |
| Flat timing, every mode at SS and FF, skew per domain | `scripts/flat_timing.sh` | `flat-timing` |
| Utilization, channels, hold-buffer area, SLVT share | `scripts/targets.sh` | `targets` |
| Standby power ratio | `scripts/standby_power.sh` | `standby-power` |
| SE held by each mode (proof of the scan data exception) | `scripts/scan_exception.sh` | `scan-exception` |
| Static drop of the whole block, flat, at the bump map | `scripts/flat_ir.sh` | `flat-ir` |
| Block timing model against the block's own timing | `scripts/block_model_check.sh` | `block-model` |
| STIL description traced from the final netlists (read by the shift simulation) | `scripts/stil.py` | `stil` |

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file |
| `sim/` | simulation models of the SRAM and the clock-gate cell |
| `model/`, `tb/` | reference model and testbench |
| `tests/` | own simulations; `tests/cases/` holds their inputs |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | Yosys and OpenROAD scripts, one for each stage |
| `designs/`, `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, production test, scan checks, design review, integration notes, the top's clock tree stage |
| `runs/` | run table, run records and layout pictures |
