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

The block as routed in run clean-3 (supply straps hidden): pilot path in the
west, the coarse SRAM pairs in the middle, the four lanes, placed by their
abstracts, on the east side. `runs/cpr_top_placed.png` shows it as placed in
runs top-4 and top-5.

**Status: release 1.0. The lane is signed off; the top is not, because one
sign-off item stays open as a fault of the command.** Run clean-3
(`runs/clean-3.rst`) is one `make signoff THREADS=8` from a fresh clone of
commit cc2e83e, with an empty build folder and HOME. It built both levels to
GDS, ECOs included, with their views and STIL files, in 2 h 37 min 48 s:

- `cpr_lane`: SIGNOFF PASS (29 checks), byte-identical to runs lane-7,
  clean-1 and clean-2.
- `cpr_top`: SIGNOFF OPEN. 29 checks passed and only `ir` is open. Sign-off
  takes each lane's whole current at one node and reads 3.47% (VDD) and
  3.68% (VSS) against the top's 2.0%. This is the tool row in
  `signoff/pending`. The project's flat check (`scripts/flat_ir.sh`), which
  spreads each lane's current over its own layout, stands in and passes.
- All 20 of the project's own checks passed, each bad case failing as it
  should.
- The top's `final.odb` is byte-identical to that of run top-9, which built
  the same flow in three starts, so the flow repeats exactly at a pinned
  thread count.

The ECO repairs the four modes in turn and routes only the nets of the cells
that it changed, keeping every other wire. It took the routed top from
-25.8 ps of setup and -11.3 ps of hold to +5.5 ps and +9.2 ps, and the route
moved no repaired path by more than 0.6 ps. The lanes' clock pins moved -4.2
to +9.6 ps between the tree stage and the final top, with no delay buffer
after routing. Release 1.0 is commit b0a9042, tagged `v1.0`. The commits after
cc2e83e change only documents and run records, so a clean `make signoff`
there gives the figures below.

## Targets and results

Every figure comes from run clean-3 (commit cc2e83e): sign-off's reports and
`runs/signoff.csv` for both levels, and the project's own checks on the same
build, except where a row names another run. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainty, and hold
at the fast corner. Figures of the top rest on the lane's timing views and on
the typical-only SRAM model, so they are estimates.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Throughput | at least 576 Gb/s | 576 Gb/s | sign-off's bench, both levels | met |
| Pilot path latency | at most 256 cycles | 243 cycles at the largest alignment | sign-off's bench | met |
| Cells, lane | 23,000 estimate (ceiling 69,000) | 25,526 synthesized, 28,207 routed | sign-off, `scripts/targets.sh` | reported |
| Cells, top's own | 18,000 estimate (ceiling 54,000) | 44,283 synthesized, 57,116 routed | sign-off, final stage | over the estimate, under the ceiling |
| Lane sign-off, all modes | SIGNOFF PASS | SIGNOFF PASS, 29 passed; `--release` PASS, 30 passed | sign-off | met |
| Top sign-off, all modes | SIGNOFF PASS | SIGNOFF OPEN: 29 passed, `ir` open (tool row); frozen, antenna, faults and record not applicable; `--release`: SIGNOFF FAIL on `ir` alone, 30 passed | sign-off | open, tool row |
| Lane setup and hold | 0 | setup +10.5 ps (SS), hold +4.2 ps (FF) | sign-off | met |
| Top setup and hold | 0 | sign-off: setup +5.5 ps (SS), hold +4.1 ps (FF, shift) and +7.6 ps (func); flat timing: +5.5 ps, +5.0 ps (func), +4.1 ps (shift) | sign-off, `scripts/flat_timing.sh` | met |
| Lane utilization | 54% | 53.7% (core 194.832 x 48.6 um) | `scripts/targets.sh` | met |
| Block outline | 2:1, at most 97,100 um2 | 440.64 x 220.32 um, 97,082 um2 | sign-off's goals | met |
| Top channels | at most 12 um | 10.32 um widest | `scripts/targets.sh` | met |
| Skew per domain | at most 100 ps | `clk_core` flat over top and lanes 98.5 ps (SS) and 60.1 ps (FF), inside one lane 48.4 ps; `clk_apb` 2.6 and 2.8 ps; `tck` 1.9 ps | `scripts/flat_timing.sh` | met, 1.5 ps inside at SS |
| Port registers near their mean | within 44.4 ps (5% of the period) | both levels pass sign-off's clocks check in every mode and corner (lane 20 of 20, top 44 of 44 items) | sign-off | met |
| Hold buffers | under 8% of cell area | lane 3.76%, top 5.99%, block 4.58% | `scripts/targets.sh` | met |
| SLVT share | at most 25% of cells | lane 4.85%, top 4.20%, block 4.63% | `scripts/targets.sh` | met |
| Static IR drop, lane | 0.4% at the workload's power | 0.387% VDD, 0.377% VSS | sign-off | met |
| Static IR drop, top | 2.0% at the workload's power | flat at the bump map with the lanes' own layouts: 1.917% VDD, 1.972% VSS; sign-off, which takes each lane's current at one node: 3.466% VDD, 3.684% VSS | `scripts/flat_ir.sh`, sign-off | met flat; sign-off's reading is the tool row |
| Static IR drop, top and lane | 3% per rail at 1.25 times the workload's power | flat block 2.396% VDD, 2.465% VSS; the flat worst and the lane's sign-off drop summed 2.880% and 2.937%; with sign-off's lumped top reading summed 4.816% and 5.076% | `scripts/flat_ir.sh`, sign-off | met flat and summed; not met on sign-off's lumped reading (tool row) |
| Standby power ratio | at most 18% | 13.50% (14.260 mW against 105.608 mW of standard cells, typical corner, final netlists) | `scripts/standby_power.sh` | met |
| Scan chains | 32, each within 3% of the mean | 32 chains of 523 to 525 flops (mean 524.0) | `scripts/chain_balance.py` | met |
| Shift simulation | every chain | lane final netlist 8 of 8, block final netlist 32 of 32, lengths and setup read from the STIL files | `scripts/shift_sim.sh` | met |
| BIST through the TAP on the final netlists | all 12 macros, the right macro for each stuck bit | 13 of 13 runs | `scripts/bist_sim.sh` | met |
| Four-state reset | no control output unknown | 2 of 2 cases on the final netlists (with a 900 s limit a case) | `scripts/reset_x.sh` | met |
| Scan data exception | proof or assertion | SE held at 0 on all 16,768 scan flops in func, capture and mbist, at 1 in shift | `scripts/scan_exception.sh` | met |
| Block timing model | within bound of the block's own timing | 48 of 48 port figures | `scripts/block_model_check.sh` | met |
| Mutants | 85% of 30, 70% of 20 in control | lane 30/30 and 19/20; top 29/30 and 19/20 | sign-off's mutants check | met |
| Coverage | 90% of lines and branches | lane 100% and 100%, top 98.7% lines and 95.9% branches | sign-off's coverage check | met |

