# Clock change for the clk_core skew margin

if {![info exists ::env(FLOW_MODE)]} {
  set ::env(FLOW_MODE) func
}
source flow/spare_setup.tcl
set input $::env(CLOCK_INPUT)
set output_db $::env(CLOCK_OUT)
file mkdir $out
read_db $input
set ::clock_tree_built 1
read_constraints
set db [ord::get_db]
set block [ord::get_db_block]
puts "spare_clock: read $input"

# Spread goal (s)
# The plan asks for at most 95 ps at SS. The change stops at 92 ps, because the lanes are
# counted here from their view's latency and flat timing reads their registers.
set spread_goal 92e-12

# Extract the input's wires
# Extraction changes the routed wires in memory, so it runs in a session of its own.
set spef $out/clock_input.spef
set ::env(CLOCK_SPEF) $spef
exec openroad -no_init -exit flow/spare_clock_extract.tcl >@ stdout 2>@ stderr

# Read the extracted wires
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_slack clock_input

# Lane clock latency from its timing view (s, rising edge)
proc lane_internal {corner} {
  set file [open $::lane_dir/abstract/cpr_lane_$corner.lib]
  set text [read $file]
  close $file
  set first [string first {pin("clk_core")} $text]
  if {$first < 0} {
    error "spare_clock: no clk_core pin in cpr_lane_$corner.lib"
  }
  set pin_text [string range $text $first [string first {pin(} $text [expr {$first + 1}]]]
  set found {}
  foreach type {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\)[^v]*values\("([-0-9.eE]+)"\)} $type]
    if {![regexp $pattern $pin_text -> value]} {
      error "spare_clock: no ${type}_clock_tree_path on clk_core in cpr_lane_$corner.lib"
    }
    dict set found $type [expr {$value * 1e-12}]
  }
  return $found
}
set lane_latency [lane_internal slow]

# Register clock pins of clk_core
# The SRAM clock pins are left out, because they are hung ahead of the registers on purpose.
# Each lane counts with its pin's arrival plus the earliest and the latest latency of its view.
set register_pins {}
foreach pin [sta::all_registers -clock_pins] {
  set cell [[$pin instance] cell]
  if {[string match fakeram* [$cell name]] || [$cell name] eq "cpr_lane"} continue
  lappend register_pins $pin
}
set lane_pins [lmap lane [get_cells -filter "ref_name == cpr_lane"] {get_pins [get_full_name $lane]/clk_core}]
puts "spare_clock: [llength $register_pins] register clock pins and [llength $lane_pins] lanes on clk_core"
set core_rise [[sta::find_clock clk_core] time rise]

# Arrival of the rising clk_core edge at the slow corner (s)
# A pin's arrival is the midway point of its early and late arrival, as in flat timing.
proc slow_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach early_late {min max} {
    set paths [$vertex path_iterator rise $early_late]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow \S+ clk_core \^ \(clock prop} [$path tag]]} {
        lappend times [expr {[$path arrival] - $::core_rise}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# Arrivals, spread, slack and both ends
proc measure {} {
  set setup [sta::worst_slack -max -scene slow]
  set hold [sta::worst_slack -min -scene fast]
  set arrivals [dict create]
  foreach pin $::register_pins {
    set arrival [slow_arrival $pin]
    if {$arrival ne ""} {
      dict set arrivals [get_full_name $pin] $arrival
    }
  }
  foreach pin $::lane_pins {
    set arrival [slow_arrival $pin]
    if {$arrival eq ""} {
      error "spare_clock: no clk_core arrival at [get_full_name $pin]"
    }
    dict set arrivals "[get_full_name $pin] first" [expr {$arrival + [dict get $::lane_latency min]}]
    dict set arrivals "[get_full_name $pin] last" [expr {$arrival + [dict get $::lane_latency max]}]
  }
  set entries [lsort -real -index 1 [lmap {name time} $arrivals {list $name $time}]]
  lassign [lindex $entries 0] early_pin early
  lassign [lindex $entries end] late_pin late
  return [dict create spread [expr {$late - $early}] early $early late $late \
    early_pin [lindex $early_pin 0] late_pin [lindex $late_pin 0] setup $setup hold $hold]
}
proc describe {result} {
  return [format "spread %.1f ps from %s at %.1f to %s at %.1f ps, setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
    [expr {[dict get $result spread] * 1e12}] [dict get $result early_pin] \
    [expr {[dict get $result early] * 1e12}] [dict get $result late_pin] \
    [expr {[dict get $result late] * 1e12}] [dict get $result setup] [dict get $result hold]]
}

# Threshold swaps on the clock paths of both ends
# A buffer's LVT, RVT and SLVT cells share their footprint and pins and differ in the
# implant alone, so a swap moves no cell and no wire. The latest register's clock buffers
# are tried one flavour faster and the earliest register's one flavour slower, up to six
# buffers above each, across clock gates. No clock gate is swapped.
set flavours {SL L R}
proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set term [$net getFirstOutput]
  if {$term eq "NULL"} {
    return ""
  }
  return [$term getInst]
}
proc pin_term {name} {
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "spare_clock: no instance for $name"
  }
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}
proc path_buffers {pin_name} {
  set net [[pin_term $pin_name] getNet]
  set buffers {}
  for {set depth 0} {$depth < 12 && [llength $buffers] < 6} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    if {![string match BUF* $master]} break
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }
  return $buffers
}
proc swapped_master {inst step} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem flavour]} {
    return ""
  }
  set index [expr {[lsearch -exact $::flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavours]} {
    return ""
  }
  set other $stem[lindex $::flavours $index]
  if {[$::db findMaster $other] eq "NULL" || ![llength [get_lib_cells -quiet */$other]]} {
    return ""
  }
  return $other
}

