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
databases (`doc/fix.rst`). Release 1.4 keeps each word's valid bit beside
its data in both delay lines when a delay changes while its subcarrier is on,
and lays the mend out as an ECO on the routed 1.3 databases
(`doc/mend.rst`).

![cpr_top routed, release 1.4](runs/cpr_top_mend_routed.png)

The routed block of release 1.4 (run mend-2), with the supply straps hidden:
the top's logic at the west edge, the coarse SRAM pairs in the middle and the
four lanes stacked at the east edge. `runs/cpr_lane_mend_routed.png` shows
the routed 1.4 lane, `runs/cpr_top_fix_routed.png` the 1.3 block, and `runs/cpr_top_spares.png` the 61 spare groups of
release 1.2, which releases 1.3 and 1.4 leave unused.

**Status: the 1.4 lane's layout comes from the rules of commit 296faef, its
views and frozen table are at commit ef211ef, and its figures below come from
run mend-1 (`runs/mend-1.rst`). The 1.4 block's layout comes from the rules
of commit c06bc2b, and its figures, views and frozen table from run mend-2
(`runs/mend-2.rst`). Neither level is signed off. The block's sign-off gives
SIGNOFF OPEN with 29 checks passed: its `ir` check fails as the tool row of every release
(`cpr_top_mend:ir`), and its `levels` check stays open while the lane's
sign-off is open. The lane's sign-off gives SIGNOFF OPEN with 28 checks
passed: its static drop reads 0.41043% (VDD) and 0.40114% (VSS) against
0.4%, and it added 771 cells against its goal of 746. One uninterrupted
`make signoff` of release 1.4 from a fresh clone has not been run.**

- The mend and its bench case are in `eco/1.4/` (`doc/mend.rst`). In the
  lane it is laid out as an ECO on every layer: the fine line adds its
  odd-delay cycle behind the SRAM read, and the lane gained 771 cells and
  lost 1,081. The block's patch makes 238 gates, four flops and 41 buffers,
  which a place stage (`flow/mend_place.tcl`) moves to their nets' least
  bounding boxes before the route; the block gained 284 cells and lost 90.
  Both levels are frozen against release 1.3's pins, outline and placement,
  and the registers that the new RTL no longer holds (four in each lane,
  three in the block) leave their chains. Release 1.2's spares stay unused.
- A COMMIT that changes COARSE and a fine delay at once still gives some
  words a latency of neither setting (4c_old + 14 + d_new). It is listed in
  `signoff/pending` (`commit_coarse_and_fine`) and not mended.
- Every 1.4 stage checks its start database against release 1.3's sum.
- Releases 1.3 (commit e518cd9, `runs/fix-2.rst`), 1.2 (commit c08a60e, run
  clean-7), 1.1 (commit 0ee3272, `runs/clean-4.rst`) and 1.0 (commit b0a9042,
  `runs/clean-3.rst`) keep their figures in their records. No release is
  tagged in the repository.

## Targets and results

