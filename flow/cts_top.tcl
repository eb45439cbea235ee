# Block clock tree

source flow/setup.tcl
read_db $out/repair.odb
read_constraints
set_wire_parasitics
set_flow_routing_layers
bar_cells [concat $barred_cells $slvt_cells]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_time [clock seconds]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Clock nets
# Nets that insert_buffer makes on the clock's path are signal nets, which the placement
# estimate gives the platform's signal resistance (32 ohm/mm) in place of the clock
# wire's M5 figure (19 ohm/mm). Every net from a clock port through buffers, inverters and
# clock gates to the register pins is marked as a clock net ahead of each estimate.
# In run top-7 the 27 nets so made read lane 3's 226 um branch 24 ps slower than the same
# placement with its nets marked, and the lane came 25 ps early once routed.
proc mark_clock_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach port {clk_core clk_apb tck} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  set seen [dict create]
  set marked 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    if {[$net getSigType] ne "CLOCK"} {
      $net setSigType CLOCK
      incr marked
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set cell [$master getName]
      if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $cell]} continue
      if {[string match ICG* $cell] && [[$iterm getMTerm] getName] ne "CLK"} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $marked
}

proc estimate {} {
  mark_clock_nets
  estimate_parasitics -placement
}

# Lane clock latency from its timing view (ps, rising edge)
# The view gives the earliest and the latest register behind clk_core as the clock pin's
# min_clock_tree_path and max_clock_tree_path.
proc lane_internal {corner} {
  set file [open build/cpr_lane/abstract/cpr_lane_$corner.lib]
  set text [read $file]
  close $file
  set first [string first {pin("clk_core")} $text]
  if {$first < 0} {
    error "cts: no clk_core pin in cpr_lane_$corner.lib"
  }
  set last [string first {pin(} $text [expr {$first + 1}]]
  set pin_text [string range $text $first $last]
  set found {}
  foreach type {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\)[^v]*values\("([-0-9.eE]+)"\)} $type]
    if {![regexp $pattern $pin_text -> value]} {
      error "cts: no ${type}_clock_tree_path on clk_core in cpr_lane_$corner.lib"
    }
    dict set found $type $value
  }
  return $found
}

set lane_latency [dict create slow [lane_internal slow] fast [lane_internal fast]]
dict for {corner values} $lane_latency {
  puts [format "cts: lane clock latency at %s from its view: %.1f to %.1f ps" \
    $corner [dict get $values min] [dict get $values max]]
}

# Tree figures
# Skew is the spread of the registers' clock arrivals in each clock. A lane's registers
# arrive at its pin's arrival plus the view's latency, and the flat spread of clk_core
# counts them with the top's registers.
proc report_tree {stage} {
  foreach corner {slow fast} {
    foreach clock {clk_core clk_apb tck} {
      lassign [::clock_arrival::measure $clock] name pins means
      if {![dict size $means]} {
        error "cts: $clock reaches no register with a propagated clock"
      }
      set times {}
      dict for {pin corners} $pins {
        lappend times [expr {[dict get $corners $corner] * 1e12}]
      }
      set early [tcl::mathfunc::min {*}$times]
      set late [tcl::mathfunc::max {*}$times]
      set mean [expr {[dict get $means $corner] * 1e12}]
      puts [format "cts: %s %s %s skew %.1f ps (%d registers from %.1f to %.1f ps, mean %.1f ps)" \
        $stage $corner $clock [expr {$late - $early}] [llength $times] $early $late $mean]
      if {$clock ne "clk_core"} continue

      # lanes against the top's registers
      set internal [dict get $::lane_latency $corner]
      set internal_mid [expr {([dict get $internal min] + [dict get $internal max]) / 2.0}]
      set flat_early $early
      set flat_late $late
      foreach lane [lsort [get_cells -filter "ref_name == cpr_lane"]] {
        set lane_name [get_full_name $lane]
        set vertex [lindex [[sta::find_pin $lane_name/clk_core] vertices] 0]
        set arrivals [::clock_arrival::at_vertex $vertex rise 1]
        if {![dict exists $arrivals clk_core $corner]} {
          error "cts: no clk_core arrival at $lane_name/clk_core"
        }
        set pin_arrival [expr {[dict get $arrivals clk_core $corner] * 1e12}]
        set lane_mid [expr {$pin_arrival + $internal_mid}]
        puts [format "cts: %s %s %s/clk_core %.1f ps, registers at %.1f ps (%.1f to %.1f), %+.1f ps from the top's mean" \
          $stage $corner $lane_name $pin_arrival $lane_mid \
          [expr {$pin_arrival + [dict get $internal min]}] [expr {$pin_arrival + [dict get $internal max]}] \
          [expr {$lane_mid - $mean}]]
        set flat_early [expr {min($flat_early, $pin_arrival + [dict get $internal min])}]
        set flat_late [expr {max($flat_late, $pin_arrival + [dict get $internal max])}]
      }
      puts [format "cts: %s %s clk_core flat skew %.1f ps (top and lane registers from %.1f to %.1f ps)" \
        $stage $corner [expr {$flat_late - $flat_early}] $flat_early $flat_late]
    }
  }
  set setup_wns [sta::worst_slack -max -scene slow]
  set setup_tns [sta::total_negative_slack -max -scene slow]
  set hold_wns [sta::worst_slack -min -scene fast]
  set hold_tns [sta::total_negative_slack -min -scene fast]
  puts [format "cts: %s setup WNS %.1f TNS %.1f ps (slow), hold WNS %.1f TNS %.1f ps (fast)" \
    $stage $setup_wns $setup_tns $hold_wns $hold_tns]
}