## What is closed and what is open

Closed: the specification, interface, test description, integration notes,
clock tree notes and review table in `doc/`; the full-size RTL of both
levels (frozen); the reference model and the self-checking testbench;
mutants and coverage at both levels, coverage also in CI; constraints for all
four modes at both levels; scan stitching in placement order with lockup
latches, its STIL description and the shift simulation that reads it; one
`make signoff` from a clean checkout that builds both levels to GDS, ECOs
included, in 2 h 38 min (run clean-3); the lane from RTL to GDS at 53.7%
utilization with SIGNOFF PASS, and SIGNOFF PASS under `--release`; the top
from RTL to GDS with every sign-off check but `ir` passing; the ECO stage
that routes only what it changed; the lanes' clock balance without a delay
buffer after routing; the hand-off views of both levels (`make views`,
committed under `views/`, held equal by sign-off's rebuilt check at both
levels) and the check of the block's timing model by use; the flat static
drop at the bump map; every own check of the project.

Open:
- The top is not signed off. Sign-off's `ir` check reads each lane's current
  at one node (3.466% VDD, 3.684% VSS against 2.0%), which is the tool row
  in `signoff/pending`. `scripts/flat_ir.sh` stands in: 1.917% and 1.972%
  at the workload's power, and top and lane summed at 1.25 times the power
  2.880% and 2.937% against 3%. Summed with sign-off's lumped reading, the
  figures are 4.816% and 5.076%. For the same reason the top's
  `signoff run --release` fails, since a release allows no open item.
- The ECO's router stops on pins without access point (DRT-1231) on two
  scan pins of the coarse line's registers, one per attempt. The stage then
  takes those nets' wires up too and routes again, which cost 15.1 minutes
  in run clean-3. Pin access finds an access point for every pin, so the
  cause lies in the router's rip-up of kept nets beside its own violations
  and is not known.
- Tree balance on the top's own branches. The top's registers spread 70.0 ps
  at the tree stage and 98.6 ps once routed, so `clk_core` is 1.5 ps inside
  its 100 ps limit. Single trunk nets route longer or shorter than the
  placement estimate and move whole branches by up to 25 ps, and the worst
  setup path (+5.5 ps) is captured 69.8 ps early behind the CORDIC's
  iteration gate, whose leaves routed 28 ps earlier than estimated. Balancing
  the branches on routed delays in the tree stage is not done.
- The steps of `flow/cts_top.tcl` after the tree builder have not been cut
  back. `doc/clock_tree.rst` gives each step's reason and whether its effect
  is still seen. One step is dormant and kept as a guard (the delay of both
  trees for a late lane). The early-register step narrowed the tree stage's
  spread (86.9 to 70.0 ps), but the routed spread was 85.7 ps on clean-2
  without it and 98.6 ps on clean-3 with it. Neither routed end is the
  register that it delays, so the difference comes from branches that route
  long or short, not from the step itself. The script's comment on
  clock-net resistance gives ohm/mm for ohm/um. The flow was kept unchanged
  so that the release repeats run clean-3.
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
synthesis run beside the function checks; the whole took 11 minutes on 8
threads from a fresh clone of b0a9042 with an empty HOME (13 of 13 passed).
`make signoff THREADS=8` takes about 2 h 40 min on 15 cores (run clean-3).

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
