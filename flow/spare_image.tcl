# Spare map picture

set out $::env(BUILD_DIR)
set database [expr {[info exists ::env(SPARE_DB)] ? $::env(SPARE_DB) : "$out/final.odb"}]
set image [expr {[info exists ::env(SPARE_IMAGE)] ? $::env(SPARE_IMAGE) : "$out/spares.png"}]
set spare_list [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : "$out/spares.tsv"}]
read_db $database
set block [ord::get_db_block]

# Mark the spare groups by region
# Single cells are too small to see on a whole level, so each group is drawn as a routing
# obstruction over its cells, grown by 2 um, on a layer that the level does not route:
# its colour is that layer's. These obstructions exist in this session only.
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set layer_of {grid M8 channel V7 apb M9 control M9 config Pad input Pad tap M7 bist V8}
set handle [open $spare_list]
set boxes [dict create]
set marked 0
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string match #* $line] || [string match group\t* $line]} continue
  lassign [split $line \t] group region name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare_image: no instance $name in $database"
  }
  set box [$inst getBBox]
  if {[dict exists $boxes $group]} {
    lassign [dict get $boxes $group] region x0 y0 x1 y1
    dict set boxes $group [list $region [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set boxes $group [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  incr marked
}
close $handle
if {$marked == 0} {
  error "spare_image: no spares in $spare_list"
}
set grow [expr {2 * $dbu}]
dict for {group entry} $boxes {
  lassign $entry region x0 y0 x1 y1
  if {![dict exists $layer_of $region]} {
    error "spare_image: no layer for region $region"
  }
  odb::dbObstruction_create $block [$tech findLayer [dict get $layer_of $region]] \
    [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]
}
foreach region [lsort -unique [lmap {group entry} $boxes {lindex $entry 0}]] {
  puts "spare_image: region $region drawn on [dict get $layer_of $region]"
}

# Show the clock nets over the dimmed cells
# Signal and supply wires and the cells' own M1 are hidden, so that the clock wiring and the
# marked groups stand out.
save_image -resolution 0.12 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/V1 false} \
  $image
puts "spare_image: $marked spares in [dict size $boxes] groups marked, wrote $image"
