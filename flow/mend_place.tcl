# Placement of the block's new gates and buffers on their nets' bounding boxes
#
# flow/mend_patch.tcl starts each new cell at the middle of the pins on its nets, which
# weighs a net by its pin count. In run mend-1 that pulled the coarse line's new valid tap
# (a 64-to-1 multiplexer of valid_line bits under delay_steps) towards the delay-step flops
# and their select buffers, about 110 um from the valid_line flops that feed it: its
# levels zigzagged along y = 111 um (x = 152, 179, 152, 207, 195 and 170 um), its nets routed
# at about twice their placement estimate through the band beside the coarse SRAMs, and
# func's setup stood at -61.9 ps after the timing stage.
#
# Here each new gate and buffer moves, one after another and for up to MEND_PLACE_ROUNDS
# rounds, to the point that gives its nets the least half-perimeter wire length with the
# other cells where they stand: in each axis that is the median of the low and high bounds
# of its nets' other pins, and where a range of points is as good, the one nearest to where
# the cell stands. A load inside the span of a wide select net then costs that net nothing,
# so a gate goes to its data. A new flop keeps the clock leaf that the patch chose for it and
# moves in the same way, but no farther than MEND_LEAF_REACH um in either axis from that
# leaf's buffer: in run mend-2's first layout the patch had left valid_a[1:0] about 30 um
# from their leaf, and sign-off read 114 ps of clock slew at their clock pins against 60 ps
# at TT. Released cells keep their places. The moved cells are then legalized alone with
# two free sites on either side, as in the patch, and their nets take new guides.
#
# Environment: MEND_INPUT (the patch's database), MEND_START_DEF (the released DEF, whose
# components are the released cells), MEND_PLACE_ROUNDS, MEND_LEAF_REACH; writes
# $out/place.odb.

source flow/spare_setup.tcl
read_db $::env(MEND_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rounds $::env(MEND_PLACE_ROUNDS)
set reach [expr {round($::env(MEND_LEAF_REACH) * $dbu)}]

# The released cells: the components of the released DEF
set released [dict create]
set handle [open $::env(MEND_START_DEF)]
set in_components 0
while {[gets $handle line] >= 0} {
  if {!$in_components} {
    if {[string match "COMPONENTS *" $line]} {
      set in_components 1
    }
    continue
  }
  if {[string match "END COMPONENTS*" $line]} break
  if {[regexp {^\s*-\s+(\S+)\s+\S+} $line -> name]} {
    dict set released [string map {\\ {}} $name] 1
  }
}
close $handle
if {[dict size $released] == 0} {
  error "mend_place: no components in $::env(MEND_START_DEF)"
}

# Movable cells: every new cell; a new flop stays in a box around its clock leaf's buffer
set movable {}
set leaf_box [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $released $name]} continue
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst getPlacementStatus] ni {PLACED}} {
    error "mend_place: new cell [$inst getName] is [$master getType], [$inst getPlacementStatus]"
  }
  lappend movable $inst
  if {[$master isSequential]} {
    set leaf ""
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] || [$other getIoType] eq "OUTPUT"} {
          set leaf [$other getInst]
        }
      }
    }
    if {$leaf eq ""} {
      error "mend_place: no clock leaf buffer for new flop [$inst getName]"
    }
    set box [$leaf getBBox]
    set lx [expr {([$box xMin] + [$box xMax]) / 2}]
    set ly [expr {([$box yMin] + [$box yMax]) / 2}]
    dict set leaf_box [$inst getName] [list [$leaf getName] [expr {$lx - $reach}] [expr {$lx + $reach}] \
      [expr {$ly - $reach}] [expr {$ly + $reach}]]
  }
}
puts "mend_place: [dict size $released] released cells, [llength $movable] new cells to place, [dict size $leaf_box] of them flops"
if {[llength $movable] == 0} {
  error "mend_place: no new gates"
}

