# Clock tree

source flow/setup.tcl
read_db $out/repair.odb
read_constraints
set_wire_parasitics
set_flow_routing_layers
bar_cells [concat $barred_cells $slvt_cells]
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock net
# The tree builder would put the SRAMs on a macro tree of their own and clock them far
# from the registers. They are hung on the register tree below instead.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set term [$inst findITerm clk]
  lappend sram_pins [list $term [$term getNet]]
  $term disconnect
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off the tree"

# Build the tree
# Wires are estimated on M5 (set_wire_parasitics), so the insertion delay is not overstated.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang each SRAM on the register tree
# Its clock pin goes on the buffer output, nearest the macro, whose arrival is about 50 ps
# ahead of the mean register arrival. The early clock gives the read data more of the cycle
# and the write inputs more hold margin.
set sram_lead 50e-12
set register_mean [dict get [lindex [::clock_arrival::measure clk_core] 2] slow]
set target [expr {$register_mean - $sram_lead}]
set buffers {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] && ![string match clkload* [$inst getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set vertex [lindex [[sta::find_pin [$inst getName]/Y] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $times clk_core slow]} continue
  lappend buffers [list $inst [dict get $times clk_core slow]]
}
foreach entry $sram_pins {
  lassign $entry term original_net
  lassign [$term getAvgXY] found sram_x sram_y
  set best ""
  set best_score 1e30
  foreach candidate $buffers {
    lassign $candidate inst arrival
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $sram_x) + abs($y - $sram_y)) / 1000.0}]
    # each 10 ps off the target counts as 20 um of wire
    set score [expr {$distance + 2.0 * abs($arrival - $target) / 1e-12}]
    if {$score < $best_score} {
      set best_score $score
      set best $candidate
    }
  }
  if {$best eq ""} {
    error "cts: no clock buffer for [[$term getInst] getName]"
  }
  lassign $best inst arrival
  $term connect [[$inst findITerm Y] getNet]
  puts [format "cts: %s/clk on %s, %.1f ps against a register mean of %.1f ps" \
    [[$term getInst] getName] [$inst getName] [expr {$arrival * 1e12}] [expr {$register_mean * 1e12}]]
}

# Port budgets from the built tree
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
estimate_parasitics -placement
report_slack cts
report_clock_skew -setup -digits 1
report_clock_min_period

# Repair after the tree
# Setup is repaired to a margin of 10 ps, which the hold buffers then partly use up.
# A hold margin of 5 ps covers the flat timing loss of a block inside the top.
unset_dont_use [get_lib_cells */$slvt_cells]
# Keep the clock gates in LVT, the flavour that the gate-level models cover.
bar_cells {ICG*}
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes $::env(REPAIR_PASSES)
repair_timing -hold -hold_margin 5 -allow_setup_violations
detailed_placement
check_placement
global_connect

# Report
estimate_parasitics -placement
report_design_area
report_slack cts_repair
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/cts_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  -digits 1 > $out/cts_hold_paths.txt

write_db $out/cts.odb
