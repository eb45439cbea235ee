# Luanda-CPR

Luanda-CPR is a pilot-tone laser phase-noise canceller for a 400G
digital-subcarrier coherent DSP. Each instance serves four 4.5 GBd
subcarriers: it takes four symbols per subcarrier and polarization in every
cycle (512 bits), estimates the laser phase from two pilot tones at the band
edges, interpolates it to each subcarrier by frequency and dispersion delay,
and returns the symbols derotated at 576 Gb/s. It is built on ASAP7 at
1.125 GHz as a block (`cpr_top`) with four copies of one hardened partition
(`cpr_lane`), 12 SRAMs (fakeram7_64x256), full scan, March C- memory BIST and
an IEEE 1149.1 TAP. Release 1.1 adds the PHASE register (0x02C), which holds
both pilot phases as the core captured them with STATUS, and IDCODE version 2
(0x2C9A0001). It is made as an ECO on the routed release 1.0 block
(`doc/eco.rst`).

![cpr_top routed, release 1.1](runs/cpr_top_eco_routed.png)

The block of release 1.1 as routed in run clean-4 (supply straps hidden):
pilot path in the west, the coarse SRAM pairs in the middle, the four lanes,
placed by their abstracts, on the east side. `runs/cpr_top_routed.png` shows
release 1.0 from run clean-3.

**Status: release 1.1 is commit 0ee3272. The lane is signed off. The block
is not, because one sign-off item stays open as a fault of the command.**
Run clean-4 (`runs/clean-4.rst`) built everything from an empty build folder
and HOME in a fresh clone, in two parts:

- Release 1.0 from commit f035be6 in 2 h 25 min, byte for byte as in runs
  clean-3 and top-9 (`cpr_top/final.odb` sha256 071a1b87...,
  `cpr_lane/final.odb` 9908bc8a...).
- `make signoff THREADS=8` at commit 8ca4131 in the same build, 1 h 38 min.
  It found release 1.0 built, since no input of its stages differs between
  the two commits, signed off the lane, made the ECO in 29 min, wrote the
  views and STIL files and ran the ECO's sign-off with the own checks.

What it gave:

- `cpr_lane`: SIGNOFF PASS (29 checks).
- `cpr_top_eco`, the ECO's sign-off configuration: in the run, 29 checks passed, `rebuilt`
  failed because the committed block views were still release 1.0's, and
  `ir` was open. The views were committed from the run (commit 664c9ad), and
  the whole configuration ran again on the same build: SIGNOFF OPEN, 30
  passed, only `ir` open, the tool row in `signoff/pending`.
- The ECO's `final.odb` (sha256 c4ad4477...) is byte-identical to that of
  trial 3 in run eco-1, which ran the same scripts by hand.
- The ECO adds 714 cells (626 gates, 71 flops, two lockup latches and 15
  buffers), removes 168, moves or resizes none and reroutes 1,370 nets,
  within its goals of 750 and 1,500. No mode missed after the route, so the
  timing stage changed nothing. The router met no pin without access.
- All 20 own checks passed on the ECO's database, each bad case failing as
  it should. Standby power and its bad case failed in the run, because the
  release 1.1 bench needs the SRAM model's probe package, which the script
  did not define. The script was fixed (commit 932b8fe) and both were run
  again on the same build and passed.

After 8ca4131 the commits add the block views and figures from the run, the
standby power script's fix, the ECO's picture target, the run records and
documents. No input of a flow stage changed. Release 1.0 is commit b0a9042,
with the figures of run clean-3 in `runs/clean-3.rst`. No release is tagged
in the repository.

## Targets and results

