# Flat block timing

foreach name {FLAT_CORNER FLAT_MODE FLAT_TOP_NETLIST FLAT_LANE_NETLIST FLAT_TOP_SPEF FLAT_LANE_SPEF FLAT_REPORTS} {
  if {![info exists ::env($name)]} {
    puts "flat_timing: FAIL, $name is not set"
    exit 1
  }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set reports $::env(FLAT_REPORTS)
set process [dict get {slow SS fast FF} $corner]
set skew_limit 100.0
puts "flat_timing: $mode mode at the $corner corner"

# Build the flat block
set tag flat_timing
set top_netlist $::env(FLAT_TOP_NETLIST)
set lane_netlist $::env(FLAT_LANE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set lane_spef $::env(FLAT_LANE_SPEF)
source scripts/flat_design.tcl

# Constraints of the mode, with the clock tree built
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc constraints/cpr_top.sdc

# Open the clock gates in the test modes
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which would leave every
# gated register, the lanes' too, without a clock in shift and capture. SE is made a don't-care
# there, so each gate passes the clock as it does on silicon.
if {$mode in {shift capture}} {
  set enables {}
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    lappend enables [get_pins [get_full_name $gate]/SE]
  }
  set_logic_dc $enables
  puts "flat_timing: test enable of [llength $enables] clock gates set to don't-care"
}
read_parasitics

# Slack
# Setup is judged at the slow corner and hold at the fast one, both against zero.
if {$corner eq "slow"} {
  set check setup
  set side max
} else {
  set check hold
  set side min
}
set wns [sta::worst_slack -$side]
set tns [sta::total_negative_slack -$side]
if {abs($wns) > 1e9} {
  puts "FAIL flat_$check $mode $corner: no constrained path"
  exit 1
}
report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $reports/${check}_paths.txt
puts [format "%s flat_%s %s %s: WNS %+.1f ps, TNS %.1f ps, limit 0 ps (paths in %s/%s_paths.txt)" \
  [expr {$wns >= 0 ? "PASS" : "FAIL"}] $check $mode $corner $wns $tns $reports $check]

# Clock arrival at each register clock pin
# A pin's latency is the midway point of its early and late arrival of the rising source
# edge. The SRAM clock pins are left out, because they are hung about 50 ps ahead of the
# registers on purpose. Clock gates are no registers and sit upstream of their own.
sta::worst_slack_cmd max
set arrivals [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set cell [[$pin instance] cell]
  if {[string match fakeram* [$cell name]]} continue
  set vertex [lindex [$pin vertices] 0]
  set times [dict create]
  foreach early_late {min max} {
    set paths [$vertex path_iterator rise $early_late]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} continue
      set latency [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
      dict lappend times $clock $latency
    }
    $paths finish
  }
  dict for {clock values} $times {
    set midway [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
    dict lappend arrivals $clock [list $midway [get_full_name $pin]]
  }
}

# Skew per clock: spread of the latencies, and report_clock_skew for comparison
# report_clock_skew -clocks fails in this OpenSTA release, so one report for every clock is
# split by its clock headings.
foreach clock [lmap object [all_clocks] {sta::get_name $object}] {
  if {![dict exists $arrivals $clock]} {
    puts "FAIL clock_skew $clock $mode $corner: no register clock pin has a propagated arrival of the clock"
  }
}
sta::redirect_string_begin
report_clock_skew -setup -digits 1
set skew_text [sta::redirect_string_end]
set tool_skew [dict create]
foreach section [regexp -all -inline -indices -line {^Clock \S+$} $skew_text] {
  set heading [string range $skew_text {*}$section]
  set clock [lindex $heading 1]
  set rest [string range $skew_text [lindex $section 1] end]
  if {[regexp {target latency (\S+)} $rest -> target_pin] && [regexp {(-?[0-9.]+) setup skew} $rest -> value]} {
    dict set tool_skew $clock [format "%.1f ps to %s" $value $target_pin]
  }
}
dict for {clock entries} $arrivals {
  set entries [lsort -real -index 0 $entries]
  lassign [lindex $entries 0] early_time early_pin
  lassign [lindex $entries end] late_time late_pin
  set spread [expr {($late_time - $early_time) * 1e12}]
  set lane_times [dict create]
  foreach entry $entries {
    if {[regexp {^(u_lane[0-3])/} [lindex $entry 1] -> lane]} {
      dict lappend lane_times $lane [lindex $entry 0]
    }
  }
  set in_lanes 0
  set lane_spread 0.0
  dict for {lane times} $lane_times {
    incr in_lanes [llength $times]
    set lane_spread [expr {max($lane_spread, ([tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]) * 1e12)}]
  }
  set reported [expr {[dict exists $tool_skew $clock] ? [dict get $tool_skew $clock] : "none"}]
  puts [format "%s clock_skew %s %s %s: spread %.1f ps over %d register clock pins (%d in the lanes, at most %.1f ps within one), limit %.0f ps, earliest %s %.1f ps, latest %s %.1f ps; report_clock_skew with uncertainty %s" \
    [expr {$spread <= $skew_limit ? "PASS" : "FAIL"}] $clock $mode $corner $spread \
    [llength $entries] $in_lanes $lane_spread $skew_limit $early_pin [expr {$early_time * 1e12}] \
    $late_pin [expr {$late_time * 1e12}] $reported]
}
report_clock_skew -setup -digits 1 > $reports/clock_skew.txt
report_clock_skew -hold -digits 1 >> $reports/clock_skew.txt

puts "flat_timing: $mode $corner done"
