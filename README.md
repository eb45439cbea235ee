# Luanda-CPR

Luanda-CPR is a pilot-tone laser phase-noise canceller for a 400G
digital-subcarrier coherent DSP. Each instance serves four 4.5 GBd
subcarriers: it takes four symbols per subcarrier and polarization in every
cycle (512 bits), estimates the laser phase from two pilot tones at the band
edges, interpolates it to each subcarrier by frequency and dispersion delay,
and returns the symbols derotated at 576 Gb/s. It is built on ASAP7 at
1.125 GHz as a block (`cpr_top`) with four copies of one hardened partition
(`cpr_lane`), 12 SRAMs (fakeram7_64x256), full scan, March C- memory BIST and
an IEEE 1149.1 TAP. Release 1.1 added the PHASE register (0x02C) and IDCODE
version 2 (0x2C9A0001) as an ECO on the routed release 1.0 block
(`doc/eco.rst`). Release 1.2 placed spare cells on both levels' routed
databases and swapped the threshold of one clock buffer to narrow the block's
`clk_core` spread (`doc/spares.rst`). Release 1.3 mends four function faults,
at the commit, turn-on, BIST-stop and core-reset boundaries, in the RTL of
both levels, and lays the mends out once as an ECO on the routed 1.2
databases (`doc/fix.rst`).

![cpr_top routed, release 1.3](runs/cpr_top_fix_routed.png)

The routed block of release 1.3 (run fix-2), with the supply straps hidden:
the top's logic at the west edge, the coarse SRAM pairs in the middle and the
four lanes stacked at the east edge. `runs/cpr_lane_fix_routed.png` shows the routed 1.3
lane, and `runs/cpr_top_spares.png` the 61 spare groups of release 1.2, which
release 1.3 leaves unused.

**Status: release 1.3's layout and views come from commit e518cd9, and the
figures below from run fix-2 on it. Run fix-2 (`runs/fix-2.rst`) laid the block out again, with a patch stage
that reuses released gates, and signed it off: SIGNOFF OPEN with 30 checks
passed and only `ir` open, as the tool row. The lane, rebuilt byte for byte,
keeps run fix-1's SIGNOFF PASS (`runs/fix-1.rst`). All 21 of the project's
own steps passed on the 1.3 databases. The block is not signed off, since
sign-off's `ir` check stays the tool row. One uninterrupted `make signoff` of
release 1.3 from a fresh clone has not been run.**

- The four mends and their directed cases are in `eco/1.3/`, laid out as an
  ECO on every layer (`doc/fix.rst`): the lane gained 169 cells (4 flops),
  the block 322, and the block reuses 258 released gates whose inputs alone
  changed. Both levels are frozen against release 1.2's pins, outline and
  placement. Only the changed nets were routed again, with every other wire
  kept, but the router moved neighbours' wires too (561 lane nets and 1,465
  block nets differ from release 1.2, within goals of 580 and 1,764).
  Release 1.2's spares stay unused.
- Every 1.3 stage checks its start database against release 1.2's sum, and
  the 1.3 lane rebuilt byte for byte (ca323e10...) each time the cones' or
  the patch stage's script changed.
- Releases 1.2 (commit c08a60e, run clean-7), 1.1 (commit 0ee3272,
  `runs/clean-4.rst`) and 1.0 (commit b0a9042, `runs/clean-3.rst`) keep
  their figures in their records. No release is tagged in the repository.

## Targets and results