Every figure comes from run clean-4 on the ECO's database for the block and
on the unchanged lane: sign-off's reports and `runs/signoff.csv`, and the
project's own checks on the same build, except where a row names another
run. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the
specification's uncertainty, and hold at the fast corner. Figures of the
block rest on the lane's timing views and on the typical-only SRAM model, so
they are estimates.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Throughput | at least 576 Gb/s | 576 Gb/s | sign-off's bench, both levels | met |
| Pilot path latency | at most 256 cycles | 242 cycles at the largest alignment | sign-off's bench | met |
| Cells, lane | 23,000 estimate (ceiling 69,000) | 25,526 synthesized, 28,207 routed | sign-off, `scripts/targets.sh` | reported |
| Cells, top's own | 18,000 estimate (ceiling 54,000) | 43,790 synthesized, 57,662 routed | sign-off, final stage | over the estimate, under the ceiling |
| Lane sign-off, all modes | SIGNOFF PASS | SIGNOFF PASS, 29 passed | sign-off | met |
| Block sign-off, all modes | SIGNOFF PASS | SIGNOFF OPEN: 30 passed, `ir` open (tool row); antenna, faults and record not applicable. This is the run again after the views were committed; in the run itself `rebuilt` failed on release 1.0's views | sign-off | open, tool row |
| ECO size | at most 750 cells added and 1,500 nets rerouted (`signoff/cpr_top_eco.toml`) | 714 added, 168 removed, 0 moved or resized, 1,370 nets rerouted | sign-off's frozen check and goals | met |
| Frozen against release 1.0 | pins, pin order, outline and placement kept | kept; the 168 removed cells are the listed exceptions | sign-off's frozen check | met |
| Lane setup and hold | 0 | setup +10.5 ps (SS), hold +4.2 ps (FF) | sign-off | met |
| Block setup and hold | 0 | sign-off: setup +5.2 ps (SS), hold +3.4 ps (FF); flat timing: setup +5.2 ps in func, capture and mbist, hold +3.4 ps in every mode | sign-off, `scripts/flat_timing.sh` | met |
| Lane utilization | 54% | 53.7% (core 194.832 x 48.6 um) | `scripts/targets.sh` | met |
| Block outline | 2:1, at most 97,100 um2 | 440.64 x 220.32 um, 97,082 um2 | sign-off's goals | met |
| Top channels | at most 12 um | 10.32 um widest | `scripts/targets.sh` | met |
| Skew per domain | at most 100 ps | `clk_core` flat over top and lanes 99.2 ps (SS) and 60.4 ps (FF), inside one lane 48.4 ps; `clk_apb` 10.9 and 8.5 ps; `tck` 1.9 ps | `scripts/flat_timing.sh` | met, 0.8 ps inside at SS; 0.7 ps wider than release 1.0 (see open items) |
| Port registers near their mean | within 44.4 ps (5% of the period) | both levels pass sign-off's clocks check in every mode and corner (lane 20 of 20, block 44 of 44 items) | sign-off | met |
| Hold buffers | under 8% of cell area | lane 3.76%, top 5.94%, block 4.56% | `scripts/targets.sh` | met |
| SLVT share | at most 25% of cells | lane 4.85%, top 4.16%, block 4.62% | `scripts/targets.sh` | met |
| Static IR drop, lane | 0.4% at the workload's power | 0.387% VDD, 0.377% VSS | sign-off | met |
| Static IR drop, block | 2.0% at the workload's power | flat at the bump map with the lanes' own layouts: 1.914% VDD, 1.971% VSS; sign-off, which takes each lane's current at one node: 3.47% VDD, 3.68% VSS | `scripts/flat_ir.sh`, sign-off | met flat; sign-off's reading is the tool row |
| Static IR drop, block and lane | 3% per rail at 1.25 times the workload's power | flat block 2.393% VDD, 2.464% VSS; with the lane's own sign-off drop at 1.25 times added, 2.877% and 2.935% | `scripts/flat_ir.sh`, sign-off | met flat and summed; not met on sign-off's lumped reading (tool row) |
| Standby power ratio | at most 18% | 13.57% (14.343 mW against 105.668 mW of standard cells, typical corner, final netlists) | `scripts/standby_power.sh`, run again after its fix | met |
| Scan chains | 32, each within 3% of the mean | 32 chains of 523 to 538 flops (mean 526.2, limit 510.4 to 542.0) | `scripts/chain_balance.py` | met |
| Shift simulation | every chain | lane final netlist 8 of 8, block final netlist 32 of 32, lengths and setup read from the STIL files | `scripts/shift_sim.sh` | met |
| BIST through the TAP on the final netlists | all 12 macros, the right macro for each stuck bit | 13 of 13 runs | `scripts/bist_sim.sh` | met |
| Four-state reset | no control output unknown | 2 of 2 cases on the final netlists; IDCODE reads 2C9A0001 and PHASE 0 after reset | `scripts/reset_x.sh` | met |
| Scan data exception | proof or assertion | SE held at 0 on all 16,839 scan flops in func, capture and mbist, at 1 in shift | `scripts/scan_exception.sh` | met |
| Block timing model | within bound of the block's own timing | 48 of 48 port figures | `scripts/block_model_check.sh` | met |
| Mutants | 85% of 30, 70% of 20 in control | lane 30/30 and 19/20 (run clean-4); block 29/30 and 19/20 | sign-off's mutants check | met |
| Coverage | 90% of lines and branches | lane 100% and 100%; block 98.7% lines and 95.9% branches | sign-off's coverage check | met |

## What is closed and what is open

