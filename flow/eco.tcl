# Timing ECO on the routed level
#
# OpenSTA's read_sdc adds to the constraints already read: a false path, a bound or a case
# value of one mode stays in force when the next mode's file is read. In one session the
# shift mode then inherited the functional crossings' hold false paths, and capture the
# functional case value on bist_mode, and the repair saw neither mode's hold misses (run
# top-5: +9.7 ps in the session, -224 ps in shift at sign-off). Each mode is therefore
# repaired in a session of its own, on the database that the mode before it wrote.
#
# ECO_STEP selects the step:
#   extract extract ECO_INPUT's wires into ECO_SPEF
#   repair  repair FLOW_MODE on ECO_INPUT (sizing for slew and capacitance first when
#           ECO_FIRST=1), legalize the changed cells and take the wires off their nets.
#           ECO_SPEF holds the extracted wires of the round's routed database, and
#           ECO_CHANGED lists the nets that earlier sessions of the round changed, which
#           keep their placement estimate. A mode that changes nothing writes nothing; one
#           that does writes eco_FLOW_MODE.odb and adds its nets to ECO_CHANGED.
#   route   route the nets without wires in ECO_INPUT, and those of the pins that
#           ECO_EXTRA_NETS names, into eco_routed.odb
#   report  report FLOW_MODE on ECO_INPUT with ECO_SPEF
#
# The modes of a round are repaired one after another and routed once. In run clean-2 each
# mode's session routed its own changes, and the router's passes over the whole die took
# about 20 minutes a session, for 552 changed cells in func as for one in capture.

source flow/setup.tcl
set step $::env(ECO_STEP)
set mend_index 0
set mode $::env(FLOW_MODE)
set input $::env(ECO_INPUT)

proc extract {file} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $file
}
proc read_parasitics {file} {
  foreach corner [dict keys $::corner_processes] {
    read_spef -corner $corner $file
  }
}
# The timer's net for a database net
# The database keeps a bus bit's brackets escaped, and the timer's lookup may want them
# either way; the net found must map back to the same database net.
proc sta_net {db_net} {
  set name [$db_net getName]
  foreach candidate [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} $name]] {
    foreach net [get_nets -quiet $candidate] {
      if {[sta::sta_to_db_net $net] eq $db_net} {
        return $net
      }
    }
  }
  error "eco: no timing net for $name"
}
# Extracted wires, except on the nets that this round's earlier sessions changed
# read_spef takes every net's parasitics from the file and leaves a net that it lacks with
# none, so the changed nets are left out of a copy of the file and estimated after it.
proc read_session_parasitics {spef changed_file} {
  estimate_parasitics -placement
  set names {}
  if {$changed_file ne "" && [file exists $changed_file]} {
    set handle [open $changed_file]
    set names [lsort -unique [split [string trim [read $handle]] \n]]
    close $handle
  }
  if {![llength $names]} {
    read_parasitics $spef
    return
  }
  set filtered $::out/eco_$::mode.in.spef
  puts [exec python3 flow/spef_without.py $spef $changed_file $filtered]
  read_parasitics $filtered
  set block [ord::get_db_block]
  set estimated 0
  foreach name $names {
    set db_net [$block findNet $name]
    if {$db_net eq "NULL"} continue
    est::estimate_parasitic_net [sta_net $db_net]
    incr estimated
  }
  file delete $filtered
  puts "eco: $::mode, $estimated nets changed earlier in the round estimated on placement"
}
# Hold at the slow corner, where shift's crossings missed most in run top-5 (ps)
proc report_slow_hold {stage} {
  puts [format "timing %s: hold WNS %.1f TNS %.1f (slow)" $stage \
    [sta::worst_slack -min -scene slow] [sta::total_negative_slack -min -scene slow]]
}
proc instance_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Lane clock latency from its timing view (ps, rising edge)
proc lane_internal {corner} {
  set file [open build/cpr_lane/abstract/cpr_lane_$corner.lib]
  set text [read $file]
  close $file
  set first [string first {pin("clk_core")} $text]
  set pin_text [string range $text $first [string first {pin(} $text [expr {$first + 1}]]]
  set found {}
  foreach type {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\)[^v]*values\("([-0-9.eE]+)"\)} $type]
    if {$first < 0 || ![regexp $pattern $pin_text -> value]} {
      error "eco: no ${type}_clock_tree_path on clk_core in cpr_lane_$corner.lib"
    }
    dict set found $type $value
  }
  return $found
}

