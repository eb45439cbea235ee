# Lane floorplan

source flow/setup.tcl
read_db $out/scan.odb
set block [ord::get_db_block]

# Core size
# The height is set by the SRAM (46.8 um) with about 0.9 um above and below it, which is
# 180 rows of 0.27 um (48.6 um). The width comes from 54% utilization of the final area.
# Cells grew by 8% from the scan netlist to the routed lane in run lane-3 (clock tree,
# port and hold buffers, timing repair and taps), which left 50.5% on a core sized for 20%.
# With 10% allowed,
#   core area = (1.10 x scan cell area + SRAM area) / 0.54
# and the routed lane should come out near 53%. The width is rounded up to 0.432 um, a
# whole number of sites (0.054 um) and of M5 tracks (0.048 um).
set target_utilization 0.54
set growth 1.10
set row_count 180
set row_height 0.27
set margin 1.08

set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_height [expr {$row_count * $row_height}]
set core_area [expr {($growth * $cell_area + $sram_area) / $target_utilization}]
set core_width [expr {ceil($core_area / $core_height / 0.432) * 0.432}]
puts [format "floorplan: cells %.1f um2, SRAM %.1f um2, core %.3f x %.3f um" \
  $cell_area $sram_area $core_width $core_height]

# outline and rows
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# SRAM at the west end
# Mirrored (MY), its pins face east toward the datapath. Its origin sits on a multiple of the
# M4 pitch (0.048 um), so that the pins lie on M4 tracks.
set sram [lindex [get_cells -filter "ref_name == fakeram7_64x256"] 0]
set sram_name [get_full_name $sram]
set sram_y [expr {round(($margin + ($core_height - 46.8) / 2) / 0.048) * 0.048}]
place_macro -macro_name $sram_name -location [list $margin $sram_y] -orientation MY

# keep-out around the SRAM
# No rows are left above or below the SRAM, and 1.08 um (four M4 tracks per row of pins and
# room for vias) stays clear in front of its pins.
cut_rows -halo_width_x 1.08 -halo_width_y 1.0

# Pins
# Data enters on the west edge and leaves on the east edge on M6, above the SRAM, which
# blocks M1 to M4. Phase, configuration, BIST and the test controls enter on the west edge
# too, with the clock in the middle. Scan pins sit on the south edge on M5, east of the SRAM.
proc place_edge {ports edge layer start end} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set count [llength $ports]
  set step [expr {($end - $start) / $count}]
  if {$layer eq "M6"} {
    set pitch 0.064
    set offset 0.016
    set size {0.192 0.032}
  } else {
    set pitch 0.048
    set offset 0.012
    set size {0.024 0.192}
  }
  set index 0
  foreach port $ports {
    set along [expr {$start + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      west  { set location [list [expr {[$die xMin] / 1e3}] $along] }
      east  { set location [list [expr {[$die xMax] / 1e3}] $along] }
      south { set location [list $along [expr {[$die yMin] / 1e3}]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set west_south [concat bist_fail bist_mode bist_ce bist_we [bus bist_addr 6] bist_wbit \
  bist_cmp bist_ebit bist_clear rst_sync_n test_mode scan_en lane_on [bus fine_delay 7] \
  phase_valid [bus phase_data 16]]
set west_north [concat sym_in_valid [bus sym_in_data 128]]
set middle [expr {$margin + $core_height / 2}]
place_edge $west_south west M6 $margin [expr {$middle - 0.5}]
place_edge clk_core west M6 [expr {$middle - 0.5}] [expr {$middle + 0.5}]
place_edge $west_north west M6 [expr {$middle + 0.5}] [expr {$margin + $core_height}]
place_edge [concat sym_out_valid [bus sym_out_data 128]] east M6 $margin [expr {$margin + $core_height}]
place_edge [concat [bus scan_in 8] [bus scan_out 8]] south M5 40.0 60.0

# every port must be placed
foreach term [$block getBTerms] {
  set pins [$term getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    error "floorplan: port [$term getName] is not placed"
  }
}

write_db $out/floorplan.odb
