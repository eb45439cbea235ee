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
(`doc/eco.rst`). Release 1.2 changes no function: it places spare cells on
both levels' routed databases, so that the next fix can be made in the metal
and via layers alone, and swaps the threshold of one clock buffer to narrow
the block's `clk_core` spread (`doc/spares.rst`).

![cpr_top spare map, release 1.2](runs/cpr_top_spares.png)

The block of release 1.2 with its 61 spare groups marked (the control groups
around the APB registers, the configuration, the TAP and the BIST controller,
the coverage grid and three channel groups), drawn from run spare-2.
`runs/cpr_lane_spares.png` shows the lane's 26 groups,
`runs/cpr_top_eco_routed.png` the routed block of release 1.1.

**Status: release 1.2 is commit c08a60e, which adds channel groups to the
block's spares (`runs/spare-2.rst`). One uninterrupted `make signoff` of its
stage inputs from a fresh clone, run clean-7 of commit 2104f31
(`runs/clean-7.rst`), gave the lane SIGNOFF PASS and the block SIGNOFF OPEN
with only `ir`, the tool row, open. The block is not signed off, because that
one sign-off item stays open as a fault of the command.**

- Run clean-7 is one uninterrupted `make signoff THREADS=8` from a fresh
  clone with an empty build folder and HOME, of commit 2104f31: commit
  c08a60e with later commits that change only documentation (README, `doc/`
  and `runs/`), so every stage input and committed view is that of c08a60e. It exited 0 in
  3 h 55 min, and every `final.odb` is byte for byte as built before: release
  1.0 071a1b87... and 9908bc8a..., release 1.1 c4ad4477..., the 1.2 lane
  4eba7b0e... and the 1.2 block 583f9f6c... (that of run spare-2).
- Run spare-2 (`runs/spare-2.rst`) built the same commit's 1.2 lane and block
  in a working build and holds the cause of the channel groups and the
  metal-only trial.
- Run clean-6 (`runs/clean-6.rst`) ran the same path uninterrupted for
  commit 4479b8c, the form of release 1.2 before the channel groups.

What run clean-7 gave on release 1.2:

- `cpr_lane` of release 1.2: SIGNOFF PASS (30 checks), with the spares'
  latches allowed by name and the spare flops and latches listed as the
  frozen clock tree's exceptions.
