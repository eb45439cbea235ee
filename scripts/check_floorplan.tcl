# Floorplan and scan targets

source flow/setup.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
puts "check_floorplan: $level from $::env(CHECK_DB)"

proc boxes_overlap {first second} {
  expr {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]}
}

proc verdict {item ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $item : $detail"
  if {!$ok} {
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Targets
# Utilization is cells, taps and macros over the core (fill and decap excluded). A placed
# lane still lacks the clock tree and hold buffers, so it may sit up to 6 points below 54%.
set utilization_target 54.0
set utilization_below 6.0
set utilization_above 4.0
set channel_limit 12.0
set strip_limit 12.0
set chains_per_level [dict create cpr_lane 8 cpr_top 32]
set chain_balance 0.03

# read the specification's top routing layer
set limits [open signoff/$level.limits.toml]
set limits_text [read $limits]
close $limits
if {![regexp {top_layer\s*=\s*"(M[0-9])"} $limits_text -> top_layer]} {
  error "check_floorplan: no top_layer in signoff/$level.limits.toml"
}

# collect macros, standard cells and areas
set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL} && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Utilization (lane only)
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$level eq "cpr_lane"} {
  set low [expr {$utilization_target - $utilization_below}]
  set high [expr {$utilization_target + $utilization_above}]
  verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), allowed %.0f to %.0f%%" \
      $utilization $cell_area $macro_area $core_area $low $high]
} else {
  puts [format "INFO utilization : %.1f%%" $utilization]
}

# Keep-outs
# No row may reach into a macro's halo, and no standard cell may overlap a macro.
set halo_x [expr {round(1.08 * $dbu)}]
set halo_y [expr {round(1.0 * $dbu)}]
set intrusions {}
foreach inst $macros {
  set box [$inst getBBox]
  set xl [expr {[$box xMin] - $halo_x}]
  set yl [expr {[$box yMin] - $halo_y}]
  set xh [expr {[$box xMax] + $halo_x}]
  set yh [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $xh && [$row_box xMax] > $xl && [$row_box yMin] < $yh && [$row_box yMax] > $yl} {
      lappend intrusions "row [$row getName] in the halo of [$inst getName]"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  foreach macro $macros {
    if {[boxes_overlap $box [$macro getBBox]]} {
      lappend intrusions "[$inst getName] over [$macro getName]"
    }
  }
}
verdict keepouts [expr {[llength $intrusions] == 0}] \
  "[llength $intrusions] intrusions [join [lrange $intrusions 0 4] {; }]"

# Pin sides
# Each signal port lies on the die edge that the data flow gives it. Supply pins are the
# straps over the core, which the level above joins from its own straps, and have no side.
proc port_side {term} {
  set box [[lindex [$term getBPins] 0] getBBox]
  set die $::die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
if {$level eq "cpr_lane"} {
  set side_rules {sym_in_* west sym_out_* east scan_en west scan_* south * west}
} else {
  set side_rules {sym_in_* west pilot_* west sym_out_* east apb_* south clk_apb south
    rst_apb_n south tap_* south tck south trst_n south scan_* south clk_core south rst_core_n south}
}
set misplaced {}
set unplaced {}
foreach term [$block getBTerms] {
  set name [$term getName]
  set pins [$term getBPins]
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced $name
    continue
  }
  foreach {pattern side} $side_rules {
    if {[string match $pattern $name]} {
      set actual [port_side $term]
      if {$actual ne $side} {
        lappend misplaced "$name on $actual, not $side"
      }
      break
    }
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0 && [llength $unplaced] == 0}] \
  "[llength $misplaced] misplaced, [llength $unplaced] unplaced [join [lrange [concat $misplaced $unplaced] 0 4] {; }]"

# Pilot ports in the middle of the west edge (top)
if {$level eq "cpr_top"} {
  set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
  set band [expr {[$die dy] / 4.0}]
  set far {}
  foreach term [$block getBTerms] {
    if {![string match pilot_* [$term getName]]} continue
    set box [[lindex [$term getBPins] 0] getBBox]
    if {abs(([$box yMin] + [$box yMax]) / 2.0 - $middle) > $band} {
      lappend far [$term getName]
    }
  }
  verdict pilot_ports [expr {[llength $far] == 0}] "[llength $far] pilot ports outside the middle half of the west edge"
}

# Macro orientation and position
set orientation_problems {}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  if {$master eq "fakeram7_64x256" && $level eq "cpr_lane"} {
    # Mirrored at the west end, pins facing the datapath
    if {$orient ne "MY" || [$box xMin] > [$core xMin] + $halo_x} {
      lappend orientation_problems "$name is $orient at x [microns [$box xMin]], not MY at the west end"
    }
  } elseif {$master eq "fakeram7_64x256"} {
    # Bank A faces west (R0), bank B east (MY)
    set expected [expr {[string match *bank_b* $name] || [string match *_b_* $name] ? "MY" : "R0"}]
    if {$orient ne $expected} {
      lappend orientation_problems "$name is $orient, not $expected"
    }
  } elseif {$orient ne "R0"} {
    lappend orientation_problems "$name is $orient, not R0"
  }
}
verdict macro_orientation [expr {[llength $orientation_problems] == 0}] \
  "[llength $macros] macros [join $orientation_problems {; }]"

