# Routing of chosen nets with every other wire held

set level $::env(LEVEL)
set out $::env(BUILD_DIR)
# The scratch folder is named after the output, since a folder may hold several such stages.
set scratch $out/[file rootname [file tail $::env(SPARE_OUT)]]_scratch
set route_layers [expr {[info exists ::env(ROUTE_LAYERS)] ? $::env(ROUTE_LAYERS) : "M1-M3"}]
lassign [split $route_layers -] bottom_layer top_layer
# M1 holds the cells' pins and carries no wire in this flow, so wires start at M2.
set wire_bottom [expr {$bottom_layer eq "M1" ? "M2" : $bottom_layer}]
# Routed tie wires keep this far from clock shapes. It is below the placement's margin of
# 0.3 um, so that a wire can leave a pin at the edge of a spare beside a clock shape.
set clock_margin 0.2

# Shapes of a net's wire: layer name and box, a via on both of its layers
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $::path]} {
    while {[$iterator getNextShape $::path_shape]} {
      set shape [$::path_shape cget -shape]
      set box [$shape getBox]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        lappend shapes [list [[$via getBottomLayer] getName] {*}$corners]
        lappend shapes [list [[$via getTopLayer] getName] {*}$corners]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] {*}$corners]
      }
    }
  }
  return $shapes
}
if {[info exists ::env(ROUTE_SCRATCH)]} {
  # Scratch session
  # Reading the database here crashes the router, so the session starts from the DEF.
  set read_layout_views 1
  source flow/spare_setup.tcl
  read_def $scratch/input.def
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]

  set handle [open $scratch/route_nets.txt]
  set route_names [lsort -unique [split [string trim [read $handle]] \n]]
  close $handle
  set routed [dict create]
  foreach name $route_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "spare_ties: no net $name in the scratch session"
    }
    dict set routed $name $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # Hold every other net
  # Each held net's wire becomes routing obstructions on its own layers, up to the cut
  # above the top routing layer, and the net is made special so that the router leaves it.
  # Held wires kept as special wiring instead were not seen by the router's checks: tie
  # wires shorted them and the router still reported no violation.
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  proc held_layer {layer} {
    set level [$layer getRoutingLevel]
    if {$level == 0} {
      set level [[$layer getLowerLayer] getRoutingLevel]
    }
    return [expr {$level >= 1 && $level <= $::top_level}]
  }
  set held 0
  set held_shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set iterator [odb::dbWirePathItr]
      $iterator begin $wire
      while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            foreach box [$via getBoxes] {
              set layer [$box getTechLayer]
              if {![held_layer $layer]} continue
              odb::dbObstruction_create $block $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
              incr held_shapes
            }
          } elseif {[held_layer [$shape getTechLayer]]} {
            set box [$shape getBox]
            odb::dbObstruction_create $block [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            incr held_shapes
          }
        }
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
  }
  puts "spare_ties: $held nets held, $held_shapes of their shapes made routing obstructions,\
 [dict size $routed] nets to route"

  # Keep the routed nets off the clock nets
  set obstructions 0
  if {[file exists $scratch/obstructions.txt]} {
    set handle [open $scratch/obstructions.txt]
    foreach line [split [read $handle] \n] {
      if {$line eq ""} continue
      lassign $line layer x0 y0 x1 y1
      odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
      incr obstructions
    }
    close $handle
  }
  puts "spare_ties: $obstructions routing obstructions around clock shapes"

  # Route
  file delete $scratch/route_drc.rpt
  set_routing_layers -signal $wire_bottom-$top_layer
  global_route -verbose
  # The detailed router may reach pins from the flow's lowest signal layer, as in the flow.
  set_routing_layers -signal [lindex [split $signal_layers -] 0]-$top_layer
  # The router ends after 20 passes: a pin that the held wires leave without access keeps
  # its violation however long it runs, and the check below then fails.
  detailed_route -output_drc $scratch/route_drc.rpt -verbose 1 -droute_end_iter 20
  if {![file exists $scratch/route_drc.rpt]} {
    error "spare_ties: the detailed router wrote no $scratch/route_drc.rpt"
  }
  set violations 0
  set handle [open $scratch/route_drc.rpt]
  foreach line [split [read $handle] \n] {
    if {[string match "*violation type*" $line]} {
      incr violations
    }
  }
  close $handle

  # Write the routed wiring
  # The DEF carries each routed net's wiring, patches included, for the main session to
  # draw again. Its shapes go beside it, so that the copy can be compared with them.
  write_def $scratch/routed.def
  set handle [open $scratch/wires.txt w]
  puts $handle "# generated by flow/spare_ties.tcl in the scratch session"
  puts $handle [list violations $violations]
  dict for {name net} $routed {
    if {[$net getWire] eq "NULL"} {
      puts $handle [list unrouted $name]
    } else {
      puts $handle [list shapes $name [lsort [wire_shapes $net]]]
    }
  }
  close $handle
  puts "spare_ties: scratch route done, $violations violations"
  exit
}

