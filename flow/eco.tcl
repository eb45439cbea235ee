# Timing ECO on the routed database

source flow/setup.tcl
read_db $out/route.odb
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
set_flow_routing_layers
set block [ord::get_db_block]

# Extract the routed wires
# Every mode is read against these parasitics. A read_sdc sets port loads again, so the
# SPEF is read once more after each one.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco_extracted.spef
proc read_parasitics {} {
  foreach corner [dict keys $::corner_processes] {
    read_spef -corner $corner $::out/eco_extracted.spef
  }
}
read_parasitics
report_slack eco_start

# Record each instance's cell, so that new and resized ones can be found afterwards
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair every mode
# Slew and long wires first, with the functional constraints. Setup and hold are then
# repaired in each mode in turn, each mode's constraints with the extracted wires. The hold
# margin of 8 ps covers the 4 to 6 ps that a lane loses in flat timing. A level that meets
# both margins keeps its routing, because the full reroute below moved one lane input path
# by 6.5 ps.
# Keep the routing stage's global-route capacity, since the guides are rebuilt here
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M5 0.15
global_route -start_incremental
unset_dont_use [get_lib_cells */$slvt_cells]
bar_cells {ICG*}
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 170
set flow_mode $::env(FLOW_MODE)
foreach mode {func capture mbist shift} {
  set ::env(FLOW_MODE) $mode
  read_constraints
  read_parasitics
  report_slack eco_${mode}_before
  repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes $::env(REPAIR_PASSES)
  repair_timing -hold -hold_margin 8
  report_slack eco_${mode}_after
}
set ::env(FLOW_MODE) $flow_mode
read_constraints
read_parasitics

# Find the new and resized instances
set changed {}
set changed_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    dict set changed_names $name 1
  }
}
puts "eco: [llength $changed] instances new or resized"

if {[llength $changed] == 0} {
  global_route -end_incremental
  puts "eco: nothing to repair, routing kept"
  write_db $out/eco.odb
  return
}

# Legalize only what changed
# Unchanged cells are locked, so that their routed pins stay where the wires end.
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  if {![dict exists $changed_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name] && [dict get $statuses $name] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}

# Route again
# A detailed route over the old wires stopped on nets that the ECO had not touched (pins
# not reached by their new guides). Every signal wire is therefore taken up, the guides
# are kept, and the whole level is routed again from them.
global_connect
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: $rerouted wires removed for rerouting"
detailed_route -output_drc $out/eco_drc.rpt
set drc_count [drt::detailed_route_num_drvs]
puts "eco: detailed routing left $drc_count violations"
if {$drc_count > 0} {
  write_db $out/eco_failed.odb
  error "eco: $drc_count routing violations, see $out/eco_drc.rpt"
}
write_db $out/eco.odb