- `cpr_top_spare`, the 1.2 block: SIGNOFF OPEN, 30 checks passed and `ir`
  open as the tool row in `signoff/pending` (3.4659% VDD and 3.6837% VSS with
  each lane's current at one node). `rebuilt` passed on the committed 1.2
  views and frozen table, and `levels` on the lane's report of the same run.
- The 21 own steps passed on the 1.2 databases with the 1.2 lane, each bad
  case failing as it should.
- The spares reach every standard cell of the block within 30 um but 7 (505
  before the channel groups), which stand in the channels between the lanes
  with no free site within 30 um.
- The block's flat `clk_core` spread at SS is 82.8 ps (57.9 ps at FF), down
  from 99.2 ps in release 1.1, with one clock buffer's threshold swapped, and
  setup rose from +5.2 to +7.1 ps.

Release 1.2's first form, commit d3d9f21 without channel groups, was built by
run clean-5 in two parts (`runs/clean-5.rst`) and, as commit 4479b8c, by
run clean-6 in one. Releases 1.1 (commit 0ee3272)
and 1.0 (commit b0a9042) keep their figures in `runs/clean-4.rst` and
`runs/clean-3.rst`. No release is tagged in the repository.

## Targets and results

Every figure comes from run clean-7 on the 1.2 databases of both levels:
sign-off's reports and `runs/signoff.csv`, and the project's own checks on the
same build, except where a row names another run. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainty,
and hold at the fast corner. Figures of the block rest on the lane's timing
views and on the typical-only SRAM model, so they are estimates.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Throughput | at least 576 Gb/s | 576 Gb/s | sign-off's bench, both levels | met |
| Pilot path latency | at most 256 cycles | 242 cycles at the largest alignment | sign-off's bench | met |
| Cells, lane | 23,000 estimate (ceiling 69,000) | 25,526 synthesized, 28,617 routed with 410 spares | sign-off, `scripts/targets.sh` | reported |
| Cells, top's own | 18,000 estimate (ceiling 54,000) | 43,790 synthesized, 58,686 routed with 1,024 spares | sign-off, final stage | over the estimate, under the ceiling |
| Lane sign-off, all modes | SIGNOFF PASS | SIGNOFF PASS, 30 passed | sign-off | met |
| Block sign-off, all modes | SIGNOFF PASS | SIGNOFF OPEN: 30 passed, `ir` open (tool row); antenna, faults and record not applicable | sign-off | open, tool row |
| Spare population | about 1.5% of the lane's cells and 1.8% of the top's, every standard cell within about 30 um of a group | lane 410 cells (1.45%) in 26 groups, every cell within 28.1 um; top 1,024 cells (1.78%) in 61 groups (3 of them channel groups without flops), 7 of 57,627 cells 35.0 to 51.5 um from a group, with no free site within 30 um of them (run spare-2) | `flow/spare_place.tcl`, `scripts/spare_room.py`, `doc/spares.rst` | lane met; block not met for 7 cells (`signoff/pending`) |
| APB region's fix | at least a 16-bit readable register with read path and chain links | 10 control groups: 20 flops, 20 AO22, 20 AO21, 10 lockup latches, 20 delay cells | `doc/spares.rst` | met by count; not yet wired (release 1.3) |
| Size of the change | lane at most 420 cells added and 60 nets rerouted; block 1,080 and 150 | lane 410 and 52; block 1,024 added, 1 resized, 0 moved or removed, 122 rerouted | sign-off's frozen check and goals | met |
| Frozen against the released databases | pins, pin order, outline, placement and clock tree kept | kept; the spare flops and latches and the swapped buffer are the listed exceptions | sign-off's frozen check | met |
| Released wires | none changed | 0 of 28,428 lane nets and 0 of 60,119 block nets changed | the tie stage's comparison | met |
| Metal-only fix on the spares | trial with the base layers kept | a spare flop and XOR wired as a toggle, 4 nets routed, sign-off's frozen check passed with `base_layers` (run spare-2) | `make spare-trial` | shown |
| Lane setup and hold | 0 | setup +10.5 ps (SS), hold +4.2 ps (FF) | sign-off | met |
| Block setup and hold | 0 | sign-off: setup +7.1 ps (SS), hold +3.4 ps (FF); flat timing: setup +7.1 ps in func, capture and mbist, hold +3.4 ps in every mode | sign-off, `scripts/flat_timing.sh` | met |
| Lane utilization | 54% plus or minus 2 points, spares counted | 54.2% (53.7% without the spares) | `scripts/targets.sh` | met |
| Block outline | 2:1, at most 97,100 um2 | 440.64 x 220.32 um, 97,082 um2 | sign-off's goals | met |
| Top channels | at most 12 um | 10.32 um widest | `scripts/targets.sh` | met |
| Skew per domain | at most 100 ps; release 1.2 aims at 95 ps for `clk_core` at SS | `clk_core` flat over top and lanes 82.8 ps (SS) and 57.9 ps (FF), inside one lane 48.4 ps; `clk_apb` 10.9 and 8.5 ps; `tck` 1.9 ps | `scripts/flat_timing.sh` | met, 12.2 ps inside 95 ps |
| Port registers near their mean | within 44.4 ps (5% of the period) | both levels pass sign-off's clocks check in every mode and corner (lane 20 of 20, block 44 of 44 items) | sign-off | met |
| Hold buffers | under 8% of cell area | lane 3.73%, top 5.90%, block 4.53%, spare delay cells counted | `scripts/targets.sh` | met |
| SLVT share | at most 25% of cells | lane 4.78%, top 4.09%, block 4.55%, spares counted | `scripts/targets.sh` | met |
| Static IR drop, lane | 0.4% at the workload's power | 0.387% VDD, 0.377% VSS | sign-off | met |
| Static IR drop, block | 2.0% at the workload's power | flat at the bump map with the lanes' own layouts: 1.914% VDD, 1.964% VSS; sign-off, which takes each lane's current at one node: 3.466% VDD, 3.684% VSS | `scripts/flat_ir.sh`, sign-off | met flat; sign-off's reading is the tool row |
| Static IR drop, block | 3% per rail at 1.25 times the workload's power | flat 2.393% VDD, 2.455% VSS | `scripts/flat_ir.sh` | met flat |
| Standby power ratio | at most 18% | 13.57% (14.343 mW against 105.670 mW of standard cells, typical corner, final netlists) | `scripts/standby_power.sh` | met |
| Scan chains | 32, each within 3% of the mean | 32 chains of 523 to 538 flops (mean 526.2, limit 510.4 to 542.0); every scan flop off the chains is a spare by its pins | `scripts/chain_balance.py` | met |
| Shift simulation | every chain | lane final netlist 8 of 8, block final netlist 32 of 32, lengths and setup read from the STIL files | `scripts/shift_sim.sh` | met |
| BIST through the TAP on the final netlists | all 12 macros, the right macro for each stuck bit | 13 of 13 runs | `scripts/bist_sim.sh` | met |
| Four-state reset | no control output unknown | 2 of 2 cases on the final netlists | `scripts/reset_x.sh` | met |
| Scan data exception | proof or assertion | SE held at 0 on all 16,839 scan flops in func, capture and mbist, at 1 in shift; 324 spare flops exempted by their pins | `scripts/scan_exception.sh` | met |
| Block timing model | within bound of the block's own timing | 48 of 48 port figures | `scripts/block_model_check.sh` | met |
| Mutants | 85% of 30, 70% of 20 in control | lane 30/30 and 19/20; block 29/30 and 19/20 | sign-off's mutants check | met |
| Coverage | 90% of lines and branches | lane 100% and 100%; block 98.7% lines and 95.9% branches | sign-off's coverage check | met |

## What is closed and what is open

Closed: the spare population of both levels as make stages on the released
databases, which check both start databases against their released sums,
place the groups on free sites off the clock nets and off released M2, with
channel groups of gates where a standard group's flops find no room, and
route the tie nets with every released wire held; the block's clock change,
chosen by arrival, which brought the flat `clk_core` spread from 99.2 to
82.8 ps; the 1.2 lane built in a folder of its own and named explicitly by the
block, its configuration and every own check; each level's sign-off
configuration with the same limits, a frozen table, size goals and `equiv`
against the same synthesized netlist as its start; the own scan checks, which
take a flop as a spare only by its pins and fail on a used spare left off the
chains; the hand-off views of both 1.2 levels (`views/spare`); the spare plan
(`doc/spares.rst`), with the largest fix of each region and how a flop added
in metal joins a chain; a metal-only trial that sign-off's frozen check held
to the base layers; review findings H1 to H5 in `doc/design_review.rst`.

Open:
- The block is not signed off. Sign-off's `ir` check reads each lane's
  current at one node (3.466% VDD, 3.684% VSS against 2.0% in run clean-7),
  the tool row of `cpr_top`, `cpr_top_eco` and `cpr_top_spare` in
  `signoff/pending`. Run without a lane sign-off in the build, the same check
  counts each lane at 0 W and passes (1.996% on release 1.1), which is no
  reading of the block either (run spare-1). `scripts/flat_ir.sh` stands in
  and passes.
- 7 of the block's 57,627 standard cells are 35.0 to 51.5 um from a spare
  group, against the plan's about 30 um (`spare_coverage` in
  `signoff/pending`). They stand in the 4.3 um channels between the lanes,
  and `scripts/spare_room.py` finds no free site within 30 um of them, so no
  group can stand nearer without moving a released cell.
