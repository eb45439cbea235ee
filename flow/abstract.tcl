# Lane abstract

source flow/setup.tcl
read_db $out/final.odb
set corner $::env(ABSTRACT_CORNER)

# Constraints and the routed wires
# The SDC leaves out the driving cell for a timing view (timing_model_view).
set ::clock_tree_built 1
set ::timing_model_view 1
read_constraints
read_spef $out/final_$corner.spef
report_clock_latency -include_internal_latency -digits 1

# layout view and power, once
# The power figure feeds the block's drop estimate, with every input toggling in half the
# cycles as random symbols do.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/abstract/cpr_lane.lef
  set_power_activity -input -activity 0.5
  utl::redirectStringBegin
  report_power -scene slow
  set power_text [utl::redirectStringEnd]
  puts $power_text
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> lane_power]} {
    error "abstract: no total in report_power"
  }
  set power_file [open $out/abstract/cpr_lane_power.txt w]
  puts $power_file $lane_power
  close $power_file
  puts "abstract: lane power [format %.2f [expr {$lane_power * 1e3}]] mW at the slow corner"
}

write_timing_model -library_name cpr_lane_$corner -cell_name cpr_lane \
  $out/abstract/cpr_lane_$corner.lib
