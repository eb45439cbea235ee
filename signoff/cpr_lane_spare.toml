# Release 1.2 lane: spare cells on release 1.0's routed lane

include = ["signoff/cpr_lane.limits.toml"]
design = "designs/cpr_lane.json"

[files]
synth = "build/cpr_lane/synth.v"
odb = "build/cpr_lane_spare/final.odb"
gds = "build/cpr_lane_spare/final.gds"

# Lane port budgets
# Every lane input and output is registered at the lane's edge, so 70% of each
# period is left to the top's side of the path. The scan outputs are the exception:
# each leaves a lockup latch that opens on the falling edge, for the first flop of a
# top segment on the next rising edge, so the top keeps 25% there.
[[timing.port]]
name = "clk_core"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_pct = [0, 70]
output_pct = [0, 25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "sym_out_*"
output_pct = [0, 70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "bist_fail"
output_pct = [0, 70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/cpr_lane.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/cpr_lane.sdc"]
vars = { MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/cpr_lane.sdc"]
vars = { MODE = "capture" }

[[mode]]
name = "mbist"
sdc = ["constraints/cpr_lane.sdc"]
vars = { MODE = "mbist" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in placement order after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold each scan chain's data for half a cycle where it leaves a segment, so that a later clock edge downstream cannot catch it twice"

[[allow]]
what = "latch"
names = ["spare_*_latch_*"]
reason = "each control region's spare group holds a lockup latch of the chains' type for a metal-only fix; its D and clock are on the group's tie-low net and its output is open"

# Frozen against release 1.0's lane
# Spares take free sites only and their inputs are tied, so every released cell, pin and clock
# tree sink stays as it was.
[frozen]
start = "build/cpr_lane/final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*_flop_*", "spare_*_latch_*"]
reason = "spare flops and latches are new cells whose clock pin is on their group's tie-low net, so the check counts them as added to the clock tree; no released sink, buffer or wire of the tree changes"

# Size of the change
# The plan puts about 1.5% of the lane's 28,207 cells into spare groups, 420 cells, and each
# group adds two tie nets, 28 groups at most. No released net is routed again.
[[goal]]
figure = "cells_added"
max = 420

[[goal]]
figure = "nets_rerouted"
max = 60

# Hand-off views of release 1.2, written by flow/views.sh (make spare-views)
[[rebuilt]]
committed = "views/spare/cpr_lane/*.lef"
built = "build/views_spare/cpr_lane/*.lef"

[[rebuilt]]
committed = "views/spare/cpr_lane/*.lib"
built = "build/views_spare/cpr_lane/*.lib"

[[rebuilt]]
committed = "views/spare/cpr_lane/*.sdc"
built = "build/views_spare/cpr_lane/*.sdc"
