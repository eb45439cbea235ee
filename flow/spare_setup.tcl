# Session setup with the lane's views from LANE_DIR

# Read the released setup as for the lane, which loads no lane views, then switch to the
# block. flow/setup.tcl stays unchanged, because every release 1.0 stage hashes it.
set lane_dir [expr {[info exists ::env(LANE_DIR)] ? $::env(LANE_DIR) : "build/cpr_lane"}]
set spare_level $::env(LEVEL)
set ::env(LEVEL) cpr_lane
set spare_read_layout_views [expr {[info exists read_layout_views] && $read_layout_views}]
set read_layout_views $spare_read_layout_views
source flow/setup.tcl
set ::env(LEVEL) $spare_level
set level $spare_level

if {$level eq "cpr_top"} {
  set signal_layers M2-M7
  set clock_layers M4-M7
  foreach {corner process} $corner_processes {
    read_liberty -corner $corner $lane_dir/abstract/cpr_lane_$corner.lib
  }
  if {$spare_read_layout_views} {
    read_lef $lane_dir/abstract/cpr_lane.lef
  }
}
