# Metal-only trial on the spare population

set out $::env(BUILD_DIR)
read_db $::env(TRIAL_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pick the spare group
# A spare flop has D, SI, SE and CLK on its group's tie nets and an open output. The trial
# takes the grid group whose flop lies nearest to a clk_core leaf buffer.
proc tie_driven {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match TIE* [[[$term getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set spare_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_L"} {
    continue
  }
  set tied 1
  foreach pin {D SI SE CLK} {
    if {![tie_driven [$inst findITerm $pin]]} {
      set tied 0
    }
  }
  if {$tied && [[$inst findITerm QN] getNet] eq "NULL"} {
    lappend spare_flops $inst
  }
}
puts "spare_trial: [llength $spare_flops] spare flops"

# Find clk_core leaf nets
# A leaf net is driven by a clock buffer and reaches released flop clock pins. Its clock is
# the port found by walking back through buffers, inverters and clock gates.
proc root_port {net} {
  for {set step 0} {$step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set inst [$term getInst]
        foreach pin {A CLK} {
          set input [$inst findITerm $pin]
          if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } elseif {[[$term getMTerm] getName] eq "CLK" && [string match SDFH* [[[$term getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$driver eq "" || $sinks == 0 || [root_port $net] ne "clk_core"} {
    continue
  }
  lappend leaves [list $net $driver]
}
puts "spare_trial: [llength $leaves] clk_core leaf nets"

set best ""
foreach flop $spare_flops {
  if {![string match spare_grid_* [$flop getName]]} {
    continue
  }
  lassign [center $flop] fx fy
  foreach leaf $leaves {
    lassign $leaf net driver
    lassign [center $driver] dx dy
    set distance [expr {abs($fx - $dx) + abs($fy - $dy)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $flop $net]
    }
  }
}
if {$best eq ""} {
  error "spare_trial: no spare flop and clk_core leaf found"
}
lassign $best distance flop leaf_net
set group [regsub {_flop_[0-9]+$} [$flop getName] ""]
set xor [$block findInst ${group}_xor2_0]
if {$xor eq "NULL"} {
  error "spare_trial: group $group has no XOR"
}
puts [format "spare_trial: %s on leaf %s, %.1f um from its buffer" [$flop getName] [$leaf_net getName] \
  [expr {double($distance) / $dbu}]]

# Wire a toggle flop
# QN feeds the XOR, whose other input stays low, and the XOR drives D, so the flop toggles
# on every clk_core edge. SI and SE stay on the tie net.
# The spares are dont_touch, which guards them against the flow's repairs, so the fix clears it
foreach cell [list $flop $xor] {
  $cell setDoNotTouch 0
}
set tie_net [[$flop findITerm CLK] getNet]
foreach net [list $tie_net $leaf_net] {
  $net setDoNotTouch 0
}
set changed [list [$leaf_net getName] [$tie_net getName]]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $leaf_net
set q_net [odb::dbNet_create $block trial_toggle_q]
[$flop findITerm QN] connect $q_net
[$xor findITerm A] disconnect
[$xor findITerm A] connect $q_net
set d_net [odb::dbNet_create $block trial_toggle_d]
[$xor findITerm Y] connect $d_net
[$flop findITerm D] disconnect
[$flop findITerm D] connect $d_net
lappend changed trial_toggle_q trial_toggle_d

# Write the edit and the nets to route
set file [open $out/trial_nets.txt w]
puts $file [join $changed \n]
close $file
write_db $::env(TRIAL_OUT)
puts "spare_trial: changed nets [join $changed {, }]; no cell added, moved or resized"
