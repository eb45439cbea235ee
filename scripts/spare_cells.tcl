# Spare cells by structure

# Drivers and loads of a net across the hierarchy
# Returns two lists: leaf output pins and input ports, then leaf input pins and output ports.
proc net_ends {net} {
  set drivers {}
  set loads {}
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[get_property $pin is_hierarchical]} continue
    set direction [get_property $pin direction]
    if {[$pin is_top_level_port]} {
      set direction [expr {$direction eq "input" ? "output" : "input"}]
    }
    if {$direction eq "output"} {
      lappend drivers $pin
    } elseif {$direction eq "input"} {
      lappend loads $pin
    }
  }
  $pins finish
  return [list $drivers $loads]
}

# Say why a leaf cell is no spare, or return "" for a spare
# A spare has every input pin on a net that a tie cell drives, and no output pin that drives a
# pin or a port. Names play no part.
proc spare_reason {cell} {
  foreach pin [get_pins -quiet -of_objects $cell] {
    set direction [get_property $pin direction]
    set name [get_property $pin lib_pin_name]
    set net [get_nets -quiet -of_objects $pin]
    set open [expr {$net in {"" NULL}}]
    if {$direction eq "input"} {
      if {$open} {
        return "$name is open"
      }
      lassign [net_ends $net] drivers
      if {[llength $drivers] != 1} {
        return "$name is on [get_full_name $net], driven by [llength $drivers] pins"
      }
      if {[$drivers is_top_level_port]} {
        return "$name is on [get_full_name $net], driven by port [get_full_name $drivers]"
      }
      set driver [get_property [get_cells -of_objects $drivers] ref_name]
      if {![string match TIE* $driver]} {
        return "$name is on [get_full_name $net], driven by $driver [get_full_name $drivers]"
      }
    } elseif {$direction eq "output" && !$open} {
      lassign [net_ends $net] drivers loads
      if {[llength $loads]} {
        return "$name drives [get_full_name $net]"
      }
    }
  }
  return ""
}

# Find the spare cells of the linked design
# Only the loads of tie cells can be spares, so the search starts there. A tie cell is a spare
# when every load of its own is. Returns a dictionary of kind (flop, latch, gate, tie) to cells.
proc find_spares {} {
  set spares [dict create flop {} latch {} gate {} tie {}]
  set spare_names [dict create]
  set ties [get_cells -quiet -hierarchical -filter "ref_name =~ TIE*"]
  set candidates [dict create]
  foreach tie $ties {
    foreach pin [get_pins -quiet -of_objects $tie -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {"" NULL}} continue
      foreach load [lindex [net_ends $net] 1] {
        if {[$load is_top_level_port]} continue
        set cell [get_cells -of_objects $load]
        dict set candidates [get_full_name $cell] $cell
      }
    }
  }
  dict for {name cell} $candidates {
    if {[get_property $cell is_hierarchical] || [spare_reason $cell] ne ""} continue
    set reference [get_property $cell ref_name]
    if {[regexp {^(SDF|DFF)} $reference]} {
      dict lappend spares flop $cell
    } elseif {[regexp {^(DLL|DHL)} $reference]} {
      dict lappend spares latch $cell
    } else {
      dict lappend spares gate $cell
    }
    dict set spare_names $name 1
  }
  foreach tie $ties {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $tie -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {"" NULL}} continue
      lappend loads {*}[lindex [net_ends $net] 1]
    }
    if {![llength $loads]} continue
    set all_spare 1
    foreach load $loads {
      if {[$load is_top_level_port]
          || ![dict exists $spare_names [get_full_name [get_cells -of_objects $load]]]} {
        set all_spare 0
        break
      }
    }
    if {$all_spare} {
      dict lappend spares tie $tie
    }
  }
  return $spares
}

# One line of counts for the log
proc spare_summary {spares} {
  set total 0
  set parts {}
  foreach {kind label} {flop flops latch latches gate gates tie "tie cells"} {
    set count [llength [dict get $spares $kind]]
    incr total $count
    lappend parts "$count $label"
  }
  return "$total spare cells ([join $parts {, }])"
}