# Lane bands, channels and the output strip (top)
if {$level eq "cpr_top"} {
  set lanes {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "cpr_lane"} {
      lappend lanes [list [[$inst getBBox] yMin] $inst]
    }
  }
  set lanes [lsort -integer -index 0 $lanes]
  set band_problems {}
  set previous ""
  set index 0
  foreach entry $lanes {
    set inst [lindex $entry 1]
    if {![string match "*lane$index*" [$inst getName]]} {
      lappend band_problems "[$inst getName] is band $index from the south"
    }
    if {$previous ne ""} {
      set channel [microns [expr {[[$inst getBBox] yMin] - [[$previous getBBox] yMax]}]]
      if {$channel > $channel_limit} {
        lappend band_problems "channel of $channel um below [$inst getName]"
      }
    }
    set strip [microns [expr {[$core xMax] - [[$inst getBBox] xMax]}]]
    if {$strip > $strip_limit} {
      lappend band_problems "east strip of $strip um beside [$inst getName]"
    }
    set previous $inst
    incr index
  }
  verdict lane_bands [expr {[llength $lanes] == 4 && [llength $band_problems] == 0}] \
    "[llength $lanes] lanes [join $band_problems {; }]"

  # Channels between macros
  # Between two macros that face each other across a gap, north to south or west to east,
  # the channel is at most the limit. A gap of three times the limit or more is a placement
  # region (the merge logic between bank B and its lane), not a channel.
  set wide_channels {}
  foreach inst $macros {
    set box [$inst getBBox]
    set north ""
    set east ""
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      set x_overlap [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
      set y_overlap [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
      if {$x_overlap > 0 && [$other_box yMin] >= [$box yMax]} {
        set gap [expr {[$other_box yMin] - [$box yMax]}]
        if {$north eq "" || $gap < $north} { set north $gap }
      }
      if {$y_overlap > 0 && [$other_box xMin] >= [$box xMax]} {
        set gap [expr {[$other_box xMin] - [$box xMax]}]
        if {$east eq "" || $gap < $east} { set east $gap }
      }
    }
    foreach {direction gap} [list north $north east $east] {
      if {$gap ne "" && [microns $gap] > $channel_limit && [microns $gap] < 3 * $channel_limit} {
        lappend wide_channels [format "%.2f um %s of %s" [microns $gap] $direction [$inst getName]]
      }
    }
  }
  verdict channels [expr {[llength $wide_channels] == 0}] \
    "[llength $wide_channels] channels over $channel_limit um [join [lrange $wide_channels 0 4] {; }]"
  set ratio [expr {double([$die dx]) / [$die dy]}]
  verdict outline [expr {abs($ratio - 2.0) <= 0.1}] [format "%.2f:1 west to east" $ratio]
}

# Routing layers
# The flow's signal layers, the ports and any signal wire stay at or below the
# specification's top layer.
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set layer_problems {}
set flow_top [lindex [split $signal_layers -] 1]
if {[[$tech findLayer $flow_top] getRoutingLevel] > $top_level} {
  lappend layer_problems "flow routes signals to $flow_top"
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend layer_problems "port [$term getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != 13} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      lappend layer_problems "net [$net getName] on [$layer getName]"
      break
    }
  }
}
verdict routing_layers [expr {[llength $layer_problems] == 0}] \
  "top layer $top_layer; [join [lrange $layer_problems 0 4] {; }]"

# Scan chains
# Each chain is traced from scan_in[c] through the SI (or lockup latch D) pins to scan_out[c].
# At the top it passes through a lane from scan_in[s] to scan_out[s].
proc next_element {net {depth 0}} {
  set buffers {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set pin [[$term getMTerm] getName]
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
      return $inst
    }
    if {[regexp {^scan_in\[([0-9]+)\]$} $pin -> segment] && [[$inst getMaster] isBlock]} {
      return [list $inst $segment]
    }
    if {$pin eq "A" && [regexp {^(BUF|INV|HB|AND2)} $master]} {
      lappend buffers $inst
    }
  }

  # look through buffers, which may also lie on functional nets
  if {$depth < 6} {
    foreach buffer $buffers {
      set output [[$buffer findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getBTerms]] || [next_element $output [expr {$depth + 1}]] ne "")} {
        return $buffer
      }
    }
  }
  return ""
}

