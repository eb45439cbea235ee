# Damaged lane floorplan

read_db $::env(BUILD_DIR)/repair.odb
set block [ord::get_db_block]

# turn the SRAM to R0, its pins facing west
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram $inst
  }
}
$sram setPlacementStatus PLACED
$sram setOrient R0
puts "bad_floorplan: [$sram getName] turned to R0"

# put a cell on top of the SRAM
set box [$sram getBBox]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$box xMin] + 4000}] [expr {[$box yMin] + 4000}]
    puts "bad_floorplan: [$inst getName] moved over the SRAM"
    break
  }
}

# move an output to the west edge, and another onto M7
place_pin -pin_name {sym_out_data[0]} -layer M6 -location {0 20} -pin_size {0.192 0.032} \
  -force_to_die_boundary
place_pin -pin_name {sym_out_data[1]} -layer M7 -location {100 0} -pin_size {0.032 0.192} \
  -force_to_die_boundary
puts "bad_floorplan: sym_out_data\[0\] on the west edge, sym_out_data\[1\] on M7"

# cut scan chain 3 at its first flop
set net [[$block findBTerm {scan_in[3]}] getNet]
foreach term [$net getITerms] {
  if {[$term isInputSignal]} {
    $term disconnect
    puts "bad_floorplan: scan_in\[3\] cut from [[$term getInst] getName]"
    break
  }
}

# feed a functional data pin from scan_in[5]
set scan_net [[$block findBTerm {scan_in[5]}] getNet]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set data [$inst findITerm D]
    $data disconnect
    $data connect $scan_net
    puts "bad_floorplan: scan_in\[5\] drives [$inst getName]/D"
    break
  }
}

# take one scan flop's enable off scan_en
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect [[$inst findITerm QN] getNet]
    puts "bad_floorplan: [$inst getName]/SE on its own QN"
    break
  }
}

write_db $::env(BAD_DB)
