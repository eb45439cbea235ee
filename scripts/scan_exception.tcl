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

# Constraints of the mode, with the clock tree built
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc constraints/cpr_top.sdc

# Check the SE pin of each scan flop against the mode's value
# Returns the number checked, the number that differ, and the first five of those with their values.
proc check_enables {cells} {
  set checked 0
  set wrong {}
  set wrong_count 0
  foreach cell $cells {
    set name [get_full_name $cell]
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
        lappend wrong "$name/SE $value"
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
puts "scan_exception: [llength $cells] scan flops, $in_lanes of them in the lanes"
verdict scan_enables {*}[check_enables $cells] "scan flops"

puts "scan_exception: $mode done"