The lane's figures come from its 1.4 database (e88a0c98...) of commit 296faef,
in run mend-1, and the block's from its 1.4 database (b01347bd...) of commit
c06bc2b, in run mend-2: their sign-off and, where a row says so, their final
stage or the project's own checks (`scripts/signoff.sh top`).
Figures come from sign-off's reports and `runs/signoff.csv`, except where a
row names another run. Timing is at the slow corner (SS, 0.63 V, 100 C) with
5% OCV and the specification's uncertainty, and hold at the fast corner.
Figures of the block rest on the lane's timing views and on the typical-only
SRAM model, so they are estimates.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Throughput | at least 576 Gb/s | 576 Gb/s | sign-off's bench, both levels | met |
| Pilot path latency | at most 256 cycles | 242 cycles at the largest alignment | sign-off's bench | met |
| Cells, lane | 23,000 estimate (ceiling 69,000) | 24,661 synthesized, 28,328 routed with 410 spares | sign-off, final stage | reported |
| Cells, top's own | 18,000 estimate (ceiling 54,000) | 43,068 synthesized, 40,035 by sign-off's size check (buffers and ties aside), 58,909 routed with 1,024 spares | sign-off, final stage | over the estimate, under the ceiling |
| Lane sign-off, all modes | SIGNOFF PASS | SIGNOFF OPEN: 28 passed, `ir` and `goals` open; antenna, levels, faults and record not applicable | sign-off | open |
| Block sign-off, all modes | SIGNOFF PASS | run mend-2: SIGNOFF OPEN: 29 passed, `ir` open (tool row) and `levels` open while the lane's sign-off is open; antenna, faults and record not applicable | sign-off | open |
| Valid bits beside their words (release 1.4) | each valid word entered valid, with the old or the new latency | the `delays` run checks every valid word at the ports through three fine-delay and 25 coarse-delay COMMITs; it fails on release 1.3's RTL and passes on 1.4's, at both levels | sign-off's bench, `eco/1.4/02-bench.patch` | met for a change of COARSE or of fine delays; not met for both in one COMMIT (`commit_coarse_and_fine`) |
| The four function faults of release 1.3 | each case fails on release 1.1's RTL and passes on 1.3's | the align, enables, bist and resets runs pass on 1.4's RTL and netlists | sign-off's bench and gatesim | met |
| Size of the change, lane | at most 746 cells added and 3,132 nets rerouted | 771 added, 1,081 removed, 2 resized, 1 moved, 2,863 rerouted | sign-off's frozen check and goals | cells not met (`signoff/pending`) |
| Size of the change, block | at most 297 cells added and 1,032 nets rerouted | 284 added, 90 removed, 4 resized and moved, 984 rerouted | sign-off's frozen check and goals | met |
| Frozen against release 1.3 | pins, pin order, outline and placement kept | lane kept; its removed cells (1,081, with the four gone registers) and one resized and moved cell are the listed exceptions; block kept, with its 90 removed cells and four cells resized and moved by at most 0.54 um listed | sign-off's frozen check | met |
| Lane setup and hold | 0 | setup +6.1 ps (SS), hold +8.6 ps (FF) | sign-off | met |
| Block setup and hold | 0 | sign-off: setup +5.4 ps (SS), hold +2.7 ps (FF); flat timing: setup +5.4 ps in func, capture and mbist, hold +2.7 ps in every mode | sign-off, `scripts/flat_timing.sh` | met |
| Lane utilization | 54% plus or minus 2 points, spares counted | 53.9% | final stage | met |
| Static IR drop, lane | 0.4% at the workload's power | 0.41043% VDD, 0.40114% VSS | sign-off | not met (`signoff/pending`) |
| Mutants | 85% of 30, 70% of 20 in control | lane 30/30 and 20/20; block 29/30 and 19/20 (RTL of release 1.4) | sign-off's mutants check | met |
| Coverage | 90% of lines and branches | lane 100% and 100%; block 98.9% lines and 96.4% branches (RTL of release 1.4) | sign-off's coverage check | met |
| Block outline | 2:1, at most 97,100 um2 | 440.64 x 220.32 um, 97,082 um2, unchanged by the ECOs | sign-off's goals | met |
| Static IR drop, block | 2.0% at the workload's power | flat at the bump map with the lanes' own layouts: 1.906% VDD, 1.962% VSS (2.382% and 2.453% at 1.25 times the power, against 3%); sign-off, which takes each lane's current at one node: 3.5114% VDD, 3.732% VSS | `scripts/flat_ir.sh`, sign-off | met flat; sign-off's reading is the tool row (`cpr_top_mend:ir`) |
| Own checks of the block (flat timing, skew, hold buffers, SLVT share, standby power, chains, shift, BIST, four-state reset, scan exception, block model) | as in the specification | run mend-2: 20 of 20 own steps passed beside the sign-off (flat setup +5.4 ps and hold +2.7 ps in every mode, `clk_core` spread at most 83.5 ps against 100 ps, hold buffers 5.89% of the top's cell area and 4.64% of the block's, SLVT 4.58% of the block's cells, standby 13.36% of the workload, 32 chains within 3%, shift 32 of 32, BIST 13 of 13, four-state reset, scan exception, block model, each bad case failing); the sign-off step read SIGNOFF FAIL, on `ir` alone, before its tool row was listed, and SIGNOFF OPEN when run again with it | `scripts/signoff.sh top` | met |
| Spare population (release 1.2) | about 1.5% of the lane's cells and 1.8% of the top's, every standard cell within about 30 um of a group | lane 410 cells in 26 groups, every cell within 28.1 um; top 1,024 cells in 61 groups, 7 of 57,627 cells 35.0 to 51.5 um from a group (run spare-2); unused by releases 1.3 and 1.4 | `doc/spares.rst` | lane met; block not met for 7 cells (`signoff/pending`) |

## What is closed and what is open

Closed: the pairing of valid bits and data in both delay lines when a delay
changes while its subcarrier is on, mended in the RTL as
`eco/1.4/01-rtl.patch` at both levels (each pair-word's valid bits, and in the
fine line its parity, are taken with its read address and travel beside its
data), with the `delays` run of the bench (`eco/1.4/02-bench.patch`), which
checks every valid word at the ports against the two latencies, fails on
release 1.3's RTL and passes on 1.4's; the make stages that lay the mend out
on release 1.3's databases (`flow/mend.mk`), whose patch stage also removes
the registers that the new RTL no longer holds and closes their chains,
hangs new flops behind a released clock gate on that gate's tree, and pads
the new cells while they are legalized, and whose block place stage puts
the new cells where their nets' bounding boxes are least; the 1.4 layouts of
the lane and the block, their frozen tables, hand-off views
(`views/mend/cpr_lane`, `views/mend/cpr_top`) and pictures; the block's setup,
hold, clock, size and frozen checks and the project's own checks on release
1.4; both
levels' sign-off configurations with the same limits and size goals; the
four function faults of release 1.1, mended in
release 1.3 (`doc/fix.rst`), whose cases pass on release 1.4's RTL; the
documents' rules that stood in more than one place, and the BIST start window
at the release of the core reset; review findings H1 to H5 in
`doc/design_review.rst`, H4 aside.

Open:
- The lane is not signed off. Its static drop reads 0.41043% (VDD) and
  0.40114% (VSS) against 0.4%, at the nodes beside the fine line's SRAM pins
  where release 1.3 read 0.38529% and 0.37514%; the mend's output
  multiplexer stands there (`cpr_lane_mend:ir` in `signoff/pending`). Two
  layouts were tried; the first, with the write slot gating each SRAM input,
  read 0.47071%. A third has not been tried, since any change of the lane
  restarts the block's stages from its cones.
- The lane added 771 cells against its goal of 746, since the timing stage
  added 61 where the goal allowed 36 (`cpr_lane_mend:goals`).
- The block's `ir` check reads 3.5114% (VDD) and 3.732% (VSS) against 2.0%
  at the lane terminals, since it takes each lane's whole current at one
  node, as in every release (`cpr_top_mend:ir`, a tool row); the flat drop
  of `scripts/flat_ir.sh` stands in and passes.
- The block's last repair (`flow/mend_last.sh`) passed its input through in
  run mend-2, since every mode met after the timing stage. Its repair rounds
  ran only in run mend-1, on the earlier placement, and never came out clean
  (`runs/mend-1.rst`).
- A COMMIT that changes COARSE and a fine delay at once gives the words
  inside the fine line at the switch the old c and the new d_k
  (`commit_coarse_and_fine`). Release 1.4 mends the pairing of valid bits and
  data alone, and the `delays` run changes them in separate COMMITs.
- One uninterrupted `make signoff` of release 1.4 from a fresh clone has not
  been run. Runs mend-1 and mend-2 built the 1.4 lane and block from
  release 1.3's databases of run fix-2 (ca323e10... and 604e7288...), which
  the committed rules of the earlier releases find up to date; run mend-2
  built the block from its place stage, on run mend-1's patch, whose stamp
  is unchanged.
- 7 of the block's 57,627 released standard cells are 35.0 to 51.5 um from a
  spare group, against the plan's about 30 um (`spare_coverage` in
  `signoff/pending`), as in release 1.2.
