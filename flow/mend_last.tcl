# Last repair of one mode on the routed block: repeaters on long nets over the slew limit,
# setup by sizing, and hold where the sizing broke it
#
# Repeaters: the electrical stage (flow/fix_electrical.tcl) splits the loads of a net over
# the slew or capacitance limit, which a net with one load does not have. In run mend-1 two
# such nets ran about 120 um from the new valid taps' last gates (OA211x2, the largest size)
# to the released gate that the patch reused, at 403 and 328 ps of slew against 320 ps, and
# routes of the stage itself left two flops' nets with one far load at 324 and 328 ps. With
# MEND_REPEATERS=1, each net over a limit takes a BUFx8 at the middle between its driver and
# its farthest load, which then drives that load alone.
#
# Setup: the timing stage's moves less pin swaps, that is threshold swaps and sizing. A pin
# swap reads far better in this session than it routes: in run mend-1, swaps on eight gates
# of the coarse line's valid tap read func's -61.9 ps as +5.4 ps, and once routed the path
# read -72.6 ps. The routed capacitance of the 287 mend nets was 1.95 times their placement
# estimate, since they were routed around the wires of the released design, so each repair
# is judged on the extracted wires (below). An instance counts as changed where it is new
# or where its cell or the net on any of its pins changed.
#
# Hold: where the sizing leaves a hold miss (in run mend-1, an upsized delay-step flop made a
# scan path -2.5 ps at FF), repair_timing -hold mends it with a margin of 4 ps, which covers
# the 1.5 ps by which sign-off read a path worse than the timing stage in run top-5.
#
# Environment: FLOW_MODE, ECO_INPUT (routed or partly routed database), ECO_SPEF (extracted
# wires of the last routed database), ECO_CHANGED (nets changed earlier in the round, which
# are estimated on placement), MEND_OUTPUT (database written if anything changed),
# MEND_REPEATERS (1 to insert repeaters first).

source flow/setup.tcl
set mode $::env(FLOW_MODE)
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
set_flow_routing_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
unset_dont_use [get_lib_cells */$slvt_cells]
bar_cells {ICG*}

# The timer's net of a database net
proc sta_net {db_net} {
  set name [$db_net getName]
  foreach candidate [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} $name]] {
    foreach net [get_nets -quiet $candidate] {
      if {[sta::sta_to_db_net $net] eq $db_net} {
        return $net
      }
    }
  }
  error "mend_last: no timing net for $name"
}

# The timer's pin of a database pin
proc sta_pin {iterm} {
  set name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set pin [get_pins -quiet $candidate]
    if {[llength $pin]} {
      return $pin
    }
  }
  error "mend_last: no timing pin for $name"
}

# Extracted wires, and placement estimates on the nets that this round changed
# read_spef leaves a net that its file lacks with no parasitics, so the changed nets are
# left out of a copy of the file (flow/spef_without.py) and estimated after it.
proc read_wires {spef changed_file} {
  estimate_parasitics -placement
  set names {}
  if {[file exists $changed_file]} {
    set handle [open $changed_file]
    set names [lsort -unique [split [string trim [read $handle]] \n]]
    close $handle
  }
  set file $spef
  if {[llength $names]} {
    set file $::out/mend_last_$::mode.in.spef
    puts [exec python3 flow/spef_without.py $spef $changed_file $file]
  }
  foreach corner [dict keys $::corner_processes] {
    read_spef -corner $corner $file
  }
  if {[llength $names]} {
    file delete $file
    set block [ord::get_db_block]
    foreach name $names {
      set db_net [$block findNet $name]
      if {$db_net ne "NULL"} {
        est::estimate_parasitic_net [sta_net $db_net]
      }
    }
  }
  puts "mend_last: $::mode, [llength $names] nets changed earlier in the round estimated on placement"
}

proc report_hold {stage} {
  puts [format "timing %s: hold WNS %.1f (fast), %.1f (slow)" $stage \
    [sta::worst_slack -min -scene fast] [sta::worst_slack -min -scene slow]]
}

# Pins over a slew or capacitance limit
proc electrical_violators {} {
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -violators -digits 1
  set text [utl::redirectStringEnd]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Cell and pin nets of every instance
proc connections {} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins [list [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set result [$inst getName] $pins
  }
  return $result
}

proc connections_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  set pins [list [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [dict create $name $pins]
}

read_wires $::env(ECO_SPEF) $::env(ECO_CHANGED)
report_slack mend_last_${mode}_start
report_hold mend_last_${mode}_start
set before [connections]

# Repeaters on single-load nets over a limit
set repeaters 0
if {[info exists ::env(MEND_REPEATERS)] && $::env(MEND_REPEATERS)} {
  set pins [electrical_violators]
  puts "mend_last: $mode, [llength $pins] pins over the slew or capacitance limit"
  set nets [dict create]
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {![llength $pin]} {
      error "mend_last: no timing pin for $name"
    }
    dict set nets [get_full_name [get_nets -of_objects $pin]] [get_nets -of_objects $pin]
  }
  dict for {net_name net} $nets {
    set db_net [sta::sta_to_db_net $net]
    set driver ""
    set loads {}
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![llength $loads] || [llength [$db_net getBTerms]]} {
      puts "mend_last: $net_name has no driving cell or is on a port, left"
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set far [lindex [lsort -integer -index 0 [lmap iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm
    }]] end]
    lassign $far distance load
    set x [expr {($dx + [lindex [[$load getInst] getLocation] 0]) / 2.0 / $dbu}]
    set y [expr {($dy + [lindex [[$load getInst] getLocation] 1]) / 2.0 / $dbu}]
    set name mend_last_repeater_[incr repeaters]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [list [sta_pin $load]] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
    est::estimate_parasitic_net [sta_net $db_net]
    est::estimate_parasitic_net [sta_net [$load getNet]]
    puts [format "mend_last: %s, a repeater at (%.1f, %.1f) um for its farthest of %d loads, %.1f um from the driver" \
      $net_name $x $y [llength $loads] [expr {$distance / 2.0 / $dbu}]]
  }
  puts "mend_last: $mode, $repeaters repeaters, [llength [electrical_violators]] pins over on placement estimates"
}

