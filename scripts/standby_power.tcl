# Block power of one testbench run

foreach name {POWER_RUN POWER_SAIF POWER_TOP_NETLIST POWER_LANE_NETLIST POWER_TOP_SPEF POWER_LANE_SPEF} {
  if {![info exists ::env($name)]} {
    puts "standby_power: FAIL, $name is not set"
    exit 1
  }
}
set run $::env(POWER_RUN)

# Build the flat block at the typical corner
set tag "standby_power $run"
set process TT
set top_netlist $::env(POWER_TOP_NETLIST)
set lane_netlist $::env(POWER_LANE_NETLIST)
set top_spef $::env(POWER_TOP_SPEF)
set lane_spef $::env(POWER_LANE_SPEF)
source scripts/flat_design.tcl
source scripts/spare_cells.tcl

# Functional constraints with the clock tree built
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/cpr_top.sdc
read_parasitics

# Activity of the run's window
puts "$tag: reading $::env(POWER_SAIF)"
read_saif -scope dut $::env(POWER_SAIF)

# Hold the spares still
# A spare's clock and inputs are tied and its outputs open, so none of its pins toggles, and its
# open outputs have no net for the simulation to trace. Pins on a tie-high net are high.
set spares [find_spares]
set spare_pins 0
dict for {kind cells} $spares {
  foreach cell $cells {
    foreach pin [get_pins -quiet -of_objects $cell] {
      set duty 0
      set net [get_nets -quiet -of_objects $pin]
      if {$net ni {"" NULL}} {
        set driver [lindex [net_ends $net] 0 0]
        if {$driver ne "" && ![$driver is_top_level_port]
            && [string match TIEHI* [get_property [get_cells -of_objects $driver] ref_name]]} {
          set duty 1
        }
      }
      set_power_activity -pins $pin -activity 0 -duty $duty
      incr spare_pins
    }
  }
}
puts "$tag: [spare_summary $spares], activity 0 set on their $spare_pins pins"
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts [string trim $annotation]
set simulated 0
set left 0
regexp {saif\s+(\d+)} $annotation -> simulated
regexp {unannotated\s+(\d+)} $annotation -> left
set pins [expr {$simulated + $left}]
if {$pins == 0} {
  puts "$tag: FAIL, cannot read the activity annotation report"
  exit 1
}

# Power by group
# The SRAM macros are taken out, because the target counts standard cells only.
sta::redirect_string_begin
report_power -digits 6
set report [sta::redirect_string_end]
puts [string trim $report]
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> total]} {
  puts "$tag: FAIL, cannot read the power report"
  exit 1
}
set srams [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"]
sta::redirect_string_begin
report_power -instances $srams -digits 6
set sram_report [sta::redirect_string_end]
set sram_power 0.0
set sram_count 0
foreach line [split $sram_report "\n"] {
  if {[regexp {^\s*\S+\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s*$} $line -> sram_total name] && [string is double $sram_total]} {
    set sram_power [expr {$sram_power + $sram_total}]
    incr sram_count
  }
}
if {$sram_count != [llength $srams] || $sram_count != 12} {
  puts "$tag: FAIL, read the power of $sram_count SRAMs, expected 12"
  exit 1
}
set cell_power [expr {$total - $sram_power}]
puts [format "POWER %s standard_cells %.6f mW total %.6f mW srams %.6f mW simulated_pins %d of %d" \
  $run [expr {$cell_power * 1e3}] [expr {$total * 1e3}] [expr {$sram_power * 1e3}] $simulated $pins]
puts "$tag: done"
