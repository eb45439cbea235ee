# Block model by use

foreach name {MODEL_SIDE MODEL_CORNER MODEL_REPORTS MODEL_BLOCK_DIR} {
  if {![info exists ::env($name)]} {
    puts "block_model: FAIL, $name is not set"
    exit 1
  }
}
set side $::env(MODEL_SIDE)
set corner $::env(MODEL_CORNER)
set reports $::env(MODEL_REPORTS)
set process [dict get {slow SS typical TT fast FF} $corner]
puts "block_model: $side at the $corner corner"

# Read the kit's libraries of the corner
# The sequential libraries are the flow's run-time copies (flow/setup.tcl), so that the block
# is timed as the model was written.
suppress_msg 1111 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  set seq_file build/liberty/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.ungated.lib
  if {![file exists $seq_file]} {
    puts "block_model: FAIL, no $seq_file; the flow writes it in its first session"
    exit 1
  }
  read_liberty $seq_file
}
read_liberty $lib_dir/fakeram7_64x256.lib

# Build the design of this side
# The model side is one instance of the block's Liberty cell, with every signal pin on a port
# of the same name, so that the block's constraints find their ports. The constraints on the
# block's inner pins then match nothing, because the model was written with them.
if {$side eq "model"} {
  set model_lib $::env(MODEL_LIB)
  puts "block_model: reading $model_lib"
  read_liberty $model_lib
  set in [open $model_lib]
  set text [read $in]
  close $in
  set ranges [dict create]
  foreach {match name from to} [regexp -all -inline \
      {type \("(\w+)"\) \{[^\}]*?bit_from : (\d+);\s*bit_to : (\d+);} $text] {
    dict set ranges $name "\[$from:$to\]"
  }
  set names {}
  set declarations {}
  set connections {}
  foreach {match kind name direction} [regexp -all -inline -line \
      {^    (pin|bus)\("?(\w+)"?\) \{\n\s*(?:bus_type : \w+;\n\s*)?direction : (\w+);} $text] {
    if {$name in {VDD VSS}} continue
    set range [expr {$kind eq "bus" ? [dict get $ranges $name] : ""}]
    lappend names $name
    lappend declarations "  $direction $range $name;"
    lappend connections ".$name\($name\)"
  }
  if {![llength $names]} {
    puts "block_model: FAIL, no pins read from $model_lib"
    exit 1
  }
  set wrapper $reports/block_model.v
  set out_file [open $wrapper w]
  puts $out_file "module block_model ([join $names {, }]);"
  puts $out_file [join $declarations \n]
  puts $out_file "  cpr_top u_block ([join $connections {, }]);"
  puts $out_file "endmodule"
  close $out_file
  read_verilog $wrapper
  link_design block_model
  puts "block_model: [llength $names] ports and buses around the model"
} else {
  set lane_dir [expr {[info exists ::env(MODEL_LANE_DIR)] ? $::env(MODEL_LANE_DIR) : "build/cpr_lane"}]
  set lane_lib $lane_dir/abstract/cpr_lane_$corner.lib
  set netlist $::env(MODEL_BLOCK_DIR)/final.v
  set spef $::env(MODEL_BLOCK_DIR)/final_$corner.spef
  puts "block_model: reading $lane_lib, $netlist and $spef"
  read_liberty $lane_lib
  read_verilog $netlist
  link_design cpr_top

  # Count the spares, whose open outputs keep them off every port path
  source scripts/spare_cells.tcl
  puts "block_model: [spare_summary [find_spares]] in the top"
}

# Constraints of the functional mode
# The budgets are read without the built tree, so that every port delay counts from the edge
# at the clock port, which is where the model's arcs start. The clocks are then propagated.
set ::env(SIGNOFF_MODE) func
read_sdc constraints/cpr_top.sdc
set_propagated_clock [all_clocks]
if {$side eq "block"} {
  # Read the wires after the SDC, because a port load set after them is not timed until then.
  read_spef $spef
}

# Worst path of each port group
# An input's figures are the latest and earliest arrival at the port that still meet setup
# and hold, and an output's are its latest and earliest arrival, all in ps from the clock
# edge at the clock port.
set groups {
  sym_in   input  {sym_in_data[*] sym_in_valid}
  pilot    input  {pilot_*}
  apb_in   input  {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
  tap_in   input  {tap_tms tap_tdi}
  scan_in  input  {scan_in[*]}
  sym_out  output {sym_out_*}
  apb_out  output {apb_prdata[*] apb_pready apb_pslverr}
  tap_out  output {tap_tdo}
}
set out_file [open $reports/figures.tsv w]
foreach {group direction patterns} $groups {
  set ports [get_ports $patterns]
  foreach check {setup hold} {
    set delay_side [expr {$check eq "setup" ? "max" : "min"}]
    set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths $from_to $ports -path_delay $delay_side -sort_by_slack \
      -group_path_count 1]
    set worst ""
    foreach end $ends {
      if {$worst eq "" || [$end slack] < [$worst slack]} {
        set worst $end
      }
    }
    if {$worst eq ""} {
      set figure none
      set slack none
      set span none
      set label none
    } else {
      set slack [format %.1f [expr {[$worst slack] * 1e12}]]
      set label [get_full_name [[[$worst path] start_path] pin]]
      if {$direction eq "output"} {
        set label [get_full_name [$worst pin]]
      }
      set start_arrival [[[$worst path] start_path] arrival]
      if {$direction eq "input" && $check eq "setup"} {
        set figure [expr {($start_arrival + [$worst slack]) * 1e12}]
      } elseif {$direction eq "input"} {
        set figure [expr {($start_arrival - [$worst slack]) * 1e12}]
      } else {
        set figure [expr {[$worst data_arrival_time] * 1e12}]
      }
      set figure [format %.1f $figure]
      # clock insertion and data path of the worst path, which its OCV scales
      if {$direction eq "input"} {
        set span [expr {([$worst target_clk_delay] + [$worst data_arrival_time] - $start_arrival) * 1e12}]
      } else {
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [[[$worst path] start_path] tag] -> clock mark]} {
          puts "block_model: FAIL, no launching clock on the path to $label"
          exit 1
        }
        set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
        set span [expr {([$worst data_arrival_time] - $edge_time) * 1e12}]
      }
      set span [format %.1f $span]
    }
    puts $out_file [join [list $group $direction $check $figure $slack $span $label] \t]
    puts "block_model: $group $check, $figure ps (slack $slack ps, path $span ps, port $label)"
  }
}
close $out_file
puts "block_model: $side $corner done"
