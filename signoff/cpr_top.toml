include = "signoff/cpr_top.limits.toml"
design = "designs/cpr_top.json"

[vars]
lane_views = "build/cpr_lane/abstract"

[files]
synth = "build/cpr_top/synth.v"
odb = "build/cpr_top/final.odb"
gds = "build/cpr_top/final.gds"

# Scan ports outside shift
# The specification gives the scan ports 50% of the period, and the locked limits
# state it for shift. The lanes' scan inputs are wired to the ports, so the ports
# are timed in every mode and get the same share in the others.
[[timing.port]]
name = "scan_*"
modes = ["func", "capture", "mbist"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/cpr_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/cpr_top.sdc"]
vars = { MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/cpr_top.sdc"]
vars = { MODE = "capture" }

[[mode]]
name = "mbist"
sdc = ["constraints/cpr_top.sdc"]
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


# hardened lane, placed four times
[[macro]]
name = "cpr_lane"
lef = "$lane_views/cpr_lane.lef"
gds = "build/cpr_lane/final.gds"
lib = { slow = "$lane_views/cpr_lane_slow.lib", typical = "$lane_views/cpr_lane_typical.lib", fast = "$lane_views/cpr_lane_fast.lib" }