- Releases 1.3 and 1.4 were too large for the spares near their logic, so
  they took new sites, and how a flop added in metal joins a chain (finding
  H4) is still proved only by the method in the spare plan.
- The block's mutants check leaves two survivors that change nothing at the
  block's ports: the comb3 clock gate of `u_pilot_hi` held open and the
  interpolator's reset held off, as in releases 1.1 to 1.3.
- The late end of the `clk_core` spread (`coarse_active_reg`) and the
  release 1.0 flow's DRT-1231 stops stand as in release 1.2.

## Using the repository

Tools: the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make and
ImageMagick, with the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.

The test command is `scripts/ci.sh` (called by `.ci/run`). It runs the
function checks of release 1.0's lane and block and of release 1.4's lane and
block on the patched sources (with coverage and mutants), the reset and BIST
simulations of releases 1.0 and 1.4 with their failing cases, the lane flow
through repair with the flow check and its failing case, the floorplan and
scan check, and the early sign-off of the 1.0 lane and block and of the 1.4
lane and block with the committed views, and ends with a line `N passed, N
failed`. It took 11.3 minutes on 8 threads from a fresh clone of commit
da08ca7 with an empty HOME, at the lowest priority on an otherwise idle
machine (21 of 21 passed).

`make signoff THREADS=8` from a clean checkout has not been timed as a whole.
In runs clean-7, fix-2 and mend-1, releases 1.0 to 1.2 took 2 h 56 min and
the 1.3 block about 1 h 20 min, with the 1.3 and 1.4 lanes (about 45 min
each) and the lane's sign-off beside them. In run mend-2 the 1.4 block took
about 55 min from its place stage to GDS (its route 24 min, its timing stage
one round of about 17 min), and its sign-off with the own checks beside it
about 30 min. In run mend-1, on the earlier placement, its route took 24 min,
its timing stage about 3 h 20 min over three rounds, and each round of its
last repair 30 to 45 min, and it had no final stage.

