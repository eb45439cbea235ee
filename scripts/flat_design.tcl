# Flat block from netlists and parasitics

# Expects: tag, process (SS, TT or FF), top_netlist, lane_netlist, top_spef, lane_spef, and
# optionally seq_dir
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# Liberty of one corner, the same files as the flow reads
# The kit's RVT FF library differs from the other corners on a few arcs (STA-1111), and
# those cells are barred in the flow.
suppress_msg 1111 1212
# The sequential libraries are the flow's run-time copies, whose clock gates pass the clock
# with their test enable held at 1 (flow/setup.tcl), written in the build folder.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {![info exists seq_dir]} {
  set seq_dir [file join [file dirname [file dirname $top_netlist]] liberty]
}
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  set seq_file $seq_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.ungated.lib
  if {![file exists $seq_file]} {
    error "$tag: no $seq_file; the flow writes it in its first session"
  }
  read_liberty $seq_file
}
# The SRAM has a typical view only, derated in the SDC.
read_liberty $lib_dir/fakeram7_64x256.lib

# Link the top with four copies of the lane
puts "$tag: reading $lane_netlist and $top_netlist"
read_verilog $lane_netlist
read_verilog $top_netlist
link_design cpr_top

# Check that every leaf cell has a timing view
# Taps, fill and decap have none, and carry no timing or power of their own.
set missing {}
set leaf_count 0
set known [dict create]
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} continue
  incr leaf_count
  set cell [get_property $inst ref_name]
  if {![dict exists $known $cell]} {
    dict set known $cell [expr {[llength [get_lib_cells -quiet */$cell]] > 0}]
  }
  if {![dict get $known $cell] && ![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    lappend missing "[get_full_name $inst] ($cell)"
  }
}
set linked_lanes 0
foreach lane $lanes {
  set cell [get_cells -quiet $lane]
  if {[llength $cell] && [get_property $cell is_hierarchical]} {
    incr linked_lanes
  }
}
puts "$tag: $leaf_count leaf cells, $linked_lanes of 4 lanes linked as netlists"
if {[llength $missing] || $linked_lanes != 4} {
  puts "$tag: FAIL, [llength $missing] cells without a timing view [join [lrange $missing 0 4] {, }]"
  exit 1
}

# Stop here for a check of logic values, which needs no parasitics
if {$top_spef eq "" && $lane_spef eq ""} {
  return
}

# Parasitics, each lane under its own instance
# They are read again after the SDC, because a port load set after them is not timed until then.
proc read_parasitics {} {
  puts "$::tag: reading $::top_spef, and $::lane_spef for each lane"
  read_spef $::top_spef
  foreach lane $::lanes {
    read_spef -path $lane $::lane_spef
  }
}
read_parasitics

# Check that every driver with loads is annotated
# Dummy clock loads and unconnected ports drive nothing, so they may stay bare.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pins [get_pins -quiet $name]
  if {[llength $pins]} {
    set net [get_nets -quiet -of_objects $pins]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    lappend unannotated $name
    continue
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  puts "$tag: FAIL, [llength $unannotated] loaded drivers without parasitics [join [lrange $unannotated 0 4] {, }]"
  exit 1
}
puts "$tag: every loaded net has parasitics"
