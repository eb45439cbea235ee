# Scan enables held by each mode

foreach name {SCAN_MODE SCAN_TOP_NETLIST SCAN_LANE_NETLIST SCAN_LIBERTY} {
  if {![info exists ::env($name)]} {
    puts "scan_exception: FAIL, $name is not set"
    exit 1
  }
}
set mode $::env(SCAN_MODE)
set expected [expr {$mode eq "shift" ? 1 : 0}]
puts "scan_exception: $mode mode, every SE pin expected at $expected"

# Build the flat block from the netlists alone
set tag scan_exception
set process SS
set top_netlist $::env(SCAN_TOP_NETLIST)
set lane_netlist $::env(SCAN_LANE_NETLIST)
set top_spef ""
set lane_spef ""
set seq_dir $::env(SCAN_LIBERTY)
source scripts/flat_design.tcl
source scripts/spare_cells.tcl

# Constraints of the mode, with the clock tree built
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc constraints/cpr_top.sdc

# Spare flops, which are exempt
# A flop is a spare only while D, SI, SE and CLK are on tie cells and QN drives nothing, so a
# spare taken into use by a metal fix is checked again like any other flop.
set spares [find_spares]
set exempt [dict create]
foreach cell [dict get $spares flop] {
  dict set exempt [get_full_name $cell] 1
}
puts "scan_exception: [spare_summary $spares]"

# Check the SE pin of each scan flop against the mode's value
# Returns the number checked, the number that differ, and the first five of those with their values.
# A flop whose SE is on a tie cell but which is no spare is named with the pin that makes it none.
proc check_enables {cells} {
  set checked 0
  set wrong {}
  set wrong_count 0
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $::exempt $name]} continue
    set enable [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SE"]
    if {![string match SDFH* [get_property $cell ref_name]] || [llength $enable] != 1} {
      set value "no scan flop ([get_property $cell ref_name])"
    } else {
      set value [sta::pin_sim_logic_value $enable]
    }
    incr checked
    if {$value ne $::expected} {
      incr wrong_count
      if {[llength $wrong] < 5} {
        set text "$name/SE $value"
        set net [get_nets -quiet -of_objects $enable]
        if {[llength $enable] == 1 && $net ni {"" NULL}} {
          set drivers [lindex [net_ends $net] 0]
          if {[llength $drivers] == 1 && ![$drivers is_top_level_port]
              && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} {
            append text " (SE on a tie cell, but no spare: [spare_reason $cell])"
          }
        }
        lappend wrong $text
      }
    }
  }
  return [list $checked $wrong_count $wrong]
}

# Report one check
proc verdict {item checked wrong_count wrong what} {
  if {$checked == 0} {
    puts "FAIL $item $::mode: no $what found"
  } elseif {$wrong_count == 0} {
    puts "PASS $item $::mode: SE at $::expected on all $checked $what"
  } else {
    puts "FAIL $item $::mode: SE not at $::expected on $wrong_count of $checked $what, [join $wrong {, }]"
  }
}

# Flops whose SI pins the exception names
# The SDC is read at global scope, so the list it built for set_false_path is still at hand.
if {$mode ne "shift"} {
  if {![info exists scan_data_pins]} {
    puts "FAIL scan_exception_pins $mode: the SDC left no list of scan data pins"
  } else {
    set top_pins [llength [get_pins -quiet */SI]]
    puts "scan_exception: the exception names [llength $scan_data_pins] of $top_pins SI pins in the top"
    set cells [get_cells -quiet -of_objects $scan_data_pins]
    verdict scan_exception_pins {*}[check_enables $cells] "flops whose SI pin the exception names"
  }
}

# Every scan flop of the block, the lanes' too
set cells [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]
set in_lanes [llength [lsearch -all -regexp [lmap cell $cells {get_full_name $cell}] {^u_lane[0-3]/}]]
puts "scan_exception: [llength $cells] scan flops, $in_lanes of them in the lanes, [dict size $exempt] spare flops exempted"
verdict scan_enables {*}[check_enables $cells] "scan flops"

puts "scan_exception: $mode done"