The ECO stage of release 1.0 (`flow/eco.sh` driving `flow/eco.tcl`, `make
lane-eco` or `make top-eco`) runs on the routed database, one OpenROAD
session for each mode, since `read_sdc` adds to the constraints already
read. It extracts the wires, then repairs func, capture, mbist and shift in
turn, each only where it misses, and routes only the nets of the cells that
the mode changed, keeping every other wire. The release 1.1 ECO
(`doc/eco.rst`), release 1.3 (`doc/fix.rst`) and release 1.4 (`doc/mend.rst`) reuse its route and repair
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
    make mend-src mend-base mend-lane-synth mend-lane-cones mend-lane-patch mend-lane-route
    make mend-lane-timing mend-lane-final mend-lane-gds mend-lane-abstract mend-top-synth
    make mend-top-cones mend-top-patch mend-top-place mend-top-route mend-top-timing mend-top-electrical
    make mend-top-last mend-top-final mend-top-gds mend-views
    make mend-lane-image mend-top-image && scripts/small_picture.sh mend

`make signoff` builds release 1.0 to GDS, the release 1.1 ECO on the routed
top and releases 1.2 and 1.3 on both levels, then release 1.4: it builds the
1.4 lane in `build/cpr_lane_mend` and signs it off beside the top's flow,
checks both 1.3 databases against their released sums, builds the 1.4 block
in `build/cpr_top_mend`, writes the views, STIL files and pictures from the
1.4 databases, and runs `signoff run` on `signoff/cpr_top_mend.toml` beside
the project's own checks (`scripts/signoff.sh`), each also on its bad input.
`LANE_DIR` and `TOP_DIR` name the folders that the own checks read; make sets
them to the 1.4 folders. `build/cpr_lane` stays release 1.0's, since every
stage of the 1.0 top hashes its abstract. The block's last repair (`make
mend-top-last`) fails where any mode still misses setup after its second
round, and `make signoff` would then stop there; in run mend-2 every mode
met before it, and it passed its input through.

The sign-off configurations of releases 1.1 and 1.2
(`signoff/cpr_top_eco.toml`, `signoff/cpr_lane_spare.toml`,
`signoff/cpr_top_spare.toml`), their views (`views/cpr_top`, `views/spare`,
`make views spare-views`), the 1.2 spare maps and `make spare-trial` stay in
the tree outside `make signoff` and CI. They last ran, as the release's, in
run clean-7 at commit 2104f31. Release 1.3's sign-off configurations
(`signoff/cpr_lane_fix.toml`, `signoff/cpr_top_fix.toml`) and views
(`views/fix`, `make fix-views`) stay too, outside `make signoff` and CI, which
still build the 1.3 databases as release 1.4's start. They last ran, as the
release's, in runs fix-1 and fix-2 at commit e518cd9.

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
| `eco/` | release 1.1 as patches to RTL, bench, model and own tests, applied by `make eco-src` to a copy; `eco/1.3/` release 1.3's patches to RTL, bench and model, applied after them by `make fix-src`; `eco/1.4/` release 1.4's, applied after those by `make mend-src` |
| `sim/` | simulation models of the SRAM and the clock-gate cell |
| `model/`, `tb/` | reference model and testbench |
| `tests/` | own simulations; `tests/cases/` holds their inputs |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | Yosys and OpenROAD scripts, one for each stage, the ECO's (`eco_*`), release 1.2's (`spare_*`, `spare.mk`), release 1.3's (`fix_*`, `fix.mk`) and release 1.4's (`mend_*`, `mend.mk`) |
| `views/` | hand-off views: `views/mend` of release 1.4; `views/cpr_lane` of release 1.0, `views/cpr_top` of release 1.1, `views/spare` of release 1.2 and `views/fix` of release 1.3 |
| `designs/`, `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, production test, scan checks, design review, integration notes, the top's clock tree stage, the release 1.1 ECO, the spare plan, the release 1.3 fix, the release 1.4 mend |
| `runs/` | run table, run records and layout pictures |
