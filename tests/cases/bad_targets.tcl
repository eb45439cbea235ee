# Damaged databases for the target check

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set db [ord::get_db]

if {[$block getName] eq "cpr_lane"} {
  # add 3,500 large buffers named as hold repair names its own
  set buffer [$db findMaster BUFx12f_ASAP7_75t_R]
  for {set index 0} {$index < 3500} {incr index} {
    odb::dbInst_create $block $buffer "hold[expr {900000 + $index}]"
  }
  puts "bad_targets: 3500 BUFx12f hold buffers added to the lane"

  # swap 15,000 cells to their SLVT twins
  set swapped 0
  foreach inst [$block getInsts] {
    if {$swapped >= 15000} break
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base]} continue
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
  }
  puts "bad_targets: $swapped lane cells swapped to SLVT"
} else {
  # move lane 2 west, which widens the output strip beside it to 17.56 um
  set lane [$block findInst u_lane2]
  lassign [$lane getLocation] x y
  $lane setPlacementStatus PLACED
  $lane setLocation [expr {$x - 10000}] $y
  puts "bad_targets: u_lane2 moved 10 um west"
}

write_db $::env(BAD_DB)