Every figure comes from the 1.3 databases of commit e518cd9: the block's
sign-off and the project's own checks in run fix-2, the lane's sign-off in
run fix-1 on the same lane database, from sign-off's reports and
`runs/signoff.csv`, except where a row names another run. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainty,
and hold at the fast corner. Figures of the block rest on the lane's timing
views and on the typical-only SRAM model, so they are estimates.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Throughput | at least 576 Gb/s | 576 Gb/s | sign-off's bench, both levels | met |
| Pilot path latency | at most 256 cycles | 242 cycles at the largest alignment | sign-off's bench | met |
| Cells, lane | 23,000 estimate (ceiling 69,000) | 25,036 synthesized, 28,638 routed with 410 spares | sign-off, final stage | reported |
| Cells, top's own | 18,000 estimate (ceiling 54,000) | 44,497 synthesized, 58,715 routed with 1,024 spares | sign-off, final stage | over the estimate, under the ceiling |
| Lane sign-off, all modes | SIGNOFF PASS | SIGNOFF PASS, 30 passed | sign-off | met |
| Block sign-off, all modes | SIGNOFF PASS | SIGNOFF OPEN: 30 passed, `ir` open (tool row); antenna, faults and record not applicable | sign-off | open, tool row |
| The four function faults | each case fails on release 1.1's RTL and passes on 1.3's | align, enables, bist and resets runs pass on 1.3's RTL and netlists; each case failed on 1.1's RTL | sign-off's bench and gatesim, `eco/1.3/02-bench.patch` | met |
| Size of the change | lane at most 178 cells added and 580 nets rerouted; block 598 and 1,764 | lane 169 added, 148 removed, 561 rerouted; block 322 added, 293 removed, 66 resized, 20 moved, 1,465 rerouted | sign-off's frozen check and goals | met |
| Frozen against release 1.2 | pins, pin order, outline and placement kept | kept; the removed cells of the old cones (148 and 293) and the block's 20 resized and moved cells are the listed exceptions | sign-off's frozen check | met |
| Lane setup and hold | 0 | setup +10.2 ps (SS), hold +3.6 ps (FF) | sign-off | met |
| Block setup and hold | 0 | sign-off: setup +0.9 ps (SS), hold +2.9 ps (FF); flat timing: setup +0.9 ps in func, capture and mbist, hold +2.9 ps in every mode | sign-off, `scripts/flat_timing.sh` | met |
| Lane utilization | 54% plus or minus 2 points, spares counted | 54.2% | final stage, `scripts/targets.sh` | met |
| Block outline | 2:1, at most 97,100 um2 | 440.64 x 220.32 um, 97,082 um2 | sign-off's goals | met |
| Top channels | at most 12 um | 10.32 um widest | `scripts/targets.sh` | met |
| Skew per domain | at most 100 ps; the block aims at 95 ps for `clk_core` at SS | `clk_core` flat over top and lanes 84.1 ps (SS) and 59.4 ps (FF), inside one lane 48.5 ps; `clk_apb` 11.3 and 9.1 ps; `tck` 2.0 and 1.9 ps | `scripts/flat_timing.sh` | met |
| Port registers near their mean | within 44.4 ps (5% of the period) | both levels pass sign-off's clocks check in every mode and corner (lane 20 of 20, block 44 of 44 items) | sign-off | met |
| Hold buffers | under 8% of cell area | lane 3.72%, top 5.90%, block 4.53%, spare delay cells counted | `scripts/targets.sh` | met |
| SLVT share | at most 25% of cells | lane 4.78%, top 4.11%, block 4.55%, spares counted | `scripts/targets.sh` | met |
| Static IR drop, lane | 0.4% at the workload's power | 0.385% VDD, 0.375% VSS | sign-off | met |
| Static IR drop, block | 2.0% at the workload's power | flat at the bump map with the lanes' own layouts: 1.905% VDD, 1.962% VSS; sign-off, which takes each lane's current at one node: 3.453% VDD, 3.670% VSS | `scripts/flat_ir.sh`, sign-off | met flat; sign-off's reading is the tool row |
| Static IR drop, block | 3% per rail at 1.25 times the workload's power | flat 2.382% VDD, 2.453% VSS | `scripts/flat_ir.sh` | met flat |
| Standby power ratio | at most 18% | 13.56% (14.354 mW against 105.820 mW of standard cells, typical corner, final netlists) | `scripts/standby_power.sh` | met |
| Scan chains | 32, each within 3% of the mean | 32 chains of 523 to 539 flops (mean 526.7, limit 510.9 to 542.5); every scan flop off the chains is a spare by its pins | `scripts/chain_balance.py` | met |
| Shift simulation | every chain | lane final netlist 8 of 8, block final netlist 32 of 32, lengths and setup read from the STIL files | `scripts/shift_sim.sh` | met |
| BIST through the TAP on the final netlists | all 12 macros, the right macro for each stuck bit | 13 of 13 runs | `scripts/bist_sim.sh` | met |
| Four-state reset | no control output unknown | 2 of 2 cases on the final netlists | `scripts/reset_x.sh` | met |
| Scan data exception | proof or assertion | SE held at 0 on all 16,855 scan flops in func, capture and mbist, at 1 in shift; 324 spare flops exempted by their pins | `scripts/scan_exception.sh` | met |
| Block timing model | within bound of the block's own timing | 48 of 48 port figures on the 1.3 views | `scripts/block_model_check.sh` | met |
| Mutants | 85% of 30, 70% of 20 in control | lane 30/30 and 19/20; block 29/30 and 19/20 | sign-off's mutants check | met |
| Coverage | 90% of lines and branches | lane 100% and 100%; block 98.9% lines and 96.3% branches | sign-off's coverage check | met |
| Spare population (release 1.2) | about 1.5% of the lane's cells and 1.8% of the top's, every standard cell within about 30 um of a group | lane 410 cells in 26 groups, every cell within 28.1 um; top 1,024 cells in 61 groups, 7 of 57,627 cells 35.0 to 51.5 um from a group (run spare-2); unused by release 1.3 | `doc/spares.rst` | lane met; block not met for 7 cells (`signoff/pending`) |

