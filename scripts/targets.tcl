# Implementation targets

if {![info exists ::env(TARGETS_DB)]} {
  puts "targets: FAIL, set TARGETS_DB to the database to measure"
  exit 1
}
set database $::env(TARGETS_DB)
if {![file readable $database]} {
  puts "targets: FAIL, cannot read $database"
  exit 1
}

# Limits
# Utilization is a target with a band, not a bound, because the lane's width is sized for it.
set utilization_target 54.0
set utilization_band 2.0
set channel_limit 12.0
set hold_share_limit 8.0
set slvt_share_limit 25.0
set lane_copies 4

# Cells that repair_timing -hold inserts are named hold<N>.
set hold_pattern {^hold[0-9]+$}
set slvt_suffix _ASAP7_75t_SL

set failures 0
proc verdict {item ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $item $text"
  if {!$ok} {
    incr ::failures
  }
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc master_area {block master} {
  return [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
}

# Spare cells of a block
# A spare has every signal input on a net that a tie cell drives and no output that drives a
# pin or a port, and a tie cell is a spare when every load of its own is. Names play no part.
proc net_ends {net} {
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers port
    } else {
      lappend loads port
    }
  }
  return [list $drivers $loads]
}

proc is_spare {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set type [$mterm getIoType]
    if {$type eq "INPUT"} {
      if {$net eq "NULL"} {
        return 0
      }
      lassign [net_ends $net] drivers
      if {[llength $drivers] != 1 || $drivers eq "port"
          || ![string match TIE* [[$drivers getMaster] getName]]} {
        return 0
      }
    } elseif {$type eq "OUTPUT" && $net ne "NULL" && [llength [lindex [net_ends $net] 1]]} {
      return 0
    }
  }
  return 1
}

proc find_spares {block} {
  set spares [dict create]
  set ties {}
  foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      lappend ties $inst
    }
  }
  foreach tie $ties {
    foreach iterm [$tie getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [lindex [net_ends [$iterm getNet]] 1] {
        if {$load ne "port" && ![dict exists $spares $load] && ![[$load getMaster] isBlock] && [is_spare $load]} {
          dict set spares $load 1
        }
      }
    }
  }
  foreach tie $ties {
    set loads {}
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend loads {*}[lindex [net_ends [$iterm getNet]] 1]
      }
    }
    set all_spare [llength $loads]
    foreach load $loads {
      if {$load eq "port" || ![dict exists $spares $load]} {
        set all_spare 0
      }
    }
    if {$all_spare} {
      dict set spares $tie 1
    }
  }
  return $spares
}

# Sort every instance of a block into the groups the targets count.
# Fill and decap are CORE SPACER in the kit's LEF, taps CORE WELLTAP. Spares count as cells.
# Spare delay cells (HB) are no buffers of the hold repair, but they count in the hold
# buffer area, since a metal fix would use them as such.
proc cell_figures {block} {
  set figures [dict create cells 0 cell_area 0.0 tap_area 0.0 macro_area 0.0 \
    hold_cells 0 hold_area 0.0 slvt_cells 0 spacers 0 taps 0 macros 0 \
    spare_cells 0 spare_area 0.0 spare_delay_cells 0 spare_delay_area 0.0]
  set spares [find_spares $block]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $block $master]
    set type [$master getType]
    if {[$master isBlock]} {
      dict incr figures macros
      dict set figures macro_area [expr {[dict get $figures macro_area] + $area}]
    } elseif {$type eq "CORE_SPACER" || [string match DECAP* [$master getName]] \
        || [string match FILL* [$master getName]]} {
      dict incr figures spacers
    } elseif {$type eq "CORE_WELLTAP"} {
      dict incr figures taps
      dict set figures tap_area [expr {[dict get $figures tap_area] + $area}]
    } else {
      dict incr figures cells
      dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
      if {[regexp $::hold_pattern [$inst getName]]} {
        dict incr figures hold_cells
        dict set figures hold_area [expr {[dict get $figures hold_area] + $area}]
      }
      if {[dict exists $spares $inst]} {
        dict incr figures spare_cells
        dict set figures spare_area [expr {[dict get $figures spare_area] + $area}]
        if {[string match HB* [$master getName]]} {
          dict incr figures spare_delay_cells
          dict set figures spare_delay_area [expr {[dict get $figures spare_delay_area] + $area}]
          dict set figures hold_area [expr {[dict get $figures hold_area] + $area}]
        }
      }
      if {[string match *$::slvt_suffix [$master getName]]} {
        dict incr figures slvt_cells
      }
    }
  }
  return $figures
}

