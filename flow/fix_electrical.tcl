# Slew and capacitance repair by splitting loads on the routed level

source flow/setup.tcl
read_db $::env(FIX_INPUT)
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
set_flow_routing_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner [dict keys $corner_processes] {
  read_spef -corner $corner $::env(FIX_SPEF)
}

# Start the global router from the level's guides
# The detailed router routes only nets with guides, so the new buffers' nets get theirs here.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M5 0.15
global_route -start_incremental

# The timer's pin of a database pin
proc sta_pin {iterm} {
  set name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set pin [get_pins -quiet $candidate]
    if {[llength $pin]} {
      return $pin
    }
  }
  error "fix_electrical: no timing pin for $name"
}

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
  error "fix_electrical: no timing net for $name"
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

# Split the far half of each violating net's loads behind a buffer
# The timing stage sizes drivers, but leaves the cells on ports as routed, and a driver at
# its largest size cannot be sized further. The loads farthest from the driver then take a
# BUFx8 beside the driver, so the driver sees one near load in place of their wires. A first
# trial put the buffer at the far loads' centre, and after routing its own input missed the
# limit by up to 87.7 ps at the end of the long wire.
set changed_nets [dict create]
set buffers 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set pins [electrical_violators]
  puts "fix_electrical: pass $pass, [llength $pins] pins over"
  if {![llength $pins]} break
  set nets [dict create]
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {![llength $pin]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      dict set nets [get_full_name $net] $net
    }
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
    if {$driver eq "" || [llength $loads] < 2} {
      puts "fix_electrical: $net_name has no loads to split"
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set ranked [lsort -integer -index 0 [lmap iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm
    }]]
    set far [lmap entry [lrange $ranked [expr {[llength $ranked] / 2}] end] {lindex $entry 1}]
    set x [expr {$dx / double($dbu)}]
    set y [expr {$dy / double($dbu)}]
    set load_pins [lmap iterm $far {sta_pin $iterm}]
    set name fix_electrical_buffer_[incr buffers]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $load_pins -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    set new_net [[lindex $far 0] getNet]
    dict set changed_nets [$db_net getName] 1
    dict set changed_nets [$new_net getName] 1
    est::estimate_parasitic_net [sta_net $db_net]
    est::estimate_parasitic_net [sta_net $new_net]
    puts [format "fix_electrical: %s, %d of %d loads behind %s at (%.1f, %.1f) um" $net_name \
      [llength $far] [llength $loads] $name $x $y]
  }
}
set left [llength [electrical_violators]]
puts "fix_electrical: $buffers buffers inserted, $left pins over"

# Legalize the new buffers alone and take the wires off their nets
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[string match fix_electrical_buffer_* [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set statuses [$inst getName] PLACED
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
global_connect
global_route -end_incremental
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "fix_electrical: [dict size $changed_nets] nets to route"
write_db $::env(FIX_OUTPUT)