# Main session
set_thread_count $::env(THREADS)
read_db $::env(SPARE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
file mkdir $scratch
puts "spare_ties: read $::env(SPARE_INPUT) ($level), route on $route_layers"

# Nets to route
# A file of net names, or else every net driven by a tie cell that has no wire yet.
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}
proc tie_driven {net} {
  set driver [driver_of $net]
  return [expr {$driver ne "" && [[[$driver getInst] getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}}]
}
set route_nets [dict create]
if {[info exists ::env(ROUTE_NETS)]} {
  set tie_mode 0
  set handle [open $::env(ROUTE_NETS)]
  foreach name [split [read $handle] \n] {
    set name [string trim $name]
    if {$name eq "" || [string match #* $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "spare_ties: no net $name from $::env(ROUTE_NETS)"
    }
    dict set route_nets $name $net
  }
  close $handle
} else {
  set tie_mode 1
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" && [tie_driven $net] && [llength [$net getITerms]] > 1} {
      dict set route_nets [$net getName] $net
    }
  }
}
if {![dict size $route_nets]} {
  error "spare_ties: no nets to route"
}
puts "spare_ties: [dict size $route_nets] nets to route"

# Clock nets
# A clock net has sigType CLOCK or reaches a flop, latch, macro or clock gate clock pin
# through buffers and inverters. Tie nets reach the spare flops' clock pins and are left out.
set clock_nets [dict create]
proc mark_clock {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[dict exists $::clock_nets [$net getName]] || [tie_driven $net]} {
      return
    }
    dict set ::clock_nets [$net getName] $net
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    mark_clock $net
  }
}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "CLOCK" && [$term isInputSignal] && [$term getNet] ne "NULL"} {
      mark_clock [$term getNet]
    }
  }
}

set clock_shapes {}
dict for {name net} $clock_nets {
  if {[dict exists $route_nets $name]} continue
  foreach shape [wire_shapes $net] {
    if {[lindex $shape 0] in {M1 M2 M3 M4}} {
      lappend clock_shapes $shape
    }
  }
}
puts "spare_ties: [dict size $clock_nets] clock nets, [llength $clock_shapes] shapes on M1 to M4"

# Wire data of every net before routing
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set count [$wire count]
  set data {}
  for {set index 0} {$index < $count} {incr index} {
    lappend data [$wire getOpcode $index] [$wire getData $index]
  }
  return $data
}
set signatures [dict create]
foreach net [$block getNets] {
  if {[dict exists $route_nets [$net getName]]} continue
  dict set signatures [$net getName] [wire_signature $net]
}

