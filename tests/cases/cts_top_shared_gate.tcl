# Block with two lanes on one root gate

read_db $::env(BUILD_DIR)/repair.odb
set block [ord::get_db_block]

# move lane 2's clock pin onto lane 1's gate
set shared [[[$block findInst u_clock_control.u_gate_lane1.u_icg] findITerm GCLK] getNet]
set pin [[$block findInst u_lane2] findITerm clk_core]
$pin disconnect
$pin connect $shared
puts "cts_top_shared_gate: u_lane2/clk_core moved to [$shared getName]"

write_db $::env(BAD_DB)
