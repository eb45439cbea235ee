# Final database and views of a release 1.2 level

source flow/spare_setup.tcl
read_db $::env(SPARE_INPUT)
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# Fill the rows
# The kit's decaps and fillers, widest first, in each threshold flavour, because the placer
# matches a gap's filler to the implant of the cells beside it. The decaps keep their M1
# shapes clear of the cell edges, so routed pins beside them stay legal.
set fill_cells {}
foreach vt {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement
global_connect

# Physical-only masters
# Taps, decaps and fillers have no Liberty cell and stay out of the logical netlist.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[llength [get_lib_cells -quiet */[$master getName]]] == 0} {
      lappend physical_masters [$master getName]
    }
  }
}

# Write the database, DEF, netlists and SDC
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $physical_masters $out/final.v
write_verilog -include_pwr_gnd $out/final_physical.v
write_sdc -no_timestamp $out/final.sdc
puts "final: wrote final.odb, final.def, final.v, final_physical.v and final.sdc ($::env(FLOW_MODE) mode)"

# Extract the routed wires
# The platform's rules hold a single RC model, so every corner's SPEF carries the same values.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $out/final_$corner.spef
}
foreach corner [dict keys $corner_processes] {
  read_spef -corner $corner $out/final_$corner.spef
}

# Report
report_slack final
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/final_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  -digits 1 > $out/final_hold_paths.txt

# Summary
# Utilization counts cells, taps and macros over the core, without fill or decap.
set cell_count 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set fill_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master getName] in $fill_cells} {
    incr fill_count
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "final: %d cells, cell area %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2,\
 utilization %.1f%%, %d fill cells, setup WNS %.1f TNS %.1f ps (slow), hold WNS %.1f TNS %.1f ps (fast)" \
  $cell_count $cell_area $tap_area $macro_area $core_area $utilization $fill_count \
  [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] \
  [sta::worst_slack -min -scene fast] [sta::total_negative_slack -min -scene fast]]