# Lane and unit arrivals on the routed wires (func, slow and fast)
# The tree stage balances each lane's clock pin on global-route wires. This report gives
# the routed, extracted arrival of each lane's registers (its pin plus the middle of its
# view's latency) and of the top's registers by unit, for the run record.
proc report_arrivals {} {
  set lanes [lsort [lmap cell [get_cells -quiet -filter "ref_name == cpr_lane"] {get_full_name $cell}]]
  if {![llength $lanes]} return
  sta::worst_slack_cmd max
  foreach corner {slow fast} {
    lassign [::clock_arrival::measure clk_core] name pins means
    set units [dict create]
    dict for {pin corners} $pins {
      set unit [lindex [split [string map {. /} $pin] /] 0]
      if {![string match u_* $unit]} {
        set unit top
      }
      dict lappend units $unit [dict get $corners $corner]
    }
    dict for {unit times} $units {
      puts [format "eco: arrival %s %s registers %d, mean %.1f ps, %.1f to %.1f ps" $corner $unit \
        [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}] \
        [expr {[tcl::mathfunc::min {*}$times] * 1e12}] [expr {[tcl::mathfunc::max {*}$times] * 1e12}]]
    }
    set internal [lane_internal $corner]
    set internal_mid [expr {([dict get $internal min] + [dict get $internal max]) / 2.0}]
    set mean [expr {[dict get $means $corner] * 1e12}]
    foreach lane $lanes {
      set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $lane/clk_core] vertices] 0] rise 1]
      if {![dict exists $times clk_core $corner]} {
        error "eco: no clk_core arrival at $lane/clk_core"
      }
      set pin [expr {[dict get $times clk_core $corner] * 1e12}]
      puts [format "eco: arrival %s %s clock pin %.1f ps, registers at %.1f ps, %+.1f ps from the top's mean %.1f ps" \
        $corner $lane $pin [expr {$pin + $internal_mid}] [expr {$pin + $internal_mid - $mean}] $mean]
    }
  }
}

# Upsize the drivers of slew and capacitance misses
# Each driver of a net that misses takes the next drive strength of its own cell family and
# threshold flavour, which changes no net, so the incremental route only redraws its pins.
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
proc next_size {master_name} {
  if {![regexp {^(.*?)x(p?\d+)(f?)_(ASAP7_75t_\w+)$} $master_name -> family size fast flavour]} {
    return ""
  }
  set strength [expr {[string match p* $size] ? 0 : $size}]
  set best ""
  set best_strength 1e9
  foreach cell [get_lib_cells -quiet */${family}x*_$flavour] {
    set name [get_name $cell]
    if {![regexp "^[string map {. \\.} $family]x(\\d+)(f?)_$flavour\$" $name -> other other_fast]} continue
    if {$other <= $strength || $other >= $best_strength} continue
    set barred 0
    foreach pattern $::barred_cells {
      if {[string match $pattern $name]} { set barred 1 }
    }
    if {$barred} continue
    set best $name
    set best_strength $other
  }
  return $best
}
proc size_for_electrical {passes} {
  set sized 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set pins [electrical_violators]
    if {![llength $pins]} break
    set drivers [dict create]
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      }
      if {![llength $pin]} {
        error "eco: no pin $name"
      }
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net]} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        dict set drivers [get_full_name $cell] $cell
      }
    }
    set changed 0
    dict for {sta_name cell} $drivers {
      set inst_name [[sta::sta_to_db_inst $cell] getName]
      if {[dict exists $::port_cells $inst_name]} {
        puts "eco: $inst_name is on a port's net, left"
        continue
      }
      set master [get_property $cell ref_name]
      set bigger [next_size $master]
      if {$bigger eq ""} {
        puts "eco: no larger size for $inst_name ($master)"
        continue
      }
      if {[replace_cell $cell $bigger]} {
        incr changed
      }
    }
    puts "eco: slew and capacitance pass $pass, [llength $pins] pins over, $changed drivers upsized"
    incr sized $changed
    if {$changed == 0} break
    read_session_parasitics $::spef $::changed_file
  }
  return $sized
}

