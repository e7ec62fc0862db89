# North edge pins
# Every port sits on the north edge in the neighbours' order, west to east:
# ADC, clock controller, test, controller fabric, ring. Each group starts at
# its anchor and steps east by its pitch. clk_dsp opens the clock controller
# group at the middle of the core, above the trunk channel.

proc bus {name msb} {
  set bits {}
  for {set bit $msb} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set top [expr {[$die yMax] / double($dbu)}]
set trunk_middle [expr {[$core dx] / double($dbu) / 2}]

# group  anchor (um from the core's west edge)  pitch  ports
set groups [list \
  adc 100.0 10.0 [concat [bus adc_data 23] adc_valid clk_adc rst_adc_n] \
  clock $trunk_middle 10.0 {clk_dsp rst_dsp_n idle_req idle_ack} \
  test [expr {$trunk_middle + 60.0}] 5.0 [concat test_mode scan_en [bus scan_in 7] [bus scan_out 7]] \
  fabric [expr {$trunk_middle + 200.0}] 8.0 [concat clk_sys rst_sys_n [bus evt_tdata 63] evt_tvalid evt_tready] \
  ring [expr {$trunk_middle + 780.0}] 10.0 {clk_ring rst_ring_n ring_din ring_update ring_dout}]

set placed {}
set last_x 0.0
foreach {group anchor pitch ports} $groups {
  set x [expr {$core_x + $anchor}]
  if {$x <= $last_x} {
    utl::error FLW 911 "Pin group $group starts west of the group before it"
  }
  foreach port $ports {
    if {[$block findBTerm $port] eq "NULL"} {
      utl::error FLW 912 "Port $port of pin group $group is not in the design"
    }
    set track_x [expr {round($x / 0.48) * 0.48}]
    place_pin -pin_name $port -layer Metal4 -location [list $track_x $top] \
      -pin_size {0.2 1.0} -force_to_die_boundary
    lappend placed $port
    set last_x $x
    set x [expr {$x + $pitch}]
  }
}
if {$last_x > $core_right} {
  utl::error FLW 913 "The pin row runs past the core's east edge"
}

foreach bterm [$block getBTerms] {
  set sig [$bterm getSigType]
  if {$sig ne "POWER" && $sig ne "GROUND" && [$bterm getName] ni $placed} {
    utl::error FLW 914 "Port [$bterm getName] has no place in the pin order"
  }
}
