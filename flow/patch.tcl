# Timing patch on the rerouted level, one session for each step
#
# The ECO stage repairs on the routed wires and then routes every signal wire again, and
# that reroute moves slack by up to 15 ps: in run top-7 it took a port path that the ECO
# had repaired to +12 ps of hold to -3.0 ps. This stage reads the rerouted level with its
# extracted wires, repairs only the misses that are left, and routes only the nets that
# the repair touched, so that the rest of the level keeps its wires and its timing.
#
# PATCH_STEP selects the step:
#   repair  repair FLOW_MODE on PATCH_INPUT, whose extracted wires are PATCH_SPEF; a mode
#           that misses nothing writes nothing, and one that changed cells routes them
#           and writes patch_FLOW_MODE.odb and patch_FLOW_MODE.spef
#   report  report FLOW_MODE's slack and electrical misses on PATCH_INPUT

source flow/setup.tcl
set step $::env(PATCH_STEP)
set mode $::env(FLOW_MODE)
set input $::env(PATCH_INPUT)
set spef $::env(PATCH_SPEF)

proc read_parasitics {file} {
  foreach corner [dict keys $::corner_processes] {
    read_spef -corner $corner $file
  }
}
proc report_slow_hold {stage} {
  puts [format "timing %s: hold WNS %.1f TNS %.1f (slow)" $stage \
    [sta::worst_slack -min -scene slow] [sta::total_negative_slack -min -scene slow]]
}
# Lane clock latency from its timing view (ps, rising edge)
proc lane_internal {corner} {
  set file [open [file dirname $::out]/cpr_lane/abstract/cpr_lane_$corner.lib]
  set text [read $file]
  close $file
  set first [string first {pin("clk_core")} $text]
  set pin_text [string range $text $first [string first {pin(} $text [expr {$first + 1}]]]
  set found {}
  foreach type {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\)[^v]*values\("([-0-9.eE]+)"\)} $type]
    if {$first < 0 || ![regexp $pattern $pin_text -> value]} {
      error "patch: no ${type}_clock_tree_path on clk_core in cpr_lane_$corner.lib"
    }
    dict set found $type $value
  }
  return $found
}
# Clock arrival at a pin (s, slow corner, rising edge, middle of early and late)
proc slow_arrival {name} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise 1]
  if {![dict exists $times clk_core slow]} {
    error "patch: no clk_core arrival at $name"
  }
  return [dict get $times clk_core slow]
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
    read_db $input
    set ::clock_tree_built 1
    read_constraints
    set_wire_parasitics
    set_flow_routing_layers
    set block [ord::get_db_block]
    unset_dont_use [get_lib_cells */$slvt_cells]
    bar_cells {ICG*}
    # The global router starts from the guides of the routed level, and the resizer's
    # changes mark their nets for its incremental pass.
    set_global_routing_layer_adjustment M2 0.5
    set_global_routing_layer_adjustment M3 0.3
    set_global_routing_layer_adjustment M4-M5 0.15
    global_route -start_incremental
    set before [instance_masters]
    estimate_parasitics -placement
    read_parasitics $spef
    report_slack patch_${mode}_start
    report_slow_hold patch_${mode}_start

    # Balance the lanes on the routed wires
    # The tree stage balances each lane's clock pin on placement estimates, which read lane
    # 3's 226 um buffered clock wire about 25 ps slower than its routed wires in run top-7.
    # That lane's registers then came earliest in the flat block, at 116.2 ps of clk_core
    # skew (SS). A lane whose registers (its pin's arrival plus the middle of its view's
    # latency) arrive over 15 ps, about half a delay buffer, before the mean of the top's
    # registers gets delay buffers ahead of its pin, as in the tree stage.
    set lanes [get_cells -quiet -filter "ref_name == cpr_lane"]
    if {$mode eq "func" && [llength $lanes]} {
      set internal [lane_internal slow]
      set internal_mid [expr {([dict get $internal min] + [dict get $internal max]) / 2.0 * 1e-12}]
      set mean [dict get [lindex [::clock_arrival::measure clk_core] 2] slow]
      foreach lane [lsort [lmap cell $lanes {get_full_name $cell}]] {
        set term [[$block findInst $lane] findITerm clk_core]
        lassign [$term getAvgXY] found x y
        set added 0
        while 1 {
          set arrival [expr {[slow_arrival $lane/clk_core] + $internal_mid}]
          if {$mean - $arrival <= 15e-12 || $added >= 4} break
          incr added
          insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [[$term getNet] getName]] \
            -location [list [expr {$x / double([$block getDbUnitsPerMicron]) - 2.0}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
            -buffer_name ${lane}_patch_delay_$added -net_name ${lane}_patch_delay_net_$added
          estimate_parasitics -placement
          read_parasitics $spef
        }
        puts [format "patch: %s registers at %.1f ps with %d delay buffers, the top's mean %.1f ps (slow)" \
          $lane [expr {$arrival * 1e12}] $added [expr {$mean * 1e12}]]
      }
    }

    # Repair only what misses
    # Flat timing read the top's worst hold path 2.2 ps worse than this stage did in run
    # top-7 (a port budget counts from the mean register arrival, which the flat block
    # takes over the lanes' registers too), so a miss is repaired to 6 ps. Setup is
    # repaired by sizing and swaps alone, as in the ECO.
    set setup_miss [expr {[sta::worst_slack -max -scene slow] < 0}]
    set hold_miss [expr {[sta::worst_slack -min -scene fast] < 0 || [sta::worst_slack -min -scene slow] < 0}]
    if {!$setup_miss && !$hold_miss && [dict size [instance_masters]] == [dict size $before]} {
      puts "patch: $mode, setup and hold met, nothing to repair"
      exit 0
    }
    if {$setup_miss} {
      repair_timing -setup -setup_margin 2 -repair_tns 100 -max_passes $::env(REPAIR_PASSES) \
        -skip_buffering -skip_buffer_removal -skip_gate_cloning
    }
    if {$hold_miss} {
      repair_timing -hold -hold_margin 6
    }
    report_slack patch_${mode}_repaired
    report_slow_hold patch_${mode}_repaired
    set changed {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $name
      }
    }
    puts "patch: $mode, [llength $changed] instances new or resized: [join [lrange $changed 0 19] { }]"
    if {[llength $changed] == 0} {
      puts "patch: $mode, the repair changed nothing"
      exit 0
    }

    # Legalize the changed cells alone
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

    # Route the touched nets again
    # Every net on a pin of a changed cell loses its wires, and PATCH_EXTRA_NETS names nets
    # whose pins the router found without access in an earlier attempt.
    set nets [dict create]
    foreach name $changed {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] $net
        }
      }
    }
    if {[info exists ::env(PATCH_EXTRA_NETS)]} {
      foreach entry [string trim $::env(PATCH_EXTRA_NETS)] {
        set pin [string range $entry 4 end]
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
          error "patch: no instance for pin $pin"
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
    puts "patch: $mode, wires of $removed of [dict size $nets] touched nets removed for routing"
    detailed_route -output_drc $out/patch_${mode}_drc.rpt
    set drc_count [drt::detailed_route_num_drvs]
    puts "patch: $mode, detailed routing left $drc_count violations"
    if {$drc_count > 0} {
      write_db $out/patch_failed.odb
      error "patch: $drc_count routing violations, see $out/patch_${mode}_drc.rpt"
    }
    # written ahead of extraction, which drops the router's patches
    write_db $out/patch_$mode.odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $out/patch_$mode.spef
    estimate_parasitics -placement
    read_parasitics $out/patch_$mode.spef
    report_slack patch_${mode}_routed
    report_slow_hold patch_${mode}_routed
  }

  report {
    read_db $input
    set ::clock_tree_built 1
    read_constraints
    set_wire_parasitics
    read_parasitics $spef
    report_slack patch_final_$mode
    report_slow_hold patch_final_$mode
    report_check_types -max_slew -max_capacitance -violators
  }

  default {
    error "patch.tcl: unknown PATCH_STEP '$step'"
  }
}