# Say whether the database is routed, because the targets are defined on the routed one.
proc routing_state {block} {
  set signal_nets 0
  set wired 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr signal_nets
    if {[$net getWire] ne "NULL"} {
      incr wired
    }
  }
  if {$wired == 0} {
    return "not routed, figures before routing"
  }
  return "routed ($wired of $signal_nets signal nets have wires)"
}

proc read_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    error "targets: $path holds no design"
  }
  return [$chip getBlock]
}

proc percent {part whole} {
  if {$whole <= 0} {
    return 0.0
  }
  return [expr {100.0 * $part / $whole}]
}

# Read the database
puts "targets: reading $database"
set block [read_block $database]
set level [$block getName]
if {$level ni {cpr_lane cpr_top}} {
  puts "targets: FAIL, $database holds $level, neither cpr_lane nor cpr_top"
  exit 1
}
puts "targets: $level, [routing_state $block]"
set figures [cell_figures $block]
puts [format "targets: %d cells, %d taps, %d fill and decap, %d macros" \
  [dict get $figures cells] [dict get $figures taps] [dict get $figures spacers] [dict get $figures macros]]
if {[dict get $figures cells] == 0} {
  puts "targets: FAIL, no standard cells in $database"
  exit 1
}
puts [format "targets: %d spare cells with tied inputs and open outputs, %.1f um2, %d of them delay cells of %.1f um2" \
  [dict get $figures spare_cells] [dict get $figures spare_area] [dict get $figures spare_delay_cells] \
  [dict get $figures spare_delay_area]]

# Lane utilization
if {$level eq "cpr_lane"} {
  set core [$block getCoreArea]
  set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
  set used [expr {[dict get $figures cell_area] + [dict get $figures tap_area] + [dict get $figures macro_area]}]
  set utilization [percent $used $core_area]
  set without [percent [expr {$used - [dict get $figures spare_area]}] $core_area]
  set low [expr {$utilization_target - $utilization_band}]
  set high [expr {$utilization_target + $utilization_band}]
  verdict lane_utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% with the spares, %.1f%% without, target %.0f%% +/- %.0f points (cells %.0f um2 with %.0f um2 of spares, taps %.0f um2, macros %.0f um2, core %.0f um2; fill and decap excluded)" \
      $utilization $without $utilization_target $utilization_band [dict get $figures cell_area] \
      [dict get $figures spare_area] [dict get $figures tap_area] [dict get $figures macro_area] $core_area]
}

# Top channels
# Each macro looks out of each side to the nearest macro or core edge that faces it. The gap
# between them is a channel when the length over which they face each other is at least twice
# its width. A wider gap, such as the merge logic west of each lane, is a placement region.
if {$level eq "cpr_top"} {
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set lane_count 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "cpr_lane"} {
      incr lane_count
    }
  }
  set gaps [dict create]
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    foreach side {north south east west} {
      # start from the core edge on this side
      switch $side {
        north { set gap [expr {[$core yMax] - [$box yMax]}]; set facing [expr {[$box xMax] - [$box xMin]}] }
        south { set gap [expr {[$box yMin] - [$core yMin]}]; set facing [expr {[$box xMax] - [$box xMin]}] }
        east  { set gap [expr {[$core xMax] - [$box xMax]}]; set facing [expr {[$box yMax] - [$box yMin]}] }
        west  { set gap [expr {[$box xMin] - [$core xMin]}]; set facing [expr {[$box yMax] - [$box yMin]}] }
      }
      set neighbour "core edge"
      foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        set x_overlap [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
        set y_overlap [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
        switch $side {
          north { set distance [expr {[$other_box yMin] - [$box yMax]}]; set overlap $x_overlap }
          south { set distance [expr {[$box yMin] - [$other_box yMax]}]; set overlap $x_overlap }
          east  { set distance [expr {[$other_box xMin] - [$box xMax]}]; set overlap $y_overlap }
          west  { set distance [expr {[$box xMin] - [$other_box xMax]}]; set overlap $y_overlap }
        }
        if {$overlap > 0 && $distance >= 0 && $distance < $gap} {
          set gap $distance
          set facing $overlap
          set neighbour [$other getName]
        }
      }
      # count each pair of macros once
      set key [lsort [list $name $neighbour]]
      if {$neighbour eq "core edge"} {
        set key [list $name $side]
      }
      if {![dict exists $gaps $key]} {
        dict set gaps $key [list $name $side $neighbour [microns $block $gap] [microns $block $facing]]
      }
    }
  }
  set channels 0
  set lane_channels 0
  set widest 0.0
  set widest_text ""
  set wide {}
  dict for {key entry} $gaps {
    lassign $entry name side neighbour width facing
    set is_channel [expr {$facing >= 2.0 * $width}]
    set kind [expr {$is_channel ? "channel" : "region"}]
    puts [format "targets: %-7s %6.2f um wide, %6.2f um long, %s of %s to %s" \
      $kind $width $facing $side $name $neighbour]
    if {!$is_channel} continue
    incr channels
    if {[string match *lane* $name] || [string match *lane* $neighbour]} {
      incr lane_channels
    }
    if {$width > $widest} {
      set widest $width
      set widest_text "$side of $name"
    }
    if {$width > $channel_limit} {
      lappend wide [format "%.2f um %s of %s" $width $side $name]
    }
  }
  verdict channels [expr {$lane_count == $lane_copies && $lane_channels > 0 && [llength $wide] == 0}] \
    [format "widest %.2f um (%s), limit %.0f um; %d channels, %d beside a lane, %d lanes%s" \
      $widest $widest_text $channel_limit $channels $lane_channels $lane_count \
      [expr {[llength $wide] ? "; over the limit: [join $wide {, }]" : ""}]]
}

