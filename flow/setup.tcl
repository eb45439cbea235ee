# Session setup

set level $::env(LEVEL)
set out $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count $::env(THREADS)

# Liberty by corner: slow (SS) for setup, fast (FF) for hold
# The kit's RVT FF library is a later release whose XOR, XNOR and half-adder arcs differ
# from the other corners (STA-1111). Those cells are barred below, and the message is muted.
suppress_message STA 1111
suppress_message STA 1212
# A timing view is written in a session with its own corner alone, because with both loaded
# the fast view gets the slow clock to output.
set corner_processes {slow SS fast FF}
if {[info exists ::env(ABSTRACT_CORNER)]} {
  set corner $::env(ABSTRACT_CORNER)
  set corner_processes [list $corner [dict get {slow SS typical TT fast FF} $corner]]
}
define_corners {*}[dict keys $corner_processes]

# Clock gates passing the clock under test
# The kit's ICG cells condition their falling clock arc on "(ENA) + (!ENA * SE)". With SE
# held at 1 by test_mode, OpenSTA then passes no clock through the gate, and in capture and
# shift the registers behind it went untimed in the flow while sign-off, which reads the arc
# without its condition, timed them (run top-5: a 33 ps hold miss in capture that the ECO
# never saw). The flow reads a run-time copy of each sequential library, written under the
# build folder, with that condition taken off the combinational_fall arcs.
proc seq_liberty {path} {
  set dir [file join [file dirname $::out] liberty]
  set copy [file join $dir [file rootname [file tail $path]].ungated.lib]
  if {[file exists $copy] && [file size $copy] > 0} {
    return $copy
  }
  file mkdir $dir
  set in [open $path]
  set lines [split [read $in] \n]
  close $in
  set timing_type ""
  set removed 0
  set result {}
  foreach line $lines {
    if {[regexp {^\s*timing\s*\(} $line]} {
      set timing_type ""
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
      set timing_type $type
    } elseif {$timing_type eq "combinational_fall" && \
        [string trim $line] eq {when : "(ENA) + (!ENA * SE)";}} {
      set line ""
      incr removed
    }
    lappend result $line
  }
  if {$removed == 0} {
    error "setup: no clock gate condition found in $path"
  }
  # write beside the copy and rename, since sessions of both levels may run at once
  set temporary $copy.[pid]
  set out_file [open $temporary w]
  puts -nonewline $out_file [join $result \n]
  close $out_file
  file rename -force $temporary $copy
  return $copy
}
foreach {corner process} $corner_processes {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner [seq_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib]
  }
  # The SRAM has a typical view only, derated in the SDC.
  read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
  if {$level eq "cpr_top"} {
    read_liberty -corner $corner build/cpr_lane/abstract/cpr_lane_$corner.lib
  }
}

# Layout views, only when the session starts from a netlist
if {[info exists read_layout_views] && $read_layout_views} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_64x256.lef
  if {$level eq "cpr_top"} {
    read_lef build/cpr_lane/abstract/cpr_lane.lef
  }
}

# Cells kept from the resizer
# The platform bars the fractional sizes, and SLVT stays barred until setup repair,
# which may use it only on failing paths.
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* SDFL*
  XOR2*_ASAP7_75t_R XNOR2*_ASAP7_75t_R HA*_ASAP7_75t_R}
set slvt_cells {*_ASAP7_75t_SL}
proc bar_cells {patterns} {
  foreach pattern $patterns {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

# Wire parasitics
# Clock nets are estimated on M5, where the tree is routed, in place of the platform's
# average of 51 ohm/um.
proc set_wire_parasitics {} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Routing layers
# Signals stop at M6 in the lane and M7 in the top, under the top's M8 and M9 supply mesh.
set signal_layers [dict get {cpr_lane M2-M6 cpr_top M2-M7} $level]
set clock_layers [dict get {cpr_lane M4-M6 cpr_top M4-M7} $level]
proc set_flow_routing_layers {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Constraints of the flow's mode
proc read_constraints {} {
  set ::env(SIGNOFF_MODE) $::env(FLOW_MODE)
  read_sdc constraints/$::level.sdc
}

# Slack summary: setup at the slow corner, hold at the fast one (ps)
proc report_slack {stage} {
  set setup_wns [sta::worst_slack -max -scene slow]
  set setup_tns [sta::total_negative_slack -max -scene slow]
  set hold_wns [sta::worst_slack -min -scene fast]
  set hold_tns [sta::total_negative_slack -min -scene fast]
  puts [format "timing %s: setup WNS %.1f TNS %.1f (slow), hold WNS %.1f TNS %.1f (fast)" \
    $stage $setup_wns $setup_tns $hold_wns $hold_tns]
}
