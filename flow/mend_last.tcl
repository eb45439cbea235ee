# Last repair of one mode on the routed block: repeaters on long single-load nets, and setup
# with pin swaps kept
#
# Repeaters: the electrical stage (flow/fix_electrical.tcl) splits the loads of a net over
# the slew or capacitance limit, which a net with one load does not have. In run mend-1 two
# such nets ran about 120 um from the new valid taps' last gates (OA211x2, the largest size)
# to the released gate that the patch reused, at 403 and 328 ps of slew against 320 ps. With
# MEND_REPEATERS=1, each such net takes a BUFx8 at the middle of its driver and its load.
#
# Pin swaps: flow/eco.tcl lists a repair's changes by each instance's cell, so a repair that
# only swaps the nets on a gate's equivalent inputs changes no cell, and its session writes
# nothing. In run mend-1 the block's third timing round mended func's -61.9 ps to +5.4 ps by
# pin swaps on eight gates of the coarse line's valid tap, and lost them. This session makes
# the timing stage's moves (threshold swaps, sizing and pin swaps, no buffers), and counts an
# instance as changed where it is new or where its cell or the net on any of its pins
# changed. Hold is not repaired here: flow/mend_last.sh fails on a hold miss.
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

# The same guides as the timing stage, so that the changed nets get new ones
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M5 0.15
global_route -start_incremental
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
    if {$driver eq "" || [llength $loads] != 1 || [llength [$db_net getBTerms]]} {
      puts "mend_last: $net_name is not a net of one driver and one load, left"
      continue
    }
    set load [lindex $loads 0]
    lassign [[$driver getInst] getLocation] dx dy
    lassign [[$load getInst] getLocation] lx ly
    set x [expr {($dx + $lx) / 2.0 / $dbu}]
    set y [expr {($dy + $ly) / 2.0 / $dbu}]
    set name mend_last_repeater_[incr repeaters]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [list [sta_pin $load]] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
    est::estimate_parasitic_net [sta_net $db_net]
    est::estimate_parasitic_net [sta_net [$load getNet]]
    puts [format "mend_last: %s, a repeater at (%.1f, %.1f) um, %.1f um from its driver" $net_name \
      $x $y [expr {(abs($dx - $lx) + abs($dy - $ly)) / 2.0 / $dbu}]]
  }
  puts "mend_last: $mode, $repeaters repeaters, [llength [electrical_violators]] pins over on placement estimates"
}

# The timing stage's setup margin and moves (flow/eco.tcl)
set setup_margin [expr {$mode eq "func" ? 5 : 0}]
if {[sta::worst_slack -max -scene slow] < 0} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $::env(REPAIR_PASSES) \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning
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
if {$new != $repeaters} {
  error "mend_last: $new new instances, $repeaters of them repeaters"
}
puts "mend_last: $mode, [llength $changed] instances new or with a new cell or new pin nets"
if {![llength $changed]} {
  exit 0
}

# Legalize the changed cells alone; unchanged cells keep their places
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  if {[$inst getName] ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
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

# Every signal net on a changed instance loses its wires and is routed again
set nets [dict create]
foreach name $changed {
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
puts "mend_last: $mode, [dict size $nets] nets to route"
write_db $::env(MEND_OUTPUT)
set handle [open $::env(ECO_CHANGED) a]
foreach name [dict keys $nets] {
  puts $handle $name
}
close $handle
