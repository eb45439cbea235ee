# Scan chain stitching

source flow/setup.tcl
read_db $out/place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

# Net of an instance pin, made if the pin has none
proc pin_net {inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $term connect $net
  }
  return $net
}

# Clock port behind a clock pin
# The walk goes back through clock gates and buffers to the port that drives the tree.
proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      error "stitch: no driver on clock net [$net getName]"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "stitch: clock net [$net getName] is driven by $master"
    }
  }
  error "stitch: clock tree deeper than 16 on [$net getName]"
}

# Place a lockup latch after a flop, clocked by that flop's clock
proc add_lockup {name after} {
  set latch [odb::dbInst_create $::block $::lockup_master $name]
  [$latch findITerm CLK] connect [[$after findITerm CLK] getNet]
  [$latch findITerm D] connect [pin_net $after QN]
  lassign [$after getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  set output [odb::dbNet_create $::block ${name}_q]
  [$latch findITerm Q] connect $output
  return [list $latch $output]
}

# Order flops along a serpentine path
# Bands of 5 um run across the level, alternately forward and back, so that
# neighbours in a chain are neighbours in the layout. The lane's bands are
# columns (it is long in x), the top's are rows (its lanes are stacked in y).
proc serpentine {insts axis} {
  set band 5000
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    if {$axis eq "x"} {
      set major $x
      set minor $y
    } else {
      set major $y
      set minor $x
    }
    set index [expr {$major / $band}]
    if {$index % 2} {
      set minor [expr {-$minor}]
    }
    lappend keyed [list $index $minor [$inst getName] $inst]
  }
  # lsort is stable, so the band decides first, then the place along it, then the name
  set ordered [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]]
  return [lmap entry $ordered {lindex $entry 3}]
}

# Cut an ordered list into nearly equal runs
proc cut {items count} {
  set total [llength $items]
  set runs {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    lappend runs [lrange $items $first $last]
  }
  return $runs
}

# Collect the scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  dict lappend domains $clock $inst
}
dict for {clock insts} $domains {
  puts "stitch: [llength $insts] scan flops on $clock"
}
set allowed [dict get {cpr_lane {clk_core} cpr_top {clk_apb clk_core}} $level]
foreach clock [dict keys $domains] {
  if {$clock ni $allowed} {
    error "stitch: scan flops on $clock, which is not a shift clock of $level"
  }
}

# Order the segments
# The lane's eight segments are cut from one path over the whole lane. The top's 32
# are cut from the APB flops first, then the core flops, each on its own path, so that
# at most one segment changes domain and every segment ends on a core flop.
set axis [dict get {cpr_lane x cpr_top y} $level]
set segment_count [dict get {cpr_lane 8 cpr_top 32} $level]
set ordered {}
foreach clock $allowed {
  if {[dict exists $domains $clock]} {
    lappend ordered {*}[serpentine [dict get $domains $clock] $axis]
  }
}
set segments [cut $ordered $segment_count]

# Remove a net that drives nothing, with the cells that drove only it
proc remove_dead {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead $input
  }
}

# Drive a scan output port from a net, in place of its tie-off
proc drive_port {name net} {
  set port [$::block findBTerm $name]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  if {$old ne "NULL"} {
    remove_dead $old
  }
}

# Stitch each segment
# A lane segment runs from scan_in[s] and ends on a lockup latch at scan_out[s]. A top
# segment c starts at the scan output of lane c/8 that chain c passes through, and its last
# flop drives scan_out[c], so every chain ends on a rising-edge flop.
set rows {}
set lockups 0
if {$level eq "cpr_top"} {
  set and_master [$db findMaster AND2x2_ASAP7_75t_L]
  set scan_en_net [[$block findBTerm scan_en] getNet]
}
for {set segment 0} {$segment < $segment_count} {incr segment} {
  set position 0
  if {$level eq "cpr_lane"} {
    set source [[$block findBTerm "scan_in\[$segment\]"] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_in_$segment"]
      [$block findBTerm "scan_in\[$segment\]"] connect $source
    }
  } else {
    set lane [$block findInst "u_lane[expr {$segment / 8}]"]
    set lane_segment [expr {$segment % 8}]
    set source [pin_net $lane "scan_out\[$lane_segment\]"]
    lappend rows [list $segment $position lane [$lane getName] $lane_segment clk_core]
    incr position
  }

  set previous ""
  foreach inst [lindex $segments $segment] {
    set clock [clock_root [[$inst findITerm CLK] getNet]]

    # lockup latch where the segment changes domain
    if {$previous ne "" && $clock ne [lindex $previous 1]} {
      set name scan_lockup_${segment}_domain
      lassign [add_lockup $name [lindex $previous 0]] latch source
      lappend rows [list $segment $position lockup $name [$lockup_master getName] [lindex $previous 1]]
      incr position
      incr lockups
    }
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $source
    lappend rows [list $segment $position flop [$inst getName] [[$inst getMaster] getName] $clock]
    incr position
    set source [pin_net $inst QN]
    set previous [list $inst $clock]
  }

  if {$level eq "cpr_lane"} {
    # end on a lockup latch ahead of the partition port
    set name scan_lockup_${segment}
    lassign [add_lockup $name [lindex $previous 0]] latch output
    lappend rows [list $segment $position lockup $name [$lockup_master getName] [lindex $previous 1]]
    incr lockups
    drive_port "scan_out\[$segment\]" $output
  } else {
    # Gate the chain's end with scan_en. The last flop has no reset, and the port must read
    # 0 outside shift, as the RTL ties it. Outside shift the port then has no timing path.
    set name scan_out_gate_${segment}
    set gate [odb::dbInst_create $block $and_master $name]
    [$gate findITerm A] connect $source
    [$gate findITerm B] connect $scan_en_net
    lassign [[lindex $previous 0] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_y]
    [$gate findITerm Y] connect $output
    drive_port "scan_out\[$segment\]" $output
  }
}

# Remove the tie cells left without loads
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set output [lindex [$inst getITerms] 0]
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      set output $term
    }
  }
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}

# Drop the placeholder loops left from the scan stage
foreach net [$block getNets] {
  if {[string match *_scan_loop [$net getName]] && [llength [$net getITerms]] <= 1} {
    odb::dbNet_destroy $net
  }
}

# Write the chain description
set file [open $out/scan_chains.tsv w]
puts $file "# generated by flow/stitch.tcl"
puts $file [join {chain position kind instance cell clock} "\t"]
foreach row $rows {
  puts $file [join $row "\t"]
}
close $file

# Report each segment
for {set segment 0} {$segment < $segment_count} {incr segment} {
  set flops [llength [lindex $segments $segment]]
  puts "stitch: segment $segment has $flops flops"
}
puts "stitch: [llength $ordered] flops in $segment_count segments, $lockups lockup latches, $removed tie cells removed"

write_db $out/stitch.odb
write_verilog $out/stitch.v