# Mend the hold misses that the repair leaves
# repair_timing -hold can leave a few endpoints short of its margin (RSZ-0064): in run
# clean-2 the input paths sym_in_data[132], [139] and [145] stayed at -2.2 to -0.9 ps at
# SS after it, with over 340 ps of setup to spare. Each endpoint that still misses hold at
# either corner gets a delay buffer just ahead of its pin, at most three, until it meets the
# mode's hold margin. Both nets of a buffer are estimated on placement again, and the other
# nets keep their extracted wires, as in the repair; a buffer stays only if it gains 5 ps
# of hold and leaves the endpoint's setup slack at or above the mode's setup margin. (A
# first try that kept the old net's extracted wires read the same path 17 ps worse with
# the buffer than without, because the wires then ended at a pin no longer on the net.)
proc hold_violators {} {
  set pins {}
  foreach scene {fast slow} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max -1e-15] {
      lappend pins [get_full_name [get_property $path endpoint]]
    }
  }
  return [lsort -unique $pins]
}
proc endpoint_slack {pin kind} {
  set worst 1e30
  foreach scene {slow fast} {
    foreach path [find_timing_paths -path_delay $kind -scenes $scene -to $pin -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
proc mend_hold {hold_margin setup_margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set names [hold_violators]
  set kept 0
  foreach name $names {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    for {set count 1} {$count <= 3} {incr count} {
      set before [endpoint_slack $pin min]
      if {$before >= $hold_margin} break
      set old_net [$iterm getNet]
      lassign [[$iterm getInst] getLocation] x y
      set buffer_name hold_mend_[incr ::mend_index]
      while {[$block findInst $buffer_name] ne "NULL" || [$block findNet ${buffer_name}_net] ne "NULL"} {
        set buffer_name hold_mend_[incr ::mend_index]
      }
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
        -location [list [expr {$x / double($dbu) - 1.0}] [expr {$y / double($dbu)}]] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
      set new_net [$iterm getNet]
      est::estimate_parasitic_net [sta_net $old_net]
      est::estimate_parasitic_net [sta_net $new_net]
      set hold_after [endpoint_slack $pin min]
      set setup_after [endpoint_slack $pin max]
      set line [format "eco: %s, hold %.1f ps, %.1f with delay buffer %d (setup %.1f)" \
        $name $before $hold_after $count $setup_after]
      if {$hold_after < $before + 5.0 || $setup_after < $setup_margin} {
        set buffer [$block findInst $buffer_name]
        $iterm connect $old_net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $new_net
        est::estimate_parasitic_net [sta_net $old_net]
        puts "$line, taken off"
        break
      }
      incr kept
      puts $line
    }
  }
  puts "eco: hold mend, [llength $names] endpoints under 0 ps, $kept delay buffers kept"
}

switch $step {
  repair {
    read_db $input
    set ::clock_tree_built 1
    read_constraints
    set_wire_parasitics
    set_flow_routing_layers
    set block [ord::get_db_block]
    unset_dont_use [get_lib_cells */$slvt_cells]
    bar_cells {ICG*}
    set spef $::env(ECO_SPEF)
    set changed_file $::env(ECO_CHANGED)
    set first [expr {[info exists ::env(ECO_FIRST)] && $::env(ECO_FIRST)}]

    # Start the global router from the level's guides
    # The resizer's changes mark their nets for the router's incremental pass, and each
    # session routes its own changes.
    set_global_routing_layer_adjustment M2 0.5
    set_global_routing_layer_adjustment M3 0.3
    set_global_routing_layer_adjustment M4-M5 0.15
    global_route -start_incremental
    set before [instance_masters]
    read_session_parasitics $spef $changed_file
    report_slack eco_${mode}_start
    report_slow_hold eco_${mode}_start
    if {$mode eq "func"} {
      report_arrivals
    }

    # Cells on the ports
    # The sizing for slew below leaves the cells on signal ports as routed. They are not
    # marked do-not-touch for the timing repairs: with the marks, the hold repair could not
    # buffer the wire from an input buffer to its register, and run clean-2's input path
    # sym_in_data[132] stayed at -2.2 ps at SS. The marks had answered the router's stops
    # on port nets in run clean-1, which came from the session's own extraction instead.
    set port_cells [dict create]
    foreach port [$block getBTerms] {
      set port_net [$port getNet]
      if {$port_net eq "NULL" || [$port_net getSigType] in {POWER GROUND}} continue
      foreach iterm [$port_net getITerms] {
        dict set port_cells [[$iterm getInst] getName] 1
      }
    }

    # Repair slew and capacitance by sizing
    # repair_design buffers long routed nets, and those buffers broke the incremental
    # route (pins not visited in 7,800 nets, then a crash in the router). In run clean-1,
    # 18 pins of the routed top were over the 320 ps slew limit at SS.
    if {$first} {
      # sta::max_fanout_violation_count stops the session (signal 11 in CheckFanouts), and
      # the flow sets no fanout limit, so slew and capacitance are counted.
      set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
      puts "eco: $mode, $electrical slew and capacitance misses"
      if {$electrical > 0} {
        size_for_electrical 4
      }
    }

    # Repair only what misses
    # A session sees only its own mode's setup, so the test modes fix only their own misses:
    # in the lane of run lane-5, shift's hold repair to 12 ps put a delay cell on an input
    # path that the functional mode had left at +6.8 ps for want of setup slack, and func
    # then missed setup by 67 ps. Hold checks do not depend on the period, so a path shared
    # with func already has func's hold margin, and the paths of the test modes alone (the
    # clock crossings in shift, the scan data in capture) get 4 ps. The functional margin
    # of 12 ps covers the 4 to 6 ps that a lane loses in flat timing and the 1.5 ps by which
    # sign-off read a port path worse than this stage in run top-5.
    set setup_miss [expr {[sta::worst_slack -max -scene slow] < 0}]
    set hold_miss [expr {[sta::worst_slack -min -scene fast] < 0 || [sta::worst_slack -min -scene slow] < 0}]
    set setup_margin [expr {$mode eq "func" ? 5 : 0}]
    set hold_margin [expr {$mode eq "func" ? 12 : 4}]
    # Setup is repaired by sizing, threshold swaps and pin swaps alone. The buffering moves
    # read the global routes, which were stale on nets that a slew repair had buffered: in
    # run top-7 the first setup move stopped the session on such a net (GRT-0703, no route
    # segment at the pin).
    if {$setup_miss} {
      repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $::env(REPAIR_PASSES) \
        -skip_buffering -skip_buffer_removal -skip_gate_cloning
    }
    if {$hold_miss} {
      repair_timing -hold -hold_margin $hold_margin
      mend_hold $hold_margin $setup_margin
    }
    puts "eco: $mode, setup [expr {$setup_miss ? "repaired" : "met, left"}], hold [expr {$hold_miss ? "repaired" : "met, left"}]"
    report_slack eco_${mode}_repaired
    report_slow_hold eco_${mode}_repaired

    # List what changed
    set changed {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $name
      }
    }
    puts "eco: $mode, [llength $changed] instances new or resized"
    if {[llength $changed] == 0} {
      exit 0
    }

    # Legalize the changed cells alone
    # Unchanged cells are locked, so that their routed pins stay where the wires end.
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

    # Take the wires off the changed nets
    # Every net on a pin of a changed cell loses its wires, and is routed in the route step
    # with the other modes' changes. Until then it keeps its placement estimate.
    set nets [dict create]
    foreach name $changed {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] $net
        }
      }
    }
    set removed 0
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
      }
    }
    puts "eco: $mode, wires of $removed of [dict size $nets] changed nets taken off for routing"
    write_db $out/eco_$mode.odb
    set handle [open $changed_file a]
    foreach name [dict keys $nets] {
      puts $handle $name
    }
    close $handle
    read_session_parasitics $spef $changed_file
    report_slack eco_${mode}_placed
    report_slow_hold eco_${mode}_placed
  }

  route {
    # Route the nets that the round's repairs left without wires
    # ECO_EXTRA_NETS names pins that the router found without access in an earlier attempt
    # (DRT-1231), whose nets lose their wires too. The other nets keep theirs.
    read_db $input
    set_flow_routing_layers
    set block [ord::get_db_block]
    set nets [dict create]
    if {[info exists ::env(ECO_EXTRA_NETS)]} {
      foreach pin [string trim $::env(ECO_EXTRA_NETS)] {
        set slash [string last / $pin]
        # the router prints a bus register's name with its brackets escaped, as the
        # database holds it, and the shell may have taken the escapes off on the way
        set inst_name [string range $pin 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
          set inst [$block findInst [string map {\\[ [ \\] ]} $inst_name]]
        }
        if {$inst eq "NULL"} {
          set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        if {$inst eq "NULL"} {
          error "eco: no instance for pin $pin"
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        if {$net ne "NULL"} {
          dict set nets [$net getName] $net
        }
      }
    }
    set removed 0
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
      }
    }
    set open 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr open
      }
    }
    puts "eco: route, wires of $removed nets on unreachable pins taken off, $open nets to route"
    detailed_route -output_drc $out/eco_route_drc.rpt
    set drc_count [drt::detailed_route_num_drvs]
    puts "eco: route, detailed routing left $drc_count violations"
    if {$drc_count > 0} {
      write_db $out/eco_failed.odb
      error "eco: $drc_count routing violations, see $out/eco_route_drc.rpt"
    }
    # written ahead of extraction, which drops the router's patches
    write_db $out/eco_routed.odb
  }

  extract {
    # The extraction runs in a session of its own, since extract_parasitics drops the
    # router's patches from the wires in memory. In runs clean-1 and clean-2 the first
    # session extracted and then routed its changes in the same database: the router found
    # pins not visited on about 6,900 nets that the ECO had not touched, and stopped with
    # signal 11 in checkConnectivity on whichever net came first (apb_prdata[15] in
    # clean-1, pilot_lo_i[11] in clean-2). The one func trial that routed cleanly, on run
    # top-7's routed top, had read its wires from an earlier session.
    read_db $input
    extract $::env(ECO_SPEF)
  }

  report {
    read_db $input
    set ::clock_tree_built 1
    read_constraints
    set_wire_parasitics
    read_parasitics $::env(ECO_SPEF)
    report_slack eco_routed_$mode
    report_slow_hold eco_routed_$mode
    if {$mode eq "func"} {
      report_arrivals
    }
    report_check_types -max_slew -max_capacitance -violators
  }

  default {
    error "eco.tcl: unknown ECO_STEP '$step'"
  }
}