- The clock change moved only the early end of the `clk_core` spread: one
  threshold swap reached 82.8 ps, and the next candidate for the late end
  (`coarse_active_reg`, 446.7 ps) would have put an SLVT cell into the tree
  for 6.5 ps more. The block's own final stage reads setup +3.7 ps, because
  its SDC takes the port budget from a register in the delayed branch;
  sign-off and flat timing read +7.1 ps.
- How a flop added in metal joins a chain within the 3% band (finding H4) is
  described in the spare plan and is proved only when release 1.3 does it.
  The trial's toggle flop was off the chains, and only the frozen check was
  run on it.
- The comb3 clock-gate mutant in `u_pilot_hi`, the release 1.0 flow's
  DRT-1231 stops and the top's branch balance stand as written for releases
  1.0 and 1.1 (`runs/clean-3.rst`, `runs/clean-4.rst`).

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
scan check, the early sign-off of the lane and of the 1.0, 1.1 and 1.2
blocks with the lane's committed views, and reads both release 1.2
configurations, and ends with a line `N passed, N failed`. It took 14.1
minutes on 8 threads from a fresh clone of commit f23eaac with an empty HOME
on an idle machine (21 of 21 passed). `make signoff
THREADS=8` from a clean checkout takes about 4 h on 15 cores (run
clean-7: 2 h 42 min to release 1.0's GDS and the 1.1 ECO, then 1 h 13 min
for the 1.2 block, the views and sign-off and the own checks, with the 1.2
lane and its sign-off beside the top's flow).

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
    make spare-base spare-lane-place spare-lane-ties spare-lane-final spare-lane-gds spare-lane-abstract
    make spare-top-place spare-top-clock spare-top-ties spare-top-final spare-top-gds spare-views
    make spare-lane-image spare-top-image && scripts/small_picture.sh spares
    make spare-trial

`make signoff` builds release 1.0 to GDS and the release 1.1 ECO on the
routed top, then release 1.2: it builds the 1.2 lane in `build/cpr_lane_spare`
and signs it off beside the top's flow, checks both start databases against
their released sums, builds the 1.2 block in `build/cpr_top_spare` (spares,
clock change, tie routing, final, GDS), writes the views and STIL files from
the 1.2 databases, and runs `signoff run` on `signoff/cpr_top_spare.toml`
beside the project's own checks (`scripts/signoff.sh`), each also on its bad
input. `LANE_DIR` and `TOP_DIR` name the folders that the own checks read;
make sets them to the 1.2 folders. `build/cpr_lane` stays release 1.0's, since
every stage of the 1.0 top hashes its abstract.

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
| `flow/` | Yosys and OpenROAD scripts, one for each stage, the ECO's (`eco_*`) and release 1.2's (`spare_*`, `spare.mk`) |
| `views/` | hand-off views: `views/cpr_lane` of release 1.0, `views/cpr_top` of release 1.1, `views/spare` of release 1.2 |
| `designs/`, `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, production test, scan checks, design review, integration notes, the top's clock tree stage, the release 1.1 ECO, the spare plan |
| `runs/` | run table, run records and layout pictures |
