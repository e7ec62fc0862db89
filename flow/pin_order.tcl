# Pin order file of the final layout, one line a port from west to east
# PRX_DB and PRX_PINS override the database and the file, for runs outside
# the flow.

# An earlier file goes first, so that a failed run leaves none behind
if {[info exists ::env(PRX_PINS)]} {
  set pins $::env(PRX_PINS)
} else {
  set pins $::env(RESULTS_DIR)/views/$::env(DESIGN_NAME)_pins.csv
}
file delete $pins

if {[info exists ::env(PRX_DB)]} {
  read_db $::env(PRX_DB)
} else {
  read_db $::env(RESULTS_DIR)/6_final.odb
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Signal ports
# The supply pins are the TopMetal1 straps, which run across the die and are
# left to the LEF abstract.
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    utl::error FLW 921 "Port $name has [llength $bpins] pin shapes, not one"
  }
  set bpin [lindex $bpins 0]
  if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
    utl::error FLW 922 "Port $name is not placed"
  }
  set box [$bpin getBBox]
  set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
  if {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } else {
    set side inside
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend rows [list $x $y $name [string tolower [$bterm getIoType]] $side $layer]
}

file mkdir [file dirname $pins]
set channel [open $pins w]
puts $channel "order,port,direction,side,layer,x_um,y_um"
set order 0
foreach row [lsort -real -index 0 [lsort -index 2 $rows]] {
  lassign $row x y name direction side layer
  incr order
  puts $channel [format "%d,%s,%s,%s,%s,%.3f,%.3f" $order $name $direction $side $layer $x $y]
}
close $channel
puts "Wrote $order ports to $pins"