Closed: release 1.1's change as patches in `eco/` on the frozen 1.0 sources,
with the specification, interface and test documents, the reference model
and the bench that checks PHASE in the workload and around every reset, and
IDCODE 2; the ECO as make stages on the routed 1.0 top, which keep every
released cell in place and every other wire; its own sign-off configuration
with the same limits, a frozen table and size goals, and an `equiv` proof
against the resynthesized RTL; one run that rebuilt release 1.0 byte for byte
and made the ECO, the views and STIL files from it, with every own check
passing on the ECO's database; the hand-off views of the block from the ECO
(`views/cpr_top`, held equal by sign-off's rebuilt check); the lane, signed
off and unchanged; CI on both releases' sources.

Open:
- The block is not signed off. Sign-off's `ir` check reads each lane's
  current at one node (3.47% VDD, 3.68% VSS against 2.0% on clean-4), which
  is the tool row in `signoff/pending` for `cpr_top` and `cpr_top_eco`.
  `scripts/flat_ir.sh` stands in and passes (table above).
- The ECO widened the flat `clk_core` spread at SS from 98.5 to 99.2 ps,
  still 0.8 ps inside the limit. The new flops hang on leaves whose registers
  arrive near the median (392.5 ps) and are not at either end. Both ends
  moved later: `coarse_active_reg` by 1.0 ps and `u_pilot_lo.cic_i[9]_reg`
  by 0.5 ps. On the path to `coarse_active_reg` the trunk nets' capacitance
  rose by 0.3 to 0.7 fF with no change to their own wires, from new and
  rerouted signal wires beside them. The ECO does not keep new wires away
  from the tree's trunk.
- The comb3 clock-gate mutant in `u_pilot_hi` (gate held open) still
  survives. The extra clock pulses reload `history_sum` with the value that
  it holds, so no port or register differs, and sign-off's mutant runs
  reject a bench that reaches into the design, where an assertion on the
  gate's enable would have to look. The interpolator's reset mutant stays
  listed for the reason given in release 1.0. The lane's `bist_ce_q` mutant
  now has a test in the release 1.1 bench: it counts each SRAM's reads and
  writes in a March C- run (320 each) and fails with the mutant (328 reads).
  The lane's own sign-off keeps the frozen bench, so that count is judged
  only in the block's bench runs and by hand on the mutant.
- The release 1.0 flow's timing ECO still stops twice on DRT-1231 (run
  clean-4 as clean-3, 15 minutes). The release 1.1 ECO's route met no such
  stop in three trials and in clean-4, so its cause was not looked for
  again. The release 1.0 items on the top's branch balance and the tree
  stage's steps stand as written in `runs/clean-3.rst` and
  `doc/clock_tree.rst`.

## Using the repository

Tools: the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make and
ImageMagick, with the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.

The test command is `scripts/ci.sh` (called by `.ci/run`). It runs the
function checks of the lane, of release 1.0's block and of release 1.1 on
its patched sources (with coverage and mutants), the reset and BIST
simulations of both releases with their failing cases, the lane flow
through repair with the flow check and its failing case, the floorplan and
scan check and the early sign-off of the lane and of both releases of the
block, with the lane's committed views, and ends with a line
`N passed, N failed`. It took 11.3 minutes on 8 threads from a fresh clone of
commit 5ea097f with an empty HOME (19 of 19 passed), and 19.6 minutes from
commit 8ca4131 beside a sign-off run on the same machine. `make signoff THREADS=8` from a clean checkout takes about
4 h on 15 cores (run clean-4: 2 h 25 min to release 1.0's GDS, then 1 h 38
min for the lane's sign-off, the ECO, the views and the block's sign-off with
the own checks).

The ECO stage of release 1.0 (`flow/eco.sh` driving `flow/eco.tcl`, `make
lane-eco` or `make top-eco`) runs on the routed database, one OpenROAD
session for each mode, since `read_sdc` adds to the constraints already
read. It extracts the wires, then repairs func, capture, mbist and shift in
turn, each only where it misses, and routes only the nets of the cells that
the mode changed, keeping every other wire. The release 1.1 ECO
(`doc/eco.rst`) reuses its route and repair steps after its own patch stage.

Flow targets, each restarting from the stage whose inputs changed:

    make lane-synth lane-scan lane-floorplan lane-pdn lane-taps lane-place lane-stitch lane-repair
    make lane-cts lane-route lane-eco lane-final lane-gds lane-abstract
    make top-synth top-scan top-floorplan top-pdn top-taps top-place top-stitch top-repair
    make top-cts top-route top-eco top-final top-gds top-ir
    make views stil block-model
    make lane-image top-image && scripts/small_picture.sh
    make ci-flow ci-flow-bad check-floorplan check-floorplan-top check-floorplan-bad
    make check-gds-bad top-cts-bad
    make eco-src eco-synth eco-cones eco-patch eco-route eco-timing eco-final eco-gds
    make eco-routed-image && scripts/small_picture.sh routed

`make signoff` builds release 1.0 to GDS, signing off the lane beside the
top's flow, makes the release 1.1 ECO on the routed top (`make eco-gds`),
writes the views and STIL files from the ECO's database, and runs
`signoff run` on `signoff/cpr_top_eco.toml` beside the project's own checks
on the ECO's database (`scripts/signoff.sh`), each also on its bad input:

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
| `rtl/` | RTL of release 1.0, one module per file (frozen) |
| `eco/` | release 1.1 as patches to RTL, bench, model and own tests, applied by `make eco-src` to a copy |
| `sim/` | simulation models of the SRAM and the clock-gate cell |
| `model/`, `tb/` | reference model and testbench |
| `tests/` | own simulations; `tests/cases/` holds their inputs |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | Yosys and OpenROAD scripts, one for each stage, and the ECO's (`eco_*`) |
| `designs/`, `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, production test, scan checks, design review, integration notes, the top's clock tree stage, the release 1.1 ECO |
| `runs/` | run table, run records and layout pictures |
