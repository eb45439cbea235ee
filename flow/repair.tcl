# Timing repair after placement

source flow/setup.tcl
read_db $out/stitch.odb
read_constraints
set_wire_parasitics
bar_cells [concat $barred_cells $slvt_cells]
set block [ord::get_db_block]

# Port buffers
# buffer_ports skips inputs under case analysis, so those get their buffer by insert_buffer.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  set net [[$block findBTerm $name] getNet]
  if {$name eq "clk_core" || $net eq "NULL"} {
    continue
  }
  set sinks [$net getITerms]
  if {[llength $sinks] == 0} {
    continue
  }
  set first_master [[[lindex $sinks 0] getInst] getMaster]
  if {[llength $sinks] == 1 && [string match BUF* [$first_master getName]]} {
    continue
  }
  set label [regsub -all {[^A-Za-z0-9_]} $name _]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
    -buffer_name input_${label}_buffer -net_name input_${label}_net
}

# Place each port buffer at its port
# A port buffer is left beside the logic that it serves, and a long wire to a port on the far
# side of the macros then breaks the slew limit. A buffer that alone connects to a port and
# lies more than 50 um from it is moved next to it.
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  lassign [$buffer getLocation] buffer_x buffer_y
  if {abs($buffer_x - $x) + abs($buffer_y - $y) > 50 * $dbu} {
    $buffer setLocation $x $y
    incr moved
  }
}
puts "repair: $moved port buffers moved to their ports"

# Electrical repair
# Case analysis hides the scan enable and the registered test and BIST controls, whose
# thousands of loads would stay on one driver. They are released for repair_design, and the
# constraints are read again after it.
foreach object [concat [get_ports -quiet {scan_en test_mode bist_mode}] \
    [get_pins -quiet {test_mode_reg/QN bist_mode_reg/QN bist_mode_q_reg/QN}]] {
  unset_case_analysis $object
}
# Wires longer than 170 um get repeaters, the shortest length that adds no delay (RSZ-0065).
estimate_parasitics -placement
repair_design -max_wire_length 170
read_constraints
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

# Ports on the west edge lie beside the SRAM, where no rows are, so their buffers may
# travel past the SRAM and its halo (about 36 um) to the first legal site.
detailed_placement -max_displacement {1000 100}
estimate_parasitics -placement
report_slack repair_design

# Setup repair
# SLVT is freed here, so that the resizer swaps it in only where a path fails.
unset_dont_use [get_lib_cells */$slvt_cells]
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes $::env(REPAIR_PASSES)

# Repair the slew again, because setup repair removes repeaters on long wires that fail.
estimate_parasitics -placement
repair_design -max_wire_length 170
detailed_placement
check_placement
global_connect

# Report
estimate_parasitics -placement
report_design_area
report_slack repair
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/repair_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1 > $out/repair_hold_paths.txt

write_db $out/repair.odb