# Setup by threshold swaps and sizing, judged on the extracted wires
# The resizer's own slack reads better than the extracted wires give: in run mend-1 its
# first repair read +15.2 ps, and the same database read -10.8 ps at
# u_coarse.valid_b[1]_reg in a fresh session with the same wires, most likely since it
# estimates on placement each net that it tries and keeps that estimate where it takes
# the move back. After each
# repair the session therefore reads the extracted wires again, estimates only the nets
# that this round changed or that new cells drive, and repairs again, at most four times,
# until setup is at least the margin. In run mend-1 the second repair gained 0.5 ps and the
# third 14.7 ps. The margin is 15 ps
# in every mode, where the timing stage aims at 5 ps in func, since the changed nets are
# routed again around the released wires.
proc new_instance_nets {before} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend names [$net getName]
      }
    }
  }
  return [lsort -unique $names]
}
proc extracted_wires {before} {
  set file $::out/mend_last_$::mode.nets
  set handle [open $file w]
  if {[file exists $::env(ECO_CHANGED)]} {
    set changed [open $::env(ECO_CHANGED)]
    puts -nonewline $handle [read $changed]
    close $changed
  }
  foreach name [new_instance_nets $before] {
    puts $handle $name
  }
  close $handle
  read_wires $::env(ECO_SPEF) $file
  file delete $file
}
set setup_margin 15
set last_wns [sta::worst_slack -max -scene slow]
for {set pass 1} {$pass <= 4 && $last_wns < $setup_margin} {incr pass} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $::env(REPAIR_PASSES) \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
  puts [format "mend_last: %s, repair %d reads setup %.1f ps in its own estimate" $mode $pass \
    [sta::worst_slack -max -scene slow]]
  extracted_wires $before
  set last_wns [sta::worst_slack -max -scene slow]
  report_slack mend_last_${mode}_repair$pass
}
if {[sta::worst_slack -min -scene fast] < 0 || [sta::worst_slack -min -scene slow] < 0} {
  repair_timing -hold -hold_margin 4
}
report_slack mend_last_${mode}_repaired
report_hold mend_last_${mode}_repaired

# New instances, and instances with a new cell or new nets on their pins
set changed {}
set new 0
dict for {name pins} [connections] {
  if {![dict exists $before $name]} {
    lappend changed $name
    incr new
  } elseif {[dict get $before $name] ne $pins} {
    lappend changed $name
  }
}
puts "mend_last: $mode, $new new instances, $repeaters of them repeaters and the rest hold buffers"
puts "mend_last: $mode, [llength $changed] instances new or with a new cell or new pin nets"
if {![llength $changed]} {
  exit 0
}

# Threshold swaps
# A cell swapped to another threshold flavour of the same cell (_L, _R, _SL) has the same
# outline and pins, so it keeps its place and its nets keep their wires, unless a net also
# touches a resized or new cell. In run mend-1 the first repair of the stage made 55 such
# swaps beside 19 upsizings, and without this the nets of all of them were routed again.
proc cell_base {master_name} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} base
  return $base
}
set swapped {}
set moved {}
foreach name $changed {
  set pins [dict get [connections_of $name] $name]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 end] eq [lrange $pins 1 end]
      && [cell_base [lindex [dict get $before $name] 0]] eq [cell_base [lindex $pins 0]]} {
    lappend swapped $name
  } else {
    lappend moved $name
  }
}
puts "mend_last: $mode, [llength $swapped] threshold swaps, [llength $moved] resized, new or reconnected instances"

# Guides for the nets of the resized, new and reconnected cells alone
# The repairs above ran outside the global router's incremental mode. Inside it, a cell
# whose master changes marks its nets for routing, and the router then takes their wires off:
# run mend-1's threshold swaps, made inside it, kept none of the wires of their 109 nets.
# So the resized, new and reconnected cells are marked here by a swap to their own
# threshold sibling and back, and are legalized here; the threshold swaps stay unmarked.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M5 0.15
global_route -start_incremental
proc sibling {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master_name -> base flavour]} {
    error "mend_last: no threshold sibling for $master_name"
  }
  foreach other {R L SL} {
    if {$other eq $flavour} continue
    set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$other]
    if {$master ne "NULL"} {
      return $master
    }
  }
  error "mend_last: no threshold sibling for $master_name"
}
foreach name $moved {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  $inst swapMaster [sibling [$master getName]]
  $inst swapMaster $master
}

# Legalize the resized and new cells alone; every other cell keeps its place
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  if {[$inst getName] ni $moved && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name] && [dict get $statuses $name] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect
global_route -end_incremental

# Every signal net on a resized, new or reconnected instance loses its wires and is routed
# again
set nets [dict create]
foreach name $moved {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set kept 0
set lost 0
foreach name $swapped {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $nets [$net getName]]} continue
    if {[$net getWire] ne "NULL"} {
      incr kept
    } else {
      incr lost
      dict set nets [$net getName] $net
    }
  }
}
puts "mend_last: $mode, nets of the threshold swaps alone: $kept keep their wires, $lost have none and are routed"
puts "mend_last: $mode, [dict size $nets] nets to route"
write_db $::env(MEND_OUTPUT)
set handle [open $::env(ECO_CHANGED) a]
foreach name [dict keys $nets] {
  puts $handle $name
}
close $handle