## What is closed and what is open

Closed: the four function faults of release 1.1, mended in the RTL as
`eco/1.3/01-rtl.patch` at both levels where they occur (the weights load with
`relock`; the lane's segment counter takes `lane_on` four edges late; BIST
clears the coarse and fine valid lines; a handshake access raises no request
while the core-reset synchronizer shows the reset), each with a directed case
in the bench (`eco/1.3/02-bench.patch`) that fails on release 1.1's RTL and
passes on 1.3's; the mends laid out once on both levels as make stages on
release 1.2's databases (`flow/fix.mk`), which check their start databases
against the released sums, cut each changed cone at the routed nets that
already compute its inputs, reuse a released gate whose inputs alone change,
buffer the new loads by place behind a root buffer beside a released driver
and split the loads of a driver that cannot be sized; the block's flat
timing and its size goals; both levels' sign-off configurations with
the same limits, a frozen table against release 1.2, size goals and the 1.3
lane's views; the hand-off views of both 1.3 levels (`views/fix`), the STIL
files and the pictures; the documents' statements that the design
contradicted, and the outcomes that they left open; review findings H1 to H5
in `doc/design_review.rst`, H4 aside.

Open:
- The block is not signed off. Sign-off's `ir` check reads each lane's
  current at one node (3.453% VDD, 3.670% VSS against 2.0%, the same in runs
  fix-1 and fix-2), the tool row of `cpr_top`, `cpr_top_eco`,
  `cpr_top_spare` and `cpr_top_fix` in `signoff/pending`.
  `scripts/flat_ir.sh` stands in and passes.
- One uninterrupted `make signoff` of release 1.3 from a fresh clone has not
  been run. Run fix-2 built the 1.3 lane and block in one pass of the rules of
  commit e518cd9, on a build whose 1.0 to 1.2 databases a fresh clone had rebuilt
  byte for byte before run fix-1.
- 7 of the block's 57,627 released standard cells are 35.0 to 51.5 um from a
  spare group, against the plan's about 30 um (`spare_coverage` in
  `signoff/pending`), as in release 1.2.
- Release 1.3 was too large for the spares near its logic, so it took new
  sites, and how a flop added in metal joins a chain (finding H4) is still
  proved only by the method in the spare plan.
- The mutants checks leave three survivors that change nothing at the
  block's ports: the comb3 clock gate of `u_pilot_hi` held open and the
  interpolator's reset held off (both as in releases 1.1 and 1.2), and the
  core reset of the lane's `valid_align` held off, which the cleared
  `valid_tap` flushes within the reset's 8 cycles while `lane_on` stays 0.
- The late end of the `clk_core` spread (`coarse_active_reg`) and the
  release 1.0 flow's DRT-1231 stops stand as in release 1.2.

## Using the repository

Tools: the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make and
ImageMagick, with the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.