# Root gates and their enable flops at the clock root
# Placement pulls each root gate toward its lane or the coarse line, and its enable flop
# toward the control logic. Each gate must see the clock ahead of the tree, so both are
# moved beside the clk_core port, and the gate's output carries the clock from there.
set root_box [[$block findBTerm clk_core] getBBox]
set root_x [$root_box xCenter]
set root_y [$root_box yCenter]
set core_box [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set root_reach 10.0
set root_gates {}
foreach inst [$block getInsts] {
  if {[string match {u_clock_control.u_gate_*.u_icg} [$inst getName]]} {
    lappend root_gates $inst
  }
}
set root_gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_gates]
if {[llength $root_gates] != 5} {
  error "cts: expected five root clock gates, found [llength $root_gates]"
}
set root_cells {}
set slot 0
foreach gate $root_gates {
  # find the enable flop behind buffers and inverters
  set net [[$gate findITerm ENA] getNet]
  set flop ""
  for {set depth 0} {$depth < 4 && $flop eq ""} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      error "cts: no driver on the enable of [$gate getName]"
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      set flop $driver
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "cts: the enable of [$gate getName] comes from $master [$driver getName]"
    }
  }
  if {$flop eq ""} {
    error "cts: no enable flop within four cells of [$gate getName]"
  }

  # check that a lane gate drives its lane's clock pin alone
  if {[regexp {u_gate_lane([0-3])} [$gate getName] -> index]} {
    set loads {}
    foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$term isOutputSignal]} {
        lappend loads "[[$term getInst] getName]/[[$term getMTerm] getName]"
      }
    }
    if {$loads ne [list u_lane$index/clk_core]} {
      error "cts: [$gate getName] should drive u_lane$index/clk_core alone, not $loads"
    }
  }

  # move the pair next to the port, one pair to a row
  set y [expr {[$core_box yMin] + (2 * $slot + 1) * $row_height}]
  foreach {inst x} [list $gate $root_x $flop [expr {$root_x + 3 * $dbu}]] {
    lassign [$inst getLocation] old_x old_y
    set distance [microns [expr {abs($old_x - $root_x) + abs($old_y - $root_y)}]]
    if {$distance > $root_reach} {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    puts [format "cts: %s placed at (%.1f, %.1f) um, %.1f um from clk_core" \
      [$inst getName] [microns $old_x] [microns $old_y] $distance]
    lappend root_cells $inst
  }
  incr slot
}

# Split the root
# The root gates stay on the port's net, ahead of the tree. Every other load moves behind
# one buffer at the port, where the tree of the ungated registers and the local gates
# starts. The enable flops go with the other registers, because on the port's net they
# would be clocked about 400 ps before the rest of the domain. On the tree, each enable
# still has the period less the tree's latency, about 470 ps, to reach its gate.
set root_net [[$block findBTerm clk_core] getNet]
set tree_net [odb::dbNet_create $block clk_core_tree]
$tree_net setSigType CLOCK
set moved_loads 0
foreach term [$root_net getITerms] {
  if {[$term isOutputSignal] || [lsearch -exact $root_gates [$term getInst]] >= 0} continue
  $term disconnect
  $term connect $tree_net
  incr moved_loads
}
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clock_root_buffer]
[$root_buffer findITerm A] connect $root_net
[$root_buffer findITerm Y] connect $tree_net
$root_buffer setLocation [expr {$root_x + 6 * $dbu}] [expr {[$core_box yMin] + $row_height}]
$root_buffer setPlacementStatus PLACED
puts "cts: $moved_loads loads of clk_core moved behind clock_root_buffer"
detailed_placement
foreach inst [concat $root_cells [list $root_buffer]] {
  lassign [$inst getLocation] x y
  puts [format "cts: %s now at (%.1f, %.1f) um" [$inst getName] [microns $x] [microns $y]]
}