# Write the scratch session's input
# Obstructions cover M1 to M3 around every clock shape, grown by the clock margin, and are
# used for tie nets only: the nets of a clock change are clock nets themselves.
write_def $scratch/input.def
set handle [open $scratch/route_nets.txt w]
puts $handle [join [dict keys $route_nets] \n]
close $handle
file delete $scratch/obstructions.txt
if {$tie_mode} {
  set margin [expr {round($clock_margin * $dbu)}]
  set handle [open $scratch/obstructions.txt w]
  foreach shape $clock_shapes {
    lassign $shape layer x0 y0 x1 y1
    if {$layer ni {M1 M2 M3}} continue
    puts $handle [list $layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
  close $handle
}

# Route in the scratch session
set start [clock seconds]
file delete $scratch/wires.txt
if {[catch {exec env ROUTE_SCRATCH=1 LEVEL=$level BUILD_DIR=$out THREADS=$::env(THREADS) \
    ROUTE_LAYERS=$route_layers openroad -no_init -exit flow/spare_ties.tcl > $scratch/route.log 2>@1} message]} {
  puts [exec tail -20 $scratch/route.log]
  error "spare_ties: scratch route failed, see $scratch/route.log"
}
puts "spare_ties: scratch route in [expr {[clock seconds] - $start}] s, log $scratch/route.log"

# Copy the routed wiring
# Each routed net's wiring is read from the NETS section of the scratch DEF and drawn
# again with dbWireEncoder. The tie nets are the only ordinary nets there.
proc find_via {name} {
  set via [$::tech findVia $name]
  if {$via eq "NULL"} {
    set via [$::block findVia $name]
  }
  if {$via eq "NULL"} {
    error "spare_ties: via $name of the scratch DEF is not in the database"
  }
  return $via
}
proc encode_net {net tokens} {
  set encoder [odb::dbWireEncoder]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $encoder begin [odb::dbWire_create $net]
  set count [llength $tokens]
  # skip the connections and properties ahead of the routing
  set index 0
  while {$index < $count && !([lindex $tokens $index] eq "+" && \
      [lindex $tokens [expr {$index + 1}]] in {ROUTED FIXED COVER})} {
    incr index
  }
  set type ""
  set layer ""
  set started 0
  set x 0
  set y 0
  while {$index < $count} {
    set token [lindex $tokens $index]
    if {$token eq "+"} {
      set keyword [lindex $tokens [incr index]]
      if {$keyword ni {ROUTED FIXED COVER}} {
        break
      }
      set type $keyword
      set layer [lindex $tokens [incr index]]
      set started 0
    } elseif {$token eq "NEW"} {
      set layer [lindex $tokens [incr index]]
      set started 0
    } elseif {$token eq "("} {
      set values {}
      while {[set value [lindex $tokens [incr index]]] ne ")"} {
        lappend values $value
      }
      lassign $values new_x new_y extension
      set x [expr {$new_x eq "*" ? $x : $new_x}]
      set y [expr {$new_y eq "*" ? $y : $new_y}]
      if {!$started} {
        $encoder newPath [$::tech findLayer $layer] $type
        set started 1
      }
      if {$extension ne ""} {
        $encoder addPoint $x $y $extension
      } else {
        $encoder addPoint $x $y
      }
    } elseif {$token eq "RECT"} {
      $encoder addRect {*}[lrange $tokens [expr {$index + 2}] [expr {$index + 5}]]
      incr index 6
    } elseif {$token in {MASK STYLE TAPER TAPERRULE VIRTUAL}} {
      error "spare_ties: $token in the routing of [$net getName] is not handled"
    } else {
      set via [find_via $token]
      if {[string match *dbTechVia* $via]} {
        $encoder addTechVia $via
      } else {
        $encoder addVia $via
      }
    }
    incr index
  }
  $encoder end
}

set handle [open $scratch/wires.txt]
set violations ""
set unrouted {}
set scratch_shapes [dict create]
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string match #* $line]} continue
  switch [lindex $line 0] {
    violations {
      set violations [lindex $line 1]
    }
    unrouted {
      lappend unrouted [lindex $line 1]
    }
    shapes {
      dict set scratch_shapes [lindex $line 1] [lindex $line 2]
    }
    default {
      error "spare_ties: unparsed line in wires.txt: $line"
    }
  }
}
close $handle
if {$violations eq ""} {
  error "spare_ties: no violation count in $scratch/wires.txt"
}
set handle [open $scratch/routed.def]
set text [read $handle]
close $handle
set first [string first "\nNETS " $text]
set last [string first "\nEND NETS" $text]
if {$first < 0 || $last < 0} {
  error "spare_ties: no NETS section in $scratch/routed.def"
}
foreach statement [split [string range $text $first $last] ";"] {
  set tokens [regexp -all -inline {\S+} $statement]
  set dash [lsearch -exact $tokens -]
  if {$dash < 0} continue
  set name [string map {\\ {}} [lindex $tokens [expr {$dash + 1}]]]
  set db_name [lindex $tokens [expr {$dash + 1}]]
  set key [expr {[dict exists $route_nets $db_name] ? $db_name : $name}]
  if {![dict exists $route_nets $key] || ![dict exists $scratch_shapes $key]} continue
  set net [dict get $route_nets $key]
  encode_net $net [lrange $tokens [expr {$dash + 2}] end]
  # the copy must draw exactly the scratch session's shapes
  if {[lsort [wire_shapes $net]] ne [dict get $scratch_shapes $key]} {
    error "spare_ties: the copied wire of $key differs from the routed one"
  }
}

# Check the routed nets
set failures {}
set routed 0
dict for {name net} $route_nets {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
puts "spare_ties: $routed of [dict size $route_nets] nets routed, $violations detailed-route violations"
if {$routed != [dict size $route_nets]} {
  lappend failures "[expr {[dict size $route_nets] - $routed}] nets unrouted: [lrange $unrouted 0 9]"
}
if {$violations != 0} {
  lappend failures "$violations detailed-route violations, see $scratch/route_drc.rpt"
}

# Compare every other net's wire data
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $route_nets $name]} continue
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [wire_signature $net]} {
    lappend changed $name
  }
}
puts "spare_ties: [dict size $signatures] other nets compared, [llength $changed] with a changed wire"
if {[llength $changed]} {
  puts "spare_ties: changed nets: [lrange $changed 0 19]"
  lappend failures "[llength $changed] held nets changed"
}

