# Lane constraints

# Mode: func, shift, capture or mbist (SIGNOFF_MODE)
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture mbist}} {
  error "cpr_lane.sdc: unknown mode '$mode'"
}

# Core clock (ps)
if {$mode eq "shift"} {
  set core_period 5000.0
  set core_setup_uncertainty 150.0
} else {
  set core_period 888.888
  set core_setup_uncertainty 26.7
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 8.0 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
switch $mode {
  func    { set test_value 0; set scan_value 0 }
  shift   { set test_value 1; set scan_value 1 }
  capture { set test_value 1; set scan_value 0 }
  mbist   { set test_value 0; set scan_value 0 }
}
# Hold test_mode at its mode's value, because it only opens the local clock gates for test.
set_case_analysis $test_value [get_ports test_mode]
# Hold scan_en at its mode's value, because it selects the scan path of every flop.
set_case_analysis $scan_value [get_ports scan_en]

# BIST ownership
# The lane registers bist_mode at its edge, so the value is set on the register as well as the
# port. Shift and capture leave both free, because scan loads the register.
if {$mode eq "func"} {
  # Tie bist_mode off, because the collars never own the SRAM in functional traffic.
  set_case_analysis 0 [get_ports bist_mode]
  # Tie the registered bist_mode off (QN high), for the same reason.
  set_case_analysis 1 [get_pins bist_mode_q_reg/QN]
}
if {$mode eq "mbist"} {
  # Hold bist_mode on, because the collar owns the SRAM for the whole test.
  set_case_analysis 1 [get_ports bist_mode]
  # Hold the registered bist_mode on (QN low), for the same reason.
  set_case_analysis 0 [get_pins bist_mode_q_reg/QN]
}

# Drivers and loads (fF)
# The lane's timing views are written without the driving cell, because write_timing_model
# would count it into every arc, the clock port's too.
if {!([info exists ::timing_model_view] && $::timing_model_view)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# Derate the SRAM by 10%, because its Liberty has only a typical view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Port budgets
# Every lane input is registered at the west edge and every output leaves a register at the east
# edge, so the lane needs only a wire and a buffer or two at each port. The top needs the rest:
# clock to output of its own register, about 60 um of channel and coarse-line unpacking logic
# (L2) on the way in, and the strip buffer, the east channel or the BIST return on the way out.
# Each port therefore gets 70% of the period outside the lane (622 ps in functional modes) and
# keeps 30% inside it, which is 240 ps after the 26.7 ps uncertainty. The flat path then sums to
# one period at most. The minimum delay of 0 leaves the top's clock to output as hold margin,
# which covers the 4 to 6 ps that flat hold loses against the lane alone.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set lane_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max [expr {0.70 * $core_period}] $lane_inputs
set_input_delay {*}$outside -min 0.0 $lane_inputs
set_output_delay {*}$outside -max [expr {0.70 * $core_period}] [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# Each scan output leaves a lockup latch that opens on the falling edge, for the first flop of
# a top segment, which samples on the next rising edge. Half the period is left, and the top
# keeps 25% of the period for its wire and that flop's setup.
set_output_delay {*}$outside -max [expr {0.25 * $core_period}] [get_ports scan_out*]