# Scan output buffers
# Each chain ends on an AND gate that holds its scan_out low outside shift, and the port
# buffers of the repair stage skip it, since scan_en's case value makes its output a
# constant. Sign-off wants a buffer between each port and the logic, and found the gate
# driving the port's wire alone at up to 400 ps of slew in run top-5. Each gate gets a
# buffer at its port.
set scan_out_buffers 0
foreach port [$block getBTerms] {
  if {![string match {scan_out*} [$port getName]]} continue
  set net [$port getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "cts: [$port getName] has no driver"
  }
  if {[string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set box [$port getBBox]
  set x [expr {min(max([$box xCenter], [$core_box xMin]), [$core_box xMax] - 2 * $dbu)}]
  set y [expr {min(max([$box yCenter], [$core_box yMin]), [$core_box yMax] - 2 * $row_height)}]
  set label [regsub -all {[^A-Za-z0-9_]} [$port getName] _]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [sta::find_net [$net getName]] \
    -location [list [microns $x] [microns $y]] \
    -buffer_name output_${label}_buffer -net_name output_${label}_net
  incr scan_out_buffers
}
puts "cts: $scan_out_buffers scan outputs buffered at their ports"

# Repair the nets that the moves lengthened
# test_mode, bist_mode and scan_en reach every clock gate, every lane or every scan flop,
# and their case analysis hides them from repair_design, so it is released for the repair
# and set again with the constraints.
estimate
unset_case_analysis [get_pins {test_mode_reg/QN bist_mode_reg/QN}]
unset_case_analysis [get_ports scan_en]
repair_design
read_constraints
detailed_placement

# Take the SRAM clock pins off the coarse line's clock
# The tree builder would put the SRAMs on a macro tree of their own and clock them far
# from the registers. They are hung on the coarse line's register tree below instead.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set term [$inst findITerm clk]
  if {[[$term getNet] getName] ne "coarse_clk"} {
    error "cts: [$inst getName] is not clocked by the coarse line's gate"
  }
  lappend sram_pins $term
  $term disconnect
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off the tree"

# Build the tree
# The tree builder works from the clocks' sources. For its run, clk_core starts at the root
# buffer and the coarse line's tree at its gate, so the port's net, which feeds the root
# gates directly, gets no tree. The SDC is read again once the tree is built.
set period [get_property [get_clocks clk_core] period]
create_clock -name clk_core -period $period [get_pins clock_root_buffer/Y]
create_clock -name coarse_tree -period $period [get_pins u_clock_control.u_gate_coarse.u_icg/GCLK]

# The builder moves the driver of every net it builds to the middle of that net's loads,
# so the root gates and the root buffer are held in place while it runs.
set root_drivers [concat $root_gates [list $root_buffer]]
foreach inst $root_drivers {
  $inst setPlacementStatus FIRM
}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -apply_ndr none
foreach inst $root_drivers {
  $inst setPlacementStatus PLACED
}
delete_clock [get_clocks coarse_tree]
read_constraints
set_propagated_clock [all_clocks]
estimate

# Clock arrival at a pin (s, slow corner, rising edge)
proc slow_arrival {term} {
  sta::worst_slack_cmd max
  set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $times clk_core slow]} {
    error "cts: no clk_core arrival at $name"
  }
  return [dict get $times clk_core slow]
}

# Load pins of a net
proc net_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      lappend loads $term
    }
  }
  return $loads
}

# Buffer a long clock wire
# The first buffer stands beside the driver, which is a weak clock gate, the last beside
# the one load, and the others evenly between, at most 80 um apart, on the way north or
# south, then east or west. insert_buffer puts each new buffer just ahead of the load, so
# the chain is built from the driver's end.
proc buffer_clock_wire {driver_term prefix} {
  set loads [net_loads [$driver_term getNet]]
  if {[llength $loads] != 1} {
    error "cts: [[$driver_term getNet] getName] should have one load, not [llength $loads]"
  }
  set load_term [lindex $loads 0]
  lassign [$driver_term getAvgXY] found driver_x driver_y
  lassign [$load_term getAvgXY] found load_x load_y
  set rise [expr {$load_y - $driver_y}]
  set run [expr {$load_x - $driver_x}]
  set length [expr {abs($rise) + abs($run)}]
  set count [expr {int(ceil([microns $length] / 80.0)) + 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * ($index - 1) / double($count - 1)}]
    if {$along <= abs($rise)} {
      set x $driver_x
      set y [expr {$driver_y + ($rise < 0 ? -$along : $along)}]
    } else {
      set x [expr {$driver_x + ($run < 0 ? -1 : 1) * ($along - abs($rise))}]
      set y $load_y
    }
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [get_nets [[$load_term getNet] getName]] \
      -location [list [microns $x] [microns $y]] \
      -buffer_name ${prefix}_buffer_$index -net_name ${prefix}_net_$index
  }
  puts [format "cts: %s buffered with %d buffers over %.1f um" $prefix $count [microns $length]]
  return $load_term
}

# Delay a clock pin to a target
# Buffers are added just ahead of the pin until the arrival at the measured pin (the same
# pin unless given) is within 15 ps, about half a buffer's delay, of the target.
proc delay_to_target {term target prefix {measured ""}} {
  if {$measured eq ""} {
    set measured $term
  }
  lassign [$term getAvgXY] found x y
  set added 0
  while 1 {
    estimate
    set arrival [slow_arrival $measured]
    if {$target - $arrival < 15e-12 || $added >= 12} break
    incr added
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [[$term getNet] getName]] \
      -location [list [expr {[microns $x] - 2.0}] [microns $y]] \
      -buffer_name ${prefix}_delay_$added -net_name ${prefix}_delay_net_$added
  }
  return [list $arrival $added]
}

# Mean register arrival at the slow corner (s)
proc register_mean {} {
  return [dict get [lindex [::clock_arrival::measure clk_core] 2] slow]
}

