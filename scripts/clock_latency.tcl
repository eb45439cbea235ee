# Clock insertion delay of the routed block

# Load one corner alone, so that every figure is that corner's (flow/setup.tcl reads the
# corner from ABSTRACT_CORNER).
if {![info exists ::env(ABSTRACT_CORNER)]} {
  puts "clock_latency: FAIL, set ABSTRACT_CORNER to slow, typical or fast"
  exit 1
}
set corner $::env(ABSTRACT_CORNER)
set database $::env(BUILD_DIR)/final.odb
set spef $::env(BUILD_DIR)/final_$corner.spef
set lane_dir [expr {[info exists ::env(LANE_DIR)] ? $::env(LANE_DIR) : "build/cpr_lane"}]
puts "clock_latency: lane folder $lane_dir, block folder $::env(BUILD_DIR)"
set lane_liberty $lane_dir/abstract/cpr_lane_$corner.lib
foreach input [list $database $spef $lane_liberty] {
  if {![file exists $input]} {
    puts "clock_latency: FAIL, missing $input"
    exit 1
  }
}

# Read the lane's views from LANE_DIR
# flow/setup.tcl reads those of build/cpr_lane, and stays as it is because every stage of
# release 1.0 hashes it, so another lane folder goes through flow/spare_setup.tcl.
if {[info exists ::env(LANE_DIR)]} {
  source flow/spare_setup.tcl
} else {
  source flow/setup.tcl
}

# Read the routed block in func
read_db $database
set ::clock_tree_built 1
set ::env(FLOW_MODE) func
read_constraints
read_spef $spef
puts "clock_latency: $level at the $corner corner, $spef"

# Lane's own tree, from its timing view
set liberty_file [open $lane_liberty]
set liberty_text [read $liberty_file]
close $liberty_file
foreach kind {min max} {
  set pattern [string map [list KIND $kind] {KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*.\s*values\("([0-9.]+)"}]
  if {![regexp $pattern $liberty_text -> tree($kind)]} {
    puts "clock_latency: FAIL, no ${kind}_clock_tree_path in $lane_liberty"
    exit 1
  }
}

# Rising-edge arrival at a pin, midway between the early and the late path
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    error "clock_latency: no arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc summary {label values} {
  if {![llength $values]} {
    puts [format "clock_latency: %-28s none" $label]
    return
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "clock_latency: %-28s %6d pins, min %6.1f mean %6.1f max %6.1f ps" $label \
    [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# Sort each clock's sinks into the top's registers, the SRAMs and the lanes
foreach clock {clk_core clk_apb tck} {
  set registers {}
  set srams {}
  set lanes {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    set time [arrival $pin]
    switch $reference {
      fakeram7_64x256 { lappend srams $time }
      cpr_lane {
        lappend lanes $time
        puts [format "clock_latency: %s %s pin %.1f ps" $clock [get_full_name $pin] $time]
      }
      default { lappend registers $time }
    }
  }
  summary "$clock top registers" $registers
  summary "$clock SRAM clock pins" $srams
  summary "$clock lane clock pins" $lanes
  if {[llength $lanes]} {
    set first [expr {[tcl::mathfunc::min {*}$lanes] + $tree(min)}]
    set last [expr {[tcl::mathfunc::max {*}$lanes] + $tree(max)}]
    puts [format "clock_latency: %-28s tree %.1f to %.1f ps, registers %.1f to %.1f ps" \
      "$clock lane registers" $tree(min) $tree(max) $first $last]
  }
  puts [format "clock_latency: %-28s %.1f ps (reference of the port budgets)" \
    "$clock mean arrival" [expr {[mean_clock_arrival $clock] * 1.0}]]
}
puts "clock_latency: done"
