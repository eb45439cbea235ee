# Timing ECO on the routed database

source flow/setup.tcl
read_db $out/route.odb
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
set_flow_routing_layers
set block [ord::get_db_block]
unset_dont_use [get_lib_cells */$slvt_cells]
bar_cells {ICG*}

# Extract the routed wires
# Every mode is read against these parasitics. A read_sdc sets port loads again, so the
# SPEF is read once more after each one.
define_process_corner -ext_model_index 0 X
proc extract {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::out/eco_extracted.spef
}
proc read_parasitics {} {
  foreach corner [dict keys $::corner_processes] {
    read_spef -corner $corner $::out/eco_extracted.spef
  }
}

# Repair every mode
# Slew and long wires first, with the functional constraints. Setup and hold are then
# repaired in each mode in turn, each mode's constraints with the extracted wires. The hold
# margin of 8 ps covers the 4 to 6 ps that a lane loses in flat timing. The result is the
# list of new and resized instances.
proc repair_modes {round} {
  set before [dict create]
  foreach inst [$::block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  set flow_mode $::env(FLOW_MODE)
  read_constraints
  # Estimate from placement first, so that the resizer does not build its wires from the
  # session's global routes, which stopped it on a net of the first round (RSZ-0074). The
  # extracted values then replace the estimate on every routed net.
  estimate_parasitics -placement
  read_parasitics
  report_slack eco_${round}_start
  repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 170
  foreach mode {func capture mbist shift} {
    set ::env(FLOW_MODE) $mode
    read_constraints
    read_parasitics
    repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes $::env(REPAIR_PASSES)
    repair_timing -hold -hold_margin 8
    report_slack eco_${round}_${mode}
  }
  set ::env(FLOW_MODE) $flow_mode
  read_constraints
  read_parasitics
  set changed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  puts "eco: round $round, [llength $changed] instances new or resized"
  return $changed
}

# Legalize only what changed
# Unchanged cells are locked, so that their routed pins stay where the wires end.
proc legalize {changed} {
  set names [dict create]
  foreach inst $changed {
    dict set names [$inst getName] 1
  }
  set statuses [dict create]
  foreach inst [$::block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {![dict exists $names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  check_placement
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name] && [dict get $statuses $name] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Take up the wires of some nets, or of every signal net
proc remove_wires {nets} {
  set removed 0
  foreach net $nets {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  return $removed
}

# The database is written straight after the router, because extraction drops the
# router's patches, which sign-off then finds as minimum-area misses.
proc route_detailed {round} {
  detailed_route -output_drc $::out/eco_drc.rpt
  set drc_count [drt::detailed_route_num_drvs]
  puts "eco: round $round, detailed routing left $drc_count violations"
  if {$drc_count > 0} {
    write_db $::out/eco_failed.odb
    error "eco: $drc_count routing violations, see $::out/eco_drc.rpt"
  }
  write_db $::out/eco.odb
}

# Repair, then route again
# The global router starts from nothing in this session, so its new guides cover every net.
# A detailed route over the old wires then stopped on nets that the ECO had not touched
# (pins that the new guides did not reach), so the whole level is routed again from the
# guides. A level that meets both margins keeps its routing.
extract
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M5 0.15
global_route -start_incremental
set changed [repair_modes 1]
if {[llength $changed] == 0} {
  # copy the routed database, since the extraction above dropped its patches in memory
  global_route -end_incremental
  puts "eco: nothing to repair, routing kept"
  file copy -force $out/route.odb $out/eco.odb
  return
}
legalize $changed
global_connect
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
puts "eco: round 1, [remove_wires [$block getNets]] wires removed for rerouting"
route_detailed 1

# Check after the reroute
# The full reroute moves paths by a few picoseconds, so the level is extracted again and
# each mode's slack is reported for the final stage and sign-off to judge. A second repair
# in this session stopped on the global router (GRT-0703), so none is made here.
extract
set flow_mode $::env(FLOW_MODE)
foreach mode {func capture mbist shift} {
  set ::env(FLOW_MODE) $mode
  read_constraints
  read_parasitics
  report_slack eco_rerouted_$mode
}
set ::env(FLOW_MODE) $flow_mode