set scan_flops 0
set stitched 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    # Before stitching, SI loops back from the flop's own QN.
    set si_net [[$inst findITerm SI] getNet]
    if {$si_net ne "NULL" && $si_net ne [[$inst findITerm QN] getNet]} {
      incr stitched
    }
  }
}
set expected_chains [dict get $chains_per_level $level]
if {$stitched == 0} {
  verdict chains 0 "not yet stitched ($scan_flops scan flops, none on a chain)"
} else {
  set lengths {}
  set chain_problems {}
  for {set chain 0} {$chain < $expected_chains} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      lappend chain_problems "scan_in\[$chain\] missing"
      continue
    }
    set net [$term getNet]
    set length 0
    set steps 0
    while {1} {
      set reached_out 0
      foreach port [$net getBTerms] {
        if {[$port getName] eq "scan_out\[$chain\]"} { set reached_out 1 }
      }
      if {$reached_out} break
      set inst [next_element $net]
      if {$inst eq "" || [incr steps] > 100000} {
        lappend chain_problems "chain $chain breaks after $length flops"
        break
      }
      if {[llength $inst] == 2} {
        lassign $inst lane segment
        set net [[$lane findITerm "scan_out\[$segment\]"] getNet]
        continue
      }
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr length
      }
      set output [expr {[$inst findITerm QN] ne "NULL" ? [$inst findITerm QN] : [$inst findITerm Q]}]
      if {$output eq "NULL"} {
        set output [$inst findITerm Y]
      }
      set net [$output getNet]
    }
    lappend lengths $length
  }
  set total [tcl::mathop::+ 0 {*}$lengths]
  set mean [expr {[llength $lengths] ? double($total) / [llength $lengths] : 0}]
  foreach length $lengths {
    if {$mean == 0 || abs($length - $mean) > $chain_balance * $mean} {
      lappend chain_problems "length $length against a mean of [format %.1f $mean]"
    }
  }
  verdict chains [expr {[llength $chain_problems] == 0 && $total == $scan_flops}] \
    "[llength $lengths] of $expected_chains chains, $total of $scan_flops flops [join [lrange $chain_problems 0 4] {; }]"
}

# Scan inputs
# Every load of scan_in[c], through buffers, must be a scan data pin (SI, or a lane's own
# scan_in). With scan_en at 0 no such pin reaches a register, which is the proof behind the
# constraints' setup false path from scan_in outside shift.
proc scan_input_loads {net depth} {
  set wrong {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set pin [[$term getMTerm] getName]
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" && [string match SDFH* $master]} continue
    if {[regexp {^scan_in\[[0-9]+\]$} $pin] && [[$inst getMaster] isBlock]} continue
    if {$pin eq "A" && [regexp {^(BUF|HB)} $master] && $depth < 16} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend wrong {*}[scan_input_loads $output [expr {$depth + 1}]]
        continue
      }
    }
    lappend wrong "[$inst getName]/$pin"
  }
  return $wrong
}

set input_problems {}
set traced 0
foreach term [$block getBTerms] {
  if {![string match {scan_in\[*} [$term getName]]} continue
  set net [$term getNet]
  if {$net eq "NULL"} continue
  incr traced
  foreach load [scan_input_loads $net 0] {
    lappend input_problems "[$term getName] reaches $load"
  }
}
verdict scan_inputs [expr {$traced == $expected_chains && [llength $input_problems] == 0}] \
  "$traced of $expected_chains scan inputs traced [join [lrange $input_problems 0 4] {; }]"

# Scan enables
# Every scan flop's SE pin must hang on scan_en through buffers alone, so that no SI pin is
# selected outside shift.
proc from_scan_en {net depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_en"} {
      return 1
    }
  }
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    set inst [$term getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && $depth < 64} {
      set input [[$inst findITerm A] getNet]
      return [expr {$input ne "NULL" && [from_scan_en $input [expr {$depth + 1}]]}]
    }
  }
  return 0
}

set enable_problems {}
set enable_nets [dict create]
set enables 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr enables
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL"} {
    lappend enable_problems "[$inst getName]/SE unconnected"
    continue
  }
  if {![dict exists $enable_nets [$net getName]]} {
    dict set enable_nets [$net getName] [from_scan_en $net 0]
  }
  if {![dict get $enable_nets [$net getName]]} {
    lappend enable_problems "[$inst getName]/SE on [$net getName]"
  }
}
verdict scan_enables [expr {$enables > 0 && [llength $enable_problems] == 0}] \
  "$enables scan flops, [llength $enable_problems] not on scan_en [join [lrange $enable_problems 0 4] {; }]"

puts "check_floorplan: done, $failures items failed"
if {$failures} {
  exit 1
}