# Registers below a clock buffer, for the tie between equal spreads
proc registers_below {inst} {
  set count 0
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set load [$term getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master] || ([string match ICG* $master] && [[$term getMTerm] getName] eq "CLK")} {
        set next_net [[$load findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
        if {$next_net ne "NULL"} {
          lappend nets $next_net
        }
      } elseif {[[$term getMTerm] getName] eq "CLK"} {
        incr count
      }
    }
  }
  return $count
}

# Bring in the ends
# Each pass tries every swap on both ends' paths and keeps the one that gives the smallest
# spread with setup and hold still met, the one over fewer registers on a tie. It ends at
# the goal, or when no swap gains 0.3 ps. The slack is the functional mode's, and flat
# timing judges the other modes.
set start [measure]
puts "spare_clock: start, [describe $start]"
set current $start
set changes {}
for {set pass 1} {$pass <= 8 && [dict get $current spread] > $spread_goal} {incr pass} {
  set candidates {}
  foreach {end step} {late_pin -1 early_pin 1} {
    foreach inst [path_buffers [dict get $current $end]] {
      set from [[$inst getMaster] getName]
      set to [swapped_master $inst $step]
      if {$to eq ""} continue
      $inst swapMaster [$db findMaster $to]
      set result [measure]
      $inst swapMaster [$db findMaster $from]
      set below [registers_below $inst]
      puts "spare_clock: pass $pass, [$inst getName] $from to $to ($below registers): [describe $result]"
      if {[dict get $result setup] < min(0.0, [dict get $start setup]) || \
          [dict get $result hold] < min(0.0, [dict get $start hold]) || \
          [dict get $result spread] > [dict get $current spread] - 0.3e-12} continue
      lappend candidates [list [format %.1f [expr {[dict get $result spread] * 1e12}]] $below [$inst getName] $from $to]
    }
  }
  if {![llength $candidates]} {
    puts "spare_clock: pass $pass, no swap gains"
    break
  }
  lassign [lindex [lsort -real -index 0 [lsort -integer -index 1 $candidates]] 0] spread below name from to
  [$block findInst $name] swapMaster [$db findMaster $to]
  lappend changes [list $name $from $to $below]
  set current [measure]
  puts "spare_clock: pass $pass, kept $name $from to $to: [describe $current]"
}

# Stop on a miss of the plan's bound
if {[dict get $current spread] > 95e-12} {
  error [format "spare_clock: clk_core spread %.1f ps at SS after %d swaps, over the plan's 95 ps" \
    [expr {[dict get $current spread] * 1e12}] [llength $changes]]
}

# Record the change
# No net changes its pins, so the list of nets to route stays empty.
set handle [open $out/clock_change.tsv w]
puts $handle "# generated by flow/spare_clock.tcl"
puts $handle [join {kind name master detail} \t]
foreach change $changes {
  lassign $change name from to below
  puts $handle [join [list resized $name $to "from $from, clock of $below registers"] \t]
}
close $handle
close [open $out/clock_nets.txt w]

write_db $output_db
report_slack clock_change
puts [format "spare_clock: 0 cells added, %d resized, 0 reconnected, 0 nets changed; clk_core spread %.1f to %.1f ps at SS (goal %.0f ps), setup WNS %.1f ps, hold WNS %.1f ps; wrote %s" \
  [llength $changes] [expr {[dict get $start spread] * 1e12}] [expr {[dict get $current spread] * 1e12}] \
  [expr {$spread_goal * 1e12}] [dict get $current setup] [dict get $current hold] $output_db]