# Cell centres, in database units
set centre [dict create]
set size [dict create]
foreach inst $movable {
  set box [$inst getBBox]
  set w [expr {[$box xMax] - [$box xMin]}]
  set h [expr {[$box yMax] - [$box yMin]}]
  dict set size [$inst getName] [list $w $h]
  dict set centre [$inst getName] [list [expr {[$box xMin] + $w / 2}] [expr {[$box yMin] + $h / 2}]]
}
proc point_of {inst} {
  set name [$inst getName]
  if {[dict exists $::centre $name]} {
    return [dict get $::centre $name]
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Half-perimeter wire length of the nets of the movable cells
proc signal_nets {} {
  set nets [dict create]
  foreach inst $::movable {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      dict set nets [$net getName] $net
    }
  }
  return $nets
}
proc hpwl {nets} {
  set total 0
  dict for {name net} $nets {
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
      lassign [point_of [$term getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] > 1} {
      set total [expr {$total + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }
  }
  return [expr {$total / double($::dbu)}]
}
set nets [signal_nets]
set start_length [hpwl $nets]

# The nearest point of the median range of a sorted list of bounds
proc median_point {bounds current} {
  set sorted [lsort -integer $bounds]
  set n [llength $sorted]
  set low [lindex $sorted [expr {$n / 2 - 1}]]
  set high [lindex $sorted [expr {$n / 2}]]
  return [expr {min(max($current, $low), $high)}]
}

# The low and high bounds, and the centre, of the other pins of each signal net of a cell
proc other_pins {inst} {
  set result {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set nx {}
    set ny {}
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      lassign [point_of [$other getInst]] x y
      lappend nx $x
      lappend ny $y
    }
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      lappend nx [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ny [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $nx] == 0} continue
    lappend result [list [tcl::mathfunc::min {*}$nx] [tcl::mathfunc::max {*}$nx] \
      [expr {[tcl::mathop::+ {*}$nx] / double([llength $nx])}] \
      [tcl::mathfunc::min {*}$ny] [tcl::mathfunc::max {*}$ny] \
      [expr {[tcl::mathop::+ {*}$ny] / double([llength $ny])}]]
  }
  if {[llength $result] == 0} {
    error "mend_place: [$inst getName] has no placed neighbour"
  }
  return $result
}

set first [dict create]
dict for {name point} $centre {
  dict set first $name $point
}

# First, each net pulls its cell towards the middle of its other pins with the same weight,
# whatever its pin count (the least squared length with each net weighed as one), repeated
# until the cells settle; then each cell moves to its median range (the least half-perimeter
# length), which this start leaves only local moves to make.
foreach {phase limit} [list centre [expr {$rounds * 10}] median $rounds] {
  for {set round 1} {$round <= $limit} {incr round} {
    set moved 0
    foreach inst $movable {
      set name [$inst getName]
      set nets_of [other_pins $inst]
      lassign [dict get $centre $name] x y
      if {$phase eq "centre"} {
        set new_x [expr {round([tcl::mathop::+ {*}[lmap net $nets_of {lindex $net 2}]] / double([llength $nets_of]))}]
        set new_y [expr {round([tcl::mathop::+ {*}[lmap net $nets_of {lindex $net 5}]] / double([llength $nets_of]))}]
      } else {
        set new_x [median_point [concat {*}[lmap net $nets_of {lrange $net 0 1}]] $x]
        set new_y [median_point [concat {*}[lmap net $nets_of {lrange $net 3 4}]] $y]
      }
      if {[dict exists $leaf_box $name]} {
        lassign [dict get $leaf_box $name] leaf x_low x_high y_low y_high
        set new_x [expr {min(max($new_x, $x_low), $x_high)}]
        set new_y [expr {min(max($new_y, $y_low), $y_high)}]
      }
      set moved [expr {$moved + abs($new_x - $x) + abs($new_y - $y)}]
      dict set centre $name [list $new_x $new_y]
    }
    set moved_um [expr {$moved / double($dbu)}]
    if {$round == 1 || $round % 20 == 0 || $moved_um < 1.0} {
      puts [format "mend_place: %s, round %d, cells moved %.1f um in all, wire length %.1f um" \
        $phase $round $moved_um [hpwl $nets]]
    }
    if {$moved_um < 1.0} break
  }
}

# Put the cells at their points, then legalize them alone
# Released cells are locked, so that their routed pins stay where their wires end. The global
# router starts from the guides of the patch, with the patch's layer adjustments.
set_flow_routing_layers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M5 0.15
global_route -start_incremental
set farthest 0
foreach inst $movable {
  lassign [dict get $centre [$inst getName]] x y
  lassign [dict get $size [$inst getName]] w h
  lassign [dict get $first [$inst getName]] fx fy
  set farthest [expr {max($farthest, abs($x - $fx) + abs($y - $fy))}]
  $inst setLocation [expr {$x - $w / 2}] [expr {$y - $h / 2}]
}
puts [format "mend_place: wire length %.1f um before, %.1f um at the points, farthest move %.1f um" \
  $start_length [hpwl $nets] [expr {$farthest / double($dbu)}]]
set statuses [dict create]
set is_movable [dict create]
foreach inst $movable {
  dict set is_movable [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {![dict exists $is_movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    dict set statuses [$inst getName] PLACED
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $movable {
  set_placement_padding -instances [$inst getName] -left 2 -right 2
}
detailed_placement
foreach inst $movable {
  set_placement_padding -instances [$inst getName] -left 0 -right 0
}
check_placement -verbose
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
set worst 0
foreach inst $movable {
  set box [$inst getBBox]
  lassign [dict get $centre [$inst getName]] x y
  set worst [expr {max($worst, abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y))}]
  dict unset centre [$inst getName]
}
puts [format "mend_place: %d cells legalized, at most %.1f um from their points, wire length %.1f um" \
  [llength $movable] [expr {$worst / double($dbu)}] [hpwl $nets]]
dict for {name entry} $leaf_box {
  set leaf [$block findInst [lindex $entry 0]]
  lassign [point_of [$block findInst $name]] x y
  lassign [point_of $leaf] lx ly
  puts [format "mend_place: %s %.1f um from its clock leaf %s" $name \
    [expr {(abs($x - $lx) + abs($y - $ly)) / double($dbu)}] [$leaf getName]]
}
global_connect
global_route -end_incremental

# Every net of a moved cell is routed again
set wired 0
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wired
  }
}
puts "mend_place: [dict size $nets] nets of the moved cells, wires of $wired taken off for routing"
write_db $out/place.odb
puts "mend_place: wrote $out/place.odb"