The test command is `scripts/ci.sh` (called by `.ci/run`). It runs the
function checks of release 1.0's lane and block and of release 1.3's lane and
block on the patched sources (with coverage and mutants), the reset and BIST
simulations of releases 1.0 and 1.3 with their failing cases, the lane flow
through repair with the flow check and its failing case, the floorplan and
scan check, and the early sign-off of the 1.0 lane and block and of the 1.3
lane and block with the committed views, and ends with a line `N passed, N
failed`. It took 13.1 minutes on 8 threads from a fresh clone of commit
bd6baf1 with an empty HOME, on an otherwise idle machine (21 of 21 passed). `make signoff THREADS=8` from a clean checkout should take
about 5 h on 15 cores, an estimate from the stage times of runs clean-7,
fix-1 and fix-2 that no single run has measured: releases 1.0 to 1.2 take
2 h 56 min, the 1.3 lane and its sign-off go on beside the top's flow, and
the 1.3 block takes about 1 h 20 min (of it 19 min to route the patch, 41 min
of timing repair and 13 min of the electrical stage), then its views, and
its sign-off beside the own checks about 35 min.

The ECO stage of release 1.0 (`flow/eco.sh` driving `flow/eco.tcl`, `make
lane-eco` or `make top-eco`) runs on the routed database, one OpenROAD
session for each mode, since `read_sdc` adds to the constraints already
read. It extracts the wires, then repairs func, capture, mbist and shift in
turn, each only where it misses, and routes only the nets of the cells that
the mode changed, keeping every other wire. The release 1.1 ECO
(`doc/eco.rst`) and release 1.3 (`doc/fix.rst`) reuse its route and repair
steps after their own patch stages.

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
    make spare-base spare-lane-place spare-lane-ties spare-lane-final spare-lane-gds spare-lane-abstract
    make spare-top-place spare-top-clock spare-top-ties spare-top-final spare-top-gds spare-views
    make spare-lane-image spare-top-image && scripts/small_picture.sh spares
    make spare-trial
    make fix-src fix-base fix-lane-synth fix-lane-cones fix-lane-patch fix-lane-route fix-lane-timing
    make fix-lane-final fix-lane-gds fix-lane-abstract fix-top-synth fix-top-cones fix-top-patch
    make fix-top-route fix-top-timing fix-top-electrical fix-top-final fix-top-gds fix-views
    make fix-lane-image fix-top-image && scripts/small_picture.sh fix

`make signoff` builds release 1.0 to GDS, the release 1.1 ECO on the routed
top and release 1.2 on both levels, then release 1.3: it builds the 1.3 lane
in `build/cpr_lane_fix` and signs it off beside the top's flow, checks both
1.2 databases against their released sums, builds the 1.3 block in
`build/cpr_top_fix`, writes the views, STIL files and pictures from the 1.3
databases, and runs `signoff run` on `signoff/cpr_top_fix.toml` beside the
project's own checks (`scripts/signoff.sh`), each also on its bad input.
`LANE_DIR` and `TOP_DIR` name the folders that the own checks read; make sets
them to the 1.3 folders. `build/cpr_lane` stays release 1.0's, since every
stage of the 1.0 top hashes its abstract.

The sign-off configurations of releases 1.1 and 1.2
(`signoff/cpr_top_eco.toml`, `signoff/cpr_lane_spare.toml`,
`signoff/cpr_top_spare.toml`), their views (`views/cpr_top`, `views/spare`,
`make views spare-views`), the 1.2 spare maps and `make spare-trial` stay in
the tree outside `make signoff` and CI. They last ran, as the release's, in
run clean-7 at commit 2104f31.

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
| `eco/` | release 1.1 as patches to RTL, bench, model and own tests, applied by `make eco-src` to a copy; `eco/1.3/` release 1.3's patches to RTL, bench and model, applied after them by `make fix-src` |
| `sim/` | simulation models of the SRAM and the clock-gate cell |
| `model/`, `tb/` | reference model and testbench |
| `tests/` | own simulations; `tests/cases/` holds their inputs |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | Yosys and OpenROAD scripts, one for each stage, the ECO's (`eco_*`), release 1.2's (`spare_*`, `spare.mk`) and release 1.3's (`fix_*`, `fix.mk`) |
| `views/` | hand-off views: `views/fix` of release 1.3; `views/cpr_lane` of release 1.0, `views/cpr_top` of release 1.1 and `views/spare` of release 1.2 |
| `designs/`, `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, production test, scan checks, design review, integration notes, the top's clock tree stage, the release 1.1 ECO, the spare plan, the release 1.3 fix |
| `runs/` | run table, run records and layout pictures |
