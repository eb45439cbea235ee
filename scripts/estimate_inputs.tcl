# Netlist and estimated parasitics

source flow/setup.tcl
set database $::env(ESTIMATE_DB)
set prefix $::env(ESTIMATE_PREFIX)
puts "estimate_inputs: reading $database"
read_db $database
set_wire_parasitics

# Write the netlist and one SPEF for each corner (PREFIX_slow.spef, PREFIX_fast.spef)
# Taps have no Liberty cell and stay out of the netlist, as in the final one.
estimate_parasitics -placement -spef_file $prefix.spef
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[llength [get_lib_cells -quiet */[$master getName]]] == 0} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $prefix.v
puts "estimate_inputs: wrote $prefix.v and placement estimates of the parasitics"