# Hold buffers and SLVT share of this level
set hold_share [percent [dict get $figures hold_area] [dict get $figures cell_area]]
verdict hold_buffer_area [expr {$hold_share < $hold_share_limit}] \
  [format "%s %.2f%% of cell area, limit %.0f%% (%d buffers and %d spare delay cells, %.1f um2 of %.1f um2; taps, fill and decap excluded)" \
    $level $hold_share $hold_share_limit [dict get $figures hold_cells] [dict get $figures spare_delay_cells] \
    [dict get $figures hold_area] [dict get $figures cell_area]]
set slvt_share [percent [dict get $figures slvt_cells] [dict get $figures cells]]
verdict slvt_share [expr {$slvt_share <= $slvt_share_limit}] \
  [format "%s %.2f%% of cells, limit %.0f%% (%d of %d with %d spares; taps, fill and decap excluded)" \
    $level $slvt_share $slvt_share_limit [dict get $figures slvt_cells] [dict get $figures cells] \
    [dict get $figures spare_cells]]

# Block figures, counting each lane four times
if {$level eq "cpr_top"} {
  if {![info exists ::env(TARGETS_LANE_DB)] || ![file readable $::env(TARGETS_LANE_DB)]} {
    verdict hold_buffer_area 0 "block not measured: set TARGETS_LANE_DB to a readable lane database"
    verdict slvt_share 0 "block not measured: set TARGETS_LANE_DB to a readable lane database"
  } else {
    puts "targets: reading the lane from $::env(TARGETS_LANE_DB)"
    set lane_block [read_block $::env(TARGETS_LANE_DB)]
    puts "targets: cpr_lane, [routing_state $lane_block]"
    if {[$lane_block getName] ne "cpr_lane"} {
      verdict hold_buffer_area 0 "block not measured: $::env(TARGETS_LANE_DB) holds [$lane_block getName]"
      verdict slvt_share 0 "block not measured: $::env(TARGETS_LANE_DB) holds [$lane_block getName]"
    } else {
      set lane [cell_figures $lane_block]
      set total [dict create]
      foreach key {cells cell_area hold_cells hold_area slvt_cells spare_cells spare_delay_cells} {
        dict set total $key [expr {[dict get $figures $key] + $lane_copies * [dict get $lane $key]}]
      }
      set hold_share [percent [dict get $total hold_area] [dict get $total cell_area]]
      verdict hold_buffer_area [expr {$hold_share < $hold_share_limit}] \
        [format "block %.2f%% of cell area, limit %.0f%% (%d buffers and %d spare delay cells, %.1f um2 of %.1f um2, top and %d lanes)" \
          $hold_share $hold_share_limit [dict get $total hold_cells] [dict get $total spare_delay_cells] \
          [dict get $total hold_area] [dict get $total cell_area] $lane_copies]
      set slvt_share [percent [dict get $total slvt_cells] [dict get $total cells]]
      verdict slvt_share [expr {$slvt_share <= $slvt_share_limit}] \
        [format "block %.2f%% of cells, limit %.0f%% (%d of %d with %d spares, top and %d lanes)" \
          $slvt_share $slvt_share_limit [dict get $total slvt_cells] [dict get $total cells] \
          [dict get $total spare_cells] $lane_copies]
    }
  }
}

puts "targets: done, $failures failed"
if {$failures} {
  exit 1
}