# Middle of the top's register arrivals at the slow corner (s)
proc register_middle {} {
  set times {}
  dict for {pin corners} [lindex [::clock_arrival::measure clk_core] 1] {
    lappend times [dict get $corners slow]
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# Carry the coarse gate's clock to its tree
# The builder starts the tree at the middle of the coarse line, about 140 um from the gate.
set coarse_gate [lindex $root_gates [lsearch -regexp [lmap gate $root_gates {$gate getName}] coarse]]
estimate
set coarse_top [buffer_clock_wire [$coarse_gate findITerm GCLK] coarse_clock]

# Balance the coarse line against the free registers
# The coarse line's registers come through the gate and its wire, and the others through
# the root buffer. The earlier of the two trees is delayed at its top.
estimate
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
set sums {coarse 0.0 free 0.0}
set counts {coarse 0 free 0}
dict for {pin corners} $latencies {
  # walk up the tree to a gate or the port
  set net [[sta::sta_to_db_pin $pin] getNet]
  set group free
  for {set depth 0} {$depth < 30 && ![llength [$net getBTerms]]} {incr depth} {
    set driver [[$net getFirstOutput] getInst]
    if {[$driver getName] eq [$coarse_gate getName]} {
      set group coarse
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
  }
  dict set sums $group [expr {[dict get $sums $group] + [dict get $corners slow]}]
  dict incr counts $group
}
set coarse_mean [expr {[dict get $sums coarse] / [dict get $counts coarse]}]
set free_mean [expr {[dict get $sums free] / [dict get $counts free]}]
set free_top [lindex [net_loads $tree_net] 0]
if {$coarse_mean > $free_mean} {
  set early_top $free_top
  set prefix free_tree
} else {
  set early_top $coarse_top
  set prefix coarse_tree
}
set shift [expr {abs($coarse_mean - $free_mean)}]
lassign [delay_to_target $early_top [expr {[slow_arrival $early_top] + $shift}] $prefix] arrival added
puts [format "cts: coarse registers at %.1f ps, free registers at %.1f ps, %d delay buffers on %s" \
  [expr {$coarse_mean * 1e12}] [expr {$free_mean * 1e12}] $added [[$early_top getInst] getName]]

# Hang each SRAM on the coarse line's tree
# Its clock pin goes on the buffer, near the macro, whose arrival is about 50 ps ahead of
# the mean register arrival. The early clock gives the read data more of the cycle and the
# write inputs more hold margin.
estimate
set mean [register_mean]
set sram_target [expr {$mean - 50e-12}]
set buffers {}
set nets [list [$coarse_top getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach sink [net_loads $net] {
    set inst [$sink getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL"} continue
    lappend nets [$output getNet]
    lappend buffers [list $inst [slow_arrival $output]]
  }
}
foreach term $sram_pins {
  lassign [$term getAvgXY] found sram_x sram_y
  set best ""
  set best_score 1e30
  foreach candidate $buffers {
    lassign $candidate inst arrival
    lassign [$inst getLocation] x y
    set distance [microns [expr {abs($x - $sram_x) + abs($y - $sram_y)}]]
    # Each 10 ps off the target counts as 5 um of wire. Run top-3 weighed them as 20 um,
    # and a macro 60 um from its buffer read 101 ps of clock slew against sign-off's 60.
    if {$distance > 40.0} continue
    set score [expr {2.0 * $distance + abs($arrival - $sram_target) / 1e-12}]
    if {$score < $best_score} {
      set best_score $score
      set best $candidate
    }
  }
  if {$best eq ""} {
    error "cts: no coarse line clock buffer for [[$term getInst] getName]"
  }
  lassign $best inst arrival
  $term connect [[$inst findITerm Y] getNet]
  puts [format "cts: %s/clk on %s, %.1f ps against a register mean of %.1f ps" \
    [[$term getInst] getName] [$inst getName] [expr {$arrival * 1e12}] [expr {$mean * 1e12}]]
}

# Lane branches
# Each lane gate drives one clock pin, 60 to 230 um away, which the tree builder leaves
# alone. Its wire is buffered, and the pin's arrival plus the lane's own latency (the
# middle of its view's range) is then brought to the middle of the top's register
# arrivals. The top's spread is lopsided, 33 ps before its mean and 55 ps after, so a lane
# at the mean widened the block's flat skew by the lane's own early half.
set internal [dict get $lane_latency slow]
set internal_mid [expr {([dict get $internal min] + [dict get $internal max]) / 2.0 * 1e-12}]
estimate
set lane_target [expr {[register_middle] - $internal_mid}]
set lane_pins {}
set lane_late 0.0
foreach gate $root_gates {
  if {![regexp {u_gate_(lane[0-3])} [$gate getName] -> lane]} continue
  set pin_term [buffer_clock_wire [$gate findITerm GCLK] ${lane}_clock]
  if {[[$pin_term getInst] getMaster] ne [[ord::get_db] findMaster cpr_lane]} {
    error "cts: [$gate getName] should drive a lane clock pin"
  }
  dict set lane_pins $lane $pin_term
  estimate
  set arrival [slow_arrival $pin_term]
  puts [format "cts: %s clock pin at %.1f ps on its buffered wire, target %.1f ps" \
    $lane [expr {$arrival * 1e12}] [expr {$lane_target * 1e12}]]
  set lane_late [expr {max($lane_late, $arrival - $lane_target)}]
}

# delay both trees when the farthest lane cannot reach the target
# Lane 3's pin is 230 um from the gate, and its chain alone can take longer than the
# target allows.
if {$lane_late > 15e-12} {
  foreach {top prefix} [list $free_top free_tree_late $coarse_top coarse_tree_late] {
    lassign [delay_to_target $top [expr {[slow_arrival $top] + $lane_late}] $prefix] arrival added
    puts [format "cts: %d delay buffers on %s for the lanes" $added [[$top getInst] getName]]
  }
}

detailed_placement

# Late leaves on long wires
# The tree builder can hang leaf buffers on a parent far away: in run top-6 the leaves of
# the root gates' enable flops and the BIST result registers, beside the clk_core port,
# hung on a buffer 103 um north, whose wire reached them at 130 to 190 ps of slew, and
# their registers arrived 40 to 63 ps after the mean, the latest of the domain after the
# CORDIC. A repeater for one leaf alone gained 1 to 5 ps, since the others still loaded the
# long wire. A leaf whose registers arrive over 40 ps after the mean and whose input reads
# over 60 ps of slew marks its parent net: the loads of that net over 60 ps all move behind
# one repeater at their centre.
proc register_clock_pin {term} {
  return [expr {[[$term getMTerm] getName] eq "CLK" \
    && ![string match ICG* [[[$term getInst] getMaster] getName]]}]
}
proc pin_slew {term} {
  return [get_property [sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"] slew_max]
}
proc clk_core_mean {terms} {
  set arrivals {}
  foreach term $terms {
    if {[catch {slow_arrival $term} arrival]} {
      return ""
    }
    lappend arrivals $arrival
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
estimate
set mean [register_mean]
set leaves [dict create]
foreach inst [$block getInsts] {
  set term [$inst findITerm CLK]
  if {$term eq "NULL" || [$term getNet] eq "NULL" || ![register_clock_pin $term]} continue
  set driver [[$term getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  dict lappend leaves [[$driver getInst] getName] $term
}
set parents [dict create]
dict for {leaf_name registers} $leaves {
  set input [[$block findInst $leaf_name] findITerm A]
  set input_net [$input getNet]
  if {$input_net eq "NULL" || [$input_net getFirstOutput] eq "NULL"} continue
  set leaf_mean [clk_core_mean $registers]
  if {$leaf_mean eq "" || $leaf_mean - $mean <= 40e-12} continue
  if {[pin_slew $input] <= 60.0} continue
  dict lappend parents [$input_net getName] $registers
}
set repeated 0
dict for {net_name register_groups} $parents {
  set registers [concat {*}$register_groups]
  set before [clk_core_mean $registers]
  set net [$block findNet $net_name]
  set far {}
  set sum_x 0.0
  set sum_y 0.0
  foreach term [net_loads $net] {
    if {[pin_slew $term] <= 60.0} continue
    lappend far [sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    lassign [$term getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  incr repeated
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [sta::find_net $net_name] -load_pins $far \
    -location [list [microns [expr {$sum_x / [llength $far]}]] [microns [expr {$sum_y / [llength $far]}]]] \
    -buffer_name clock_repeater_$repeated -net_name clock_repeater_net_$repeated
  estimate
  puts [format "cts: %s repeated for %d of its loads, %d late registers from %.1f to %.1f ps (mean %.1f ps)" \
    $net_name [llength $far] [llength $registers] [expr {$before * 1e12}] \
    [expr {[clk_core_mean $registers] * 1e12}] [expr {$mean * 1e12}]]
}
puts "cts: $repeated clock nets repeated for late leaves"
detailed_placement

# Clock source above a register pin: its nearest clock gate, or the port
proc tree_key {term} {
  set net [$term getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return [$driver getName]
    }
    set net [$input getNet]
  }
  error "cts: no clock source above [[$term getInst] getName]"
}

# Clock buffers below a source, each with its output's arrival
proc tree_buffers {key} {
  if {$key eq "port"} {
    set nets [list [[$::block findBTerm clk_core] getNet]]
  } else {
    set nets [list [[[$::block findInst $key] findITerm GCLK] getNet]]
  }
  set buffers {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach sink [net_loads $net] {
      set inst [$sink getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} continue
      lappend nets [$output getNet]
      lappend buffers [list $inst [slow_arrival $output]]
    }
  }
  return $buffers
}

# Registers that an input port reaches through combinational cells
proc port_registers {net depth} {
  set registers {}
  foreach term [net_loads $net] {
    set inst [$term getInst]
    if {[[$inst getMaster] getType] ne "CORE"} continue
    if {[$inst findITerm CLK] ne "NULL"} {
      lappend registers $inst
    } elseif {$depth < 8} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend registers {*}[port_registers [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $registers
}

# Bring the port registers near their mean arrival
# Sign-off holds the registers on clk_core's port paths within 5% of the period (44 ps) of
# their mean arrival at every corner. The input registers lie along the west edge, at the far
# ends of their trees. Each one more than 20 ps from the mean moves to a clock buffer of its
# own tree, within 30 um, whose arrival is nearest the mean. A buffer takes at most 12 loads,
# since more would slow the registers already on it, and the pass is repeated three times.
set port_clock_pins {}
foreach term [$block getBTerms] {
  if {![regexp {^(sym_in_|pilot_)} [$term getName]] || [$term getNet] eq "NULL"} continue
  foreach inst [port_registers [$term getNet] 0] {
    dict set port_clock_pins [$inst getName] [$inst findITerm CLK]
  }
}
proc port_spread {pins} {
  set arrivals [lmap term [dict values $pins] {slow_arrival $term}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  return [list $mean $low $high]
}
estimate
lassign [port_spread $port_clock_pins] port_mean low high
puts [format "cts: %d port registers at %.1f to %.1f ps, mean %.1f ps" [dict size $port_clock_pins] \
  [expr {$low * 1e12}] [expr {$high * 1e12}] [expr {$port_mean * 1e12}]]

# Whole leaves first
# The registers of one leaf share its arrival, and the leaves of the input registers drift
# by up to 60 ps from one end of the coarse line to the other. A late leaf takes its clock
# from a buffer further up its tree, and an early one gets a delay buffer ahead of it. Each
# change is measured, and undone unless it brings the leaf 5 ps nearer the mean.
proc leaf_groups {pins} {
  set groups [dict create]
  dict for {name term} $pins {
    set driver [[[$term getNet] getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    dict lappend groups [$driver getName] $term
  }
  return $groups
}
proc group_mean {terms} {
  set arrivals [lmap term $terms {slow_arrival $term}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set leaf_moves 0
set leaf_delays 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set changed 0
  estimate
  lassign [port_spread $port_clock_pins] port_mean low high
  dict for {leaf terms} [leaf_groups $port_clock_pins] {
    set leaf_mean [group_mean $terms]
    set buffer [$block findInst $leaf]
    set input [$buffer findITerm A]
    set parent_net [$input getNet]
    set before [expr {abs($leaf_mean - $port_mean)}]
    if {$leaf_mean > $port_mean + 25e-12} {
      # take the clock from the ancestor whose arrival is nearest the need
      set need [expr {$leaf_mean - $port_mean}]
      set parent_arrival [slow_arrival $input]
      set best ""
      set net $parent_net
      for {set depth 0} {$depth < 4} {incr depth} {
        set driver [[$net getFirstOutput] getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
        if {[llength [$net getBTerms]] || [$net getFirstOutput] eq "NULL"} break
        set gain [expr {$parent_arrival - [slow_arrival [$driver findITerm A]]}]
        if {$best eq "" || abs($gain - $need) < abs([lindex $best 1] - $need)} {
          set best [list $net $gain]
        }
      }
      if {$best eq ""} continue
      $input connect [lindex $best 0]
      estimate
      if {abs([group_mean $terms] - $port_mean) >= $before - 5e-12} {
        $input connect $parent_net
      } else {
        incr leaf_moves
        incr changed
      }
    } elseif {$leaf_mean < $port_mean - 25e-12} {
      # delay an early leaf by one buffer
      lassign [$buffer getLocation] x y
      set name port_leaf_delay_[expr {$leaf_delays + 1}]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$parent_net getName]] \
        -load_pins [list [sta::find_pin "$leaf/A"]] \
        -location [list [expr {[microns $x] - 2.0}] [microns $y]] \
        -buffer_name $name -net_name ${name}_net
      estimate
      if {abs([group_mean $terms] - $port_mean) >= $before - 5e-12} {
        # undo by hand, since insert_buffer renames what it adds
        set delay_net [$input getNet]
        set delay_buffer [[$delay_net getFirstOutput] getInst]
        $input connect $parent_net
        odb::dbInst_destroy $delay_buffer
        odb::dbNet_destroy $delay_net
      } else {
        incr leaf_delays
        incr changed
      }
    }
  }
  estimate
  lassign [port_spread $port_clock_pins] port_mean low high
  puts [format "cts: leaf pass %d, %d changes, port registers at %.1f to %.1f ps, mean %.1f ps" \
    $pass $changed [expr {$low * 1e12}] [expr {$high * 1e12}] [expr {$port_mean * 1e12}]]
  if {$changed == 0} break
}
puts "cts: $leaf_moves port leaves moved up their tree, $leaf_delays delayed"

# Then single registers
for {set pass 1} {$pass <= 3} {incr pass} {
  set tree_cache [dict create]
  set moved 0
  dict for {name term} $port_clock_pins {
    set arrival [slow_arrival $term]
    if {abs($arrival - $port_mean) <= 20e-12} continue
    set key [tree_key $term]
    if {![dict exists $tree_cache $key]} {
      dict set tree_cache $key [tree_buffers $key]
    }
    lassign [$term getAvgXY] found register_x register_y
    set best ""
    set best_score 1e30
    foreach candidate [dict get $tree_cache $key] {
      lassign $candidate inst buffer_arrival
      if {[llength [net_loads [[$inst findITerm Y] getNet]]] >= 12} continue
      lassign [$inst getLocation] x y
      set distance [microns [expr {abs($x - $register_x) + abs($y - $register_y)}]]
      if {$distance > 30.0} continue
      # each 1 ps off the mean counts as 0.3 um of wire
      set score [expr {3.0 * $distance + abs($buffer_arrival + 5e-12 - $port_mean) / 1e-12}]
      if {$score < $best_score} {
        set best_score $score
        set best $candidate
      }
    }
    if {$best eq ""} continue
    lassign $best inst buffer_arrival
    if {abs($buffer_arrival + 5e-12 - $port_mean) + 5e-12 >= abs($arrival - $port_mean)} continue
    $term connect [[$inst findITerm Y] getNet]
    incr moved
  }
  estimate
  lassign [port_spread $port_clock_pins] port_mean low high
  puts [format "cts: pass %d, %d port registers moved, now at %.1f to %.1f ps, mean %.1f ps" $pass \
    $moved [expr {$low * 1e12}] [expr {$high * 1e12}] [expr {$port_mean * 1e12}]]
  if {$moved == 0} break
}

# Balance clk_apb against clk_core
# In shift both clocks come from one source and are timed together. In run top-5 clk_apb's
# registers were clocked 190 to 270 ps before clk_core's at the slow corner, and shift
# missed hold by up to 224 ps on the configuration crossings (105 endpoints). The top of
# clk_apb's tree gets delay buffers until its mean register arrival is within 15 ps of
# clk_core's: the delay of one buffer is measured, the rest of the chain added at once, and
# the last buffers one at a time.
proc clock_mean {clock} {
  estimate
  sta::worst_slack_cmd max
  return [dict get [lindex [::clock_arrival::measure $clock] 2] slow]
}
set apb_net [[$block findBTerm clk_apb] getNet]
set apb_top ""
for {set depth 0} {$depth < 10} {incr depth} {
  set loads [net_loads $apb_net]
  if {[llength $loads] != 1} break
  set inst [[lindex $loads 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} break
  set apb_top [lindex $loads 0]
  set apb_net [[$inst findITerm Y] getNet]
}
if {$apb_top eq ""} {
  error "cts: no buffer at the top of clk_apb's tree"
}
lassign [$apb_top getAvgXY] found apb_x apb_y
set apb_delays 0
proc add_apb_delays {count} {
  for {set index 0} {$index < $count} {incr index} {
    incr ::apb_delays
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [sta::find_net [[$::apb_top getNet] getName]] \
      -location [list [expr {[microns $::apb_x] - 2.0}] [microns $::apb_y]] \
      -buffer_name apb_tree_delay_$::apb_delays -net_name apb_tree_delay_net_$::apb_delays
  }
}
set core_mean [clock_mean clk_core]
set apb_start [clock_mean clk_apb]
puts [format "cts: clk_apb registers at %.1f ps, clk_core registers at %.1f ps" \
  [expr {$apb_start * 1e12}] [expr {$core_mean * 1e12}]]
if {$core_mean - $apb_start > 15e-12} {
  add_apb_delays 1
  set apb_mean [clock_mean clk_apb]
  set step [expr {max($apb_mean - $apb_start, 5e-12)}]
  set more [expr {int(floor(($core_mean - $apb_mean) / $step)) - 1}]
  if {$more > 0} {
    add_apb_delays [expr {min($more, 40)}]
    set apb_mean [clock_mean clk_apb]
  }
  while {$core_mean - $apb_mean > 15e-12 && $apb_delays < 48} {
    add_apb_delays 1
    set apb_mean [clock_mean clk_apb]
  }
  puts [format "cts: %d delay buffers on clk_apb, its registers now at %.1f ps (%.1f ps a buffer)" \
    $apb_delays [expr {$apb_mean * 1e12}] [expr {$step * 1e12}]]
}

# Split slow clock leaves
# Sign-off allows 60 ps of clock slew at the typical corner, which read about 94% of the
# slow corner's at the worst pin of run top-5. A net whose slowest clock pin reads over
# 55 ps here has its sinks parted in two groups, those near the driver and those near the
# centre of the far ones (two-means, Manhattan distance), and the far group gets a buffer
# at its centre. In run top-5 the split took the farther half of the sinks by distance,
# and a register beside the new buffer stayed on the long wire (77 ps at the typical
# corner). The nets are checked again, twice.
proc clock_pin_slews {} {
  sta::worst_slack_cmd max
  set slews [dict create]
  foreach inst [$::block getInsts] {
    foreach pin {CLK clk} {
      set term [$inst findITerm $pin]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
      set sta_pin [sta::find_pin "[$inst getName]/$pin"]
      if {$sta_pin eq "NULL" || $sta_pin eq ""} continue
      set net [$term getNet]
      if {[llength [$net getBTerms]] || [$net getFirstOutput] eq "NULL"} continue
      dict lappend slews $net [list $term [get_property $sta_pin slew_max]]
    }
  }
  return $slews
}
proc far_group {driver_x driver_y sinks} {
  set points [lmap sink $sinks {
    lassign [[lindex $sink 0] getAvgXY] found x y
    list [lindex $sink 0] $x $y
  }]
  # start the far centre at the sink farthest from the driver
  set far_x $driver_x
  set far_y $driver_y
  set farthest -1
  foreach point $points {
    lassign $point term x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $farthest} {
      set farthest $distance
      set far_x $x
      set far_y $y
    }
  }
  set far {}
  for {set round 0} {$round < 8} {incr round} {
    set far {}
    foreach point $points {
      lassign $point term x y
      if {abs($x - $far_x) + abs($y - $far_y) < abs($x - $driver_x) + abs($y - $driver_y)} {
        lappend far $point
      }
    }
    if {![llength $far]} break
    set far_x [expr {[tcl::mathop::+ {*}[lmap point $far {lindex $point 1}]] / double([llength $far])}]
    set far_y [expr {[tcl::mathop::+ {*}[lmap point $far {lindex $point 2}]] / double([llength $far])}]
  }
  return [list $far $far_x $far_y]
}
# Source of a split buffer
# The split buffer adds its own delay to the registers that it takes: in run top-6 the
# CORDIC's angle registers, 76 um from their leaf, arrived at 525 to 530 ps behind it,
# 90 ps after the mean. Where the buffer takes registers only, its input is tried on each
# clock buffer's net above the leaf in turn, and stays on the one whose registers arrive
# nearest the mean.
proc far_mean {terms} {
  estimate
  return [clk_core_mean $terms]
}
proc split_source {buffer terms} {
  set input [$buffer findITerm A]
  set best_net [$input getNet]
  set best [far_mean $terms]
  if {$best eq ""} {
    return
  }
  set first $best
  set net $best_net
  for {set depth 0} {$depth < 6} {incr depth} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL" || [llength [$net getBTerms]]} break
    $input disconnect
    $input connect $net
    set arrival [far_mean $terms]
    if {abs($arrival - $::split_mean) < abs($best - $::split_mean)} {
      set best $arrival
      set best_net $net
    }
  }
  $input disconnect
  $input connect $best_net
  set best [far_mean $terms]
  puts [format "cts: %s on %s, its registers at %.1f ps (%.1f ps on the leaf), mean %.1f ps" \
    [$buffer getName] [$best_net getName] [expr {$best * 1e12}] [expr {$first * 1e12}] \
    [expr {$::split_mean * 1e12}]]
}
estimate
set split_mean [register_mean]
set split 0
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate
  set split_now 0
  dict for {net sinks} [clock_pin_slews] {
    set worst [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]]
    if {$worst <= 55.0} continue
    set net_name [$net getName]
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    lassign [far_group $driver_x $driver_y $sinks] far middle_x middle_y
    if {![llength $far]} continue
    set load_pins [lmap point $far {
      set term [lindex $point 0]
      sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }]
    incr split
    incr split_now
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [sta::find_net $net_name] -load_pins $load_pins \
      -location [list [microns $middle_x] [microns $middle_y]] \
      -buffer_name clock_split_$split -net_name clock_split_net_$split
    puts [format "cts: %s split, %.1f ps at its slowest clock pin, %d of %d sinks moved" \
      $net_name $worst [llength $far] [llength $sinks]]
    set far_terms [lmap point $far {lindex $point 0}]
    set registers_only 1
    foreach term $far_terms {
      if {![register_clock_pin $term]} {
        set registers_only 0
      }
    }
    if {$registers_only} {
      # insert_buffer numbers the name that it is given, so the buffer is found by its loads
      split_source [[[[lindex $far_terms 0] getNet] getFirstOutput] getInst] $far_terms
    }
  }
  puts "cts: split pass $pass, $split_now clock nets split"
  if {$split_now == 0} break
}
puts "cts: $split clock nets split"
detailed_placement

# Early registers
# A register left on a trunk buffer's net arrives with that buffer, well ahead of the leaves:
# in runs clean-1 and clean-2 lo_phase_valid_reg hung on clkbuf_4_10__f at 343.7 ps at the
# slow corner, 13 ps before any other register and 43 ps before the mean, and alone set the
# early end of the tree's 86.9 ps. Each clk_core register of the top more than 35 ps before
# the mean gets a delay buffer ahead of its clock pin. In a trial on clean-1's repaired top
# the register came to 374.8 ps and the tree's spread to 70.0 ps (flat 78.2 ps), with the
# same slack after the tree's repair.
estimate
set early_mean [register_mean]
set early_pins {}
foreach inst [$block getInsts] {
  set term [$inst findITerm CLK]
  if {$term eq "NULL" || [$term getNet] eq "NULL" || ![register_clock_pin $term]} continue
  if {[catch {slow_arrival $term} arrival]} continue
  if {$early_mean - $arrival > 35e-12} {
    lappend early_pins [list $term $arrival]
  }
}
set early_delays 0
foreach entry $early_pins {
  lassign $entry term arrival
  set name "[[$term getInst] getName]"
  set net [$term getNet]
  lassign [$term getAvgXY] found x y
  incr early_delays
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
    -load_pins [list [sta::find_pin "$name/CLK"]] \
    -location [list [expr {[microns $x] - 2.0}] [microns $y]] \
    -buffer_name early_clock_delay_$early_delays -net_name early_clock_delay_net_$early_delays
  estimate
  puts [format "cts: %s delayed from %.1f to %.1f ps (mean %.1f ps)" $name [expr {$arrival * 1e12}] \
    [expr {[slow_arrival $term] * 1e12}] [expr {$early_mean * 1e12}]]
}
puts "cts: $early_delays early registers delayed"
detailed_placement

# Lane delays
# Each lane that arrives over 15 ps before the target gets delay buffers ahead of its
# branch's last buffer, once the top's own tree is finished, since the steps above moved the
# middle of the top's registers by about 11 ps in a trial on run top-7's placed top. A delay buffer that
# drives the lane's clock pin itself adds about 50 ps, where one ahead of the wire's last
# buffer adds about 25: in run top-8 one at lane 3's pin moved it 46 ps.
estimate
set lane_target [expr {[register_middle] - $internal_mid}]
dict for {lane pin_term} $lane_pins {
  set last_buffer [[[$pin_term getNet] getFirstOutput] getInst]
  lassign [delay_to_target [$last_buffer findITerm A] $lane_target ${lane}_clock $pin_term] arrival added
  puts [format "cts: %s clock pin at %.1f ps with %d delay buffers, target %.1f ps" \
    $lane [expr {$arrival * 1e12}] $added [expr {$lane_target * 1e12}]]
}
detailed_placement

# Port budgets from the built tree
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
estimate
report_slack cts
report_tree built
report_clock_skew -setup -include_internal_latency -digits 1
report_clock_latency -include_internal_latency -digits 1

# Repair after the tree
# Setup is repaired to a margin of 10 ps, which the hold buffers then partly use up.
# A hold margin of 5 ps covers the flat timing loss inside the lanes' views.
unset_dont_use [get_lib_cells */$slvt_cells]
# Keep the clock gates in LVT, the flavour that the gate-level models cover.
bar_cells {ICG*}
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes $::env(REPAIR_PASSES)
repair_timing -hold -hold_margin 5 -allow_setup_violations
detailed_placement
check_placement
global_connect

# Report
estimate
report_design_area
report_slack cts_repair
report_tree repaired
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/cts_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  -digits 1 > $out/cts_hold_paths.txt
puts "cts: done in [expr {[clock seconds] - $start_time}] s"

write_db $out/cts.odb
