# Timing ECO on the routed level, one session for each step
#
# OpenSTA's read_sdc adds to the constraints already read: a false path, a bound or a case
# value of one mode stays in force when the next mode's file is read. In one session the
# shift mode then inherited the functional crossings' hold false paths, and capture the
# functional case value on bist_mode, and the repair saw neither mode's hold misses (run
# top-5: +9.7 ps in the session, -224 ps in shift at sign-off). Each mode is therefore
# repaired in a session of its own, on the database that the mode before it wrote.
#
# ECO_STEP selects the step:
#   repair  repair FLOW_MODE; ECO_INPUT is the database to read, ECO_FIRST=1 marks the first
#           mode, which extracts the routed wires and repairs slew and long wires as well
#   route   legalize what the repairs changed and route the level again
#   report  report FLOW_MODE's slack and electrical misses on the rerouted level

source flow/setup.tcl
set step $::env(ECO_STEP)
set mode $::env(FLOW_MODE)
set spef $out/eco_extracted.spef
set rerouted_spef $out/eco_rerouted.spef

# Extraction corner, defined once a design is loaded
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

switch $step {
  repair {
    # Repair one mode
    # Slew and long wires are repaired in the first mode, with test and scan controls
    # released from case analysis, which would hide their loads and the gated scan
    # outputs. Setup and hold are then repaired against the extracted wires: routed nets
    # carry their extracted values, and nets of new cells the placement estimate. The
    # functional hold margin of 12 ps covers the 4 to 6 ps that a lane loses in flat timing
    # and the 1.5 ps by which sign-off read a port path worse than this stage in run top-5.
    read_db $::env(ECO_INPUT)
    set ::clock_tree_built 1
    read_constraints
    set_wire_parasitics
    set_flow_routing_layers
    set block [ord::get_db_block]
    unset_dont_use [get_lib_cells */$slvt_cells]
    bar_cells {ICG*}
    set first [expr {[info exists ::env(ECO_FIRST)] && $::env(ECO_FIRST)}]
    if {$first} {
      extract $spef
    }
    # The resizer's changes reach the global router through a database callback, which
    # stopped the session on a cell swap (addDirtyNet, signal 11) unless the router had
    # started. Its guides are not kept: the route step builds its own.
    set_global_routing_layer_adjustment M2 0.5
    set_global_routing_layer_adjustment M3 0.3
    set_global_routing_layer_adjustment M4-M5 0.15
    global_route -start_incremental
    set before [instance_masters]
    estimate_parasitics -placement
    read_parasitics $spef
    report_slack eco_${mode}_start
    report_slow_hold eco_${mode}_start
    # Every change is paid for by the route step, which takes up all signal wires and
    # routes the level again; in run lane-7 six cells changed under the margins below moved
    # func from +10.9 ps of setup to -31.3 ps. A mode is therefore repaired only where it
    # misses: slew or capacitance in the first mode, setup at the slow corner, or
    # hold at either corner.
    set electrical 0
    if {$first} {
      foreach object [concat [get_ports -quiet {scan_en}] \
          [get_pins -quiet {test_mode_reg/QN bist_mode_reg/QN bist_mode_q_reg/QN}]] {
        unset_case_analysis $object
      }
      # sta::max_fanout_violation_count stops the session (signal 11 in CheckFanouts), and
      # the flow sets no fanout limit, so slew and capacitance are counted.
      set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
      puts "eco: $mode, $electrical slew and capacitance misses with the test controls released"
      if {$electrical > 0} {
        repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 170
      }
      read_constraints
      estimate_parasitics -placement
      read_parasitics $spef
    }
    set setup_miss [expr {[sta::worst_slack -max -scene slow] < 0}]
    set hold_miss [expr {[sta::worst_slack -min -scene fast] < 0 || [sta::worst_slack -min -scene slow] < 0}]
    # A session sees only its own mode's setup, so the test modes fix only their own misses:
    # in the lane of run lane-5, shift's hold repair to 12 ps put a delay cell on an input
    # path that the functional mode had left at +6.8 ps for want of setup slack, and func
    # then missed setup by 67 ps. Hold checks do not depend on the period, so a path shared
    # with func already has func's hold margin, and the paths of the test modes alone (the
    # clock crossings in shift, the scan data in capture) get 4 ps.
    set setup_margin [expr {$mode eq "func" ? 5 : 0}]
    set hold_margin [expr {$mode eq "func" ? 12 : 4}]
    # Setup is repaired by sizing, threshold swaps and pin swaps alone. The buffering moves
    # read the global routes, which the slew repair above leaves stale on the nets it
    # buffered: in run top-7 the first setup move stopped the session on such a net
    # (GRT-0703, no route segment at the pin). A routed level's setup misses are a few
    # picoseconds, and every new buffer is paid for again by the route step.
    if {$setup_miss} {
      repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $::env(REPAIR_PASSES) \
        -skip_buffering -skip_buffer_removal -skip_gate_cloning
    }
    if {$hold_miss} {
      repair_timing -hold -hold_margin $hold_margin
    }
    puts "eco: $mode, setup [expr {$setup_miss ? "repaired" : "met, left"}], hold [expr {$hold_miss ? "repaired" : "met, left"}]"
    report_slack eco_${mode}
    report_slow_hold eco_${mode}
    set changed {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $name
      }
    }
    set file [open $out/eco_changed_$mode.txt w]
    puts $file [join $changed \n]
    close $file
    write_db $out/eco_$mode.odb
    puts "eco: $mode, [llength $changed] instances new or resized"
  }

  route {
    # Legalize what changed and route again
    # Unchanged cells are locked, so that their routed pins stay where the wires end. A
    # detailed route over the old wires stopped on nets that the ECO had not touched (pins
    # that the new guides did not reach), so every signal wire is taken up and the level is
    # routed again from new guides. The database is written straight after the router,
    # because extraction drops the router's patches, which sign-off then finds as
    # minimum-area misses. A level that no mode changed keeps its routing.
    set changed [dict create]
    foreach changed_mode {func capture mbist shift} {
      set file [open $out/eco_changed_$changed_mode.txt]
      foreach name [split [string trim [read $file]] \n] {
        if {$name ne ""} {
          dict set changed $name 1
        }
      }
      close $file
    }
    if {[dict size $changed] == 0} {
      puts "eco: nothing to repair, routing kept"
      file copy -force $out/route.odb $out/eco.odb
      read_db $out/eco.odb
    } else {
      read_db $::env(ECO_INPUT)
      set block [ord::get_db_block]
      set_flow_routing_layers
      puts "eco: [dict size $changed] instances new or resized in all modes"
      set statuses [dict create]
      foreach inst [$block getInsts] {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
      set_global_routing_layer_adjustment M2 0.5
      set_global_routing_layer_adjustment M3 0.3
      set_global_routing_layer_adjustment M4-M5 0.15
      global_route -congestion_report_file $out/eco_congestion.rpt
      set removed 0
      foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          incr removed
        }
      }
      puts "eco: $removed wires removed for rerouting"
      detailed_route -output_drc $out/eco_drc.rpt
      set drc_count [drt::detailed_route_num_drvs]
      puts "eco: detailed routing left $drc_count violations"
      if {$drc_count > 0} {
        write_db $out/eco_failed.odb
        error "eco: $drc_count routing violations, see $out/eco_drc.rpt"
      }
      write_db $out/eco.odb
    }
    extract $rerouted_spef
  }

  report {
    # Report one mode on the rerouted level, for the final stage and sign-off to judge
    read_db $out/eco.odb
    set ::clock_tree_built 1
    read_constraints
    set_wire_parasitics
    read_parasitics $rerouted_spef
    report_slack eco_rerouted_$mode
    report_slow_hold eco_rerouted_$mode
    report_check_types -max_slew -max_capacitance -violators
  }

  default {
    error "eco.tcl: unknown ECO_STEP '$step'"
  }
}