# Distance from the routed wires to clock shapes on the same layer
# Clock shapes go into 2 um bins by layer, and each routed shape is measured against the
# bins within 5 um of it.
if {$tie_mode} {
  set bin [expr {2 * $dbu}]
  set reach [expr {5 * $dbu}]
  set bins [dict create]
  foreach shape $clock_shapes {
    lassign $shape layer x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        dict lappend bins $layer,$bx,$by $shape
      }
    }
  }
  set nearest $reach
  set nearest_net ""
  dict for {name net} $route_nets {
    foreach shape [wire_shapes $net] {
      lassign $shape layer x0 y0 x1 y1
      set seen [dict create]
      for {set bx [expr {($x0 - $reach) / $bin}]} {$bx <= ($x1 + $reach) / $bin} {incr bx} {
        for {set by [expr {($y0 - $reach) / $bin}]} {$by <= ($y1 + $reach) / $bin} {incr by} {
          if {![dict exists $bins $layer,$bx,$by]} continue
          foreach clock [dict get $bins $layer,$bx,$by] {
            lassign $clock clock_layer cx0 cy0 cx1 cy1
            set dx [expr {max(0, $cx0 - $x1, $x0 - $cx1)}]
            set dy [expr {max(0, $cy0 - $y1, $y0 - $cy1)}]
            set distance [expr {hypot($dx, $dy)}]
            if {$distance < $nearest} {
              set nearest $distance
              set nearest_net $name
            }
          }
        }
      }
    }
  }
  puts [format "spare_ties: nearest clock shape on the same layer %.3f um from a routed wire%s" \
    [expr {$nearest / double($dbu)}] [expr {$nearest_net ne "" ? " ($nearest_net)" : " (none within 5 um)"}]]
  if {$nearest < $clock_margin * $dbu} {
    lappend failures "a routed wire lies [format %.3f [expr {$nearest / double($dbu)}]] um from a clock shape"
  }
}

if {[llength $failures]} {
  error "spare_ties: FAILED, [join $failures {; }]"
}
write_db $::env(SPARE_OUT)
puts "spare_ties: wrote $::env(SPARE_OUT)"
