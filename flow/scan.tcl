# Scan flop replacement

set read_layout_views 1
source flow/setup.tcl

read_verilog $out/synth.v
link_design $level
set block [ord::get_db_block]

# Synchronizer flops stay plain, so no chain starts or ends on a synchronizer stage. The TAP
# stays out of the chains, because it holds the test mode, and TCK is no shift clock. Its
# shift registers are tested through TDI and TDO. Asynchronous-reset flops (TAP controller and
# instruction register, reset synchronizers) have no scan twin and are left as they are.
set kept_pattern {sync_meta_reg|sync_out_reg|^u_tap\.}

# find the scan enable port
set enable_net [[$block findBTerm scan_en] getNet]
if {$enable_net eq "NULL"} {
  error "scan: port scan_en has no net"
}

# swap each DFFHQN for the SDFH of the same drive and flavor
set db [ord::get_db]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavor]} {
    continue
  }
  if {[regexp $kept_pattern [$inst getName]]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_${flavor}]
  if {$scan_master eq "NULL"} {
    error "scan: no SDFH$drive for [$inst getName]"
  }

  # keep the functional connections, then add the scan pins
  set connections {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL"} {
      lappend connections [[$term getMTerm] getName] $net
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net

  # Until the chains are stitched after global placement, SI loops back from the flop's own
  # QN. That loads QN as a chain will, and keeps SI a timed endpoint.
  set output_net [[$scan_inst findITerm QN] getNet]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block ${name}_scan_loop]
    [$scan_inst findITerm QN] connect $output_net
  }
  [$scan_inst findITerm SI] connect $output_net
  incr swapped
}
puts "scan: $swapped flops replaced by SDFH, $kept synchronizer and TAP flops kept"

write_db $out/scan.odb
