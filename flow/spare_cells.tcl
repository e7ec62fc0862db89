# Spare cells for metal-only ECOs, after global placement and scan stitching

namespace eval ::spare_cells {}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# Group contents
# Each input is tied to the level at which its cell leaks least in the typical
# Liberty (nor2 and buf inputs high, for example). The flop is held in reset
# with RESET_B low, so its output is a known 0. Its clock pin is on clk_dsp,
# so it is a timed register like any other and needs no clock wire in an ECO.
set group_cells {
  inv   sg13g2_inv_2     2 {A 0}
  nand2 sg13g2_nand2_2   2 {A 0 B 0}
  nor2  sg13g2_nor2_2    2 {A 1 B 1}
  mux2  sg13g2_mux2_2    1 {A0 1 A1 1 S 0}
  buf   sg13g2_buf_4     2 {A 1}
  flop  sg13g2_sdfrbpq_1 1 {D 0 RESET_B 0 SCD 0 SCE 0}
}
set dont_use [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : {}}]
set tie_masters [dict create \
  0 [[ord::get_db] findMaster sg13g2_tielo] 1 [[ord::get_db] findMaster sg13g2_tiehi]]
set tie_ports {0 L_LO 1 L_HI}
set tie_names {0 tielo 1 tiehi}
set tie_fanout 8
set group_size 0
set group_area 0
set level_pins {0 0 1 0}
foreach {kind cell count pins} $group_cells {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 970 "Spare cell $cell is not in the libraries"
  }
  foreach pattern $dont_use {
    if {[string match $pattern $cell]} {
      utl::error FLW 971 "Spare cell $cell is in DONT_USE_CELLS"
    }
  }
  incr group_size $count
  incr group_area [expr {$count * [$master getWidth] * [$master getHeight]}]
  foreach {pin level} $pins {
    dict incr level_pins $level $count
  }
}
dict for {level pins} $level_pins {
  set ties [expr {($pins + $tie_fanout - 1) / $tie_fanout}]
  incr group_size $ties
  set master [dict get $tie_masters $level]
  incr group_area [expr {$ties * [$master getWidth] * [$master getHeight]}]
}

# Macro rows, north to south
set macro_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend macro_rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
}
set row_bottoms [lsort -integer -decreasing [dict keys $macro_rows]]
if {[llength $row_bottoms] != 4} {
  utl::error FLW 972 "expected four macro rows, found [llength $row_bottoms]"
}
lassign $row_bottoms row1 row2 row3 row4
foreach bottom $row_bottoms {
  dict set row_tops $bottom [tcl::mathfunc::max {*}[lmap macro [dict get $macro_rows $bottom] {lindex $macro 2}]]
}

# Trunk channel
# The widest gap between two macros of one row, which every row shares.
set trunk_west 0
set trunk_east 0
foreach bottom $row_bottoms {
  set macros [lsort -integer -index 0 [dict get $macro_rows $bottom]]
  for {set index 1} {$index < [llength $macros]} {incr index} {
    set west [lindex $macros $index-1 1]
    set east [lindex $macros $index 0]
    if {$east - $west > $trunk_east - $trunk_west} {
      set trunk_west $west
      set trunk_east $east
    }
  }
}

# Regions: {name x0 y0 x1 y1}
# The trunk channel has a part beside each stack of macro rows, and rows 2
# and 3 stand back to back, so they form one part.
set bands [list \
  interface [$core xMin] [dict get $row_tops $row1] [$core xMax] [$core yMax] \
  band1 [$core xMin] [dict get $row_tops $row2] [$core xMax] $row1 \
  band2 [$core xMin] [dict get $row_tops $row4] [$core xMax] $row3]
set channels [list \
  trunk $trunk_west $row1 $trunk_east [dict get $row_tops $row1] \
  trunk $trunk_west $row3 $trunk_east [dict get $row_tops $row2] \
  trunk $trunk_west $row4 $trunk_east [dict get $row_tops $row4]]

# Free rows, without placement blockages: {y x0 x1}
set row_height 0
set site_width 0
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_height [$box dy]
  set site_width [[$row getSite] getWidth]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach blockage [$block getBlockages] {
    set cut [$blockage getBBox]
    if {[$cut yMin] >= [$box yMax] || [$cut yMax] <= [$box yMin]} {
      continue
    }
    set kept {}
    foreach piece $pieces {
      lassign $piece x0 x1
      if {[$cut xMin] > $x0} {
        lappend kept [list $x0 [expr {min($x1, [$cut xMin])}]]
      }
      if {[$cut xMax] < $x1} {
        lappend kept [list [expr {max($x0, [$cut xMax])}] $x1]
      }
    }
    set pieces $kept
  }
  foreach piece $pieces {
    if {[lindex $piece 1] > [lindex $piece 0]} {
      lappend segments [list [$box yMin] {*}$piece]
    }
  }
}

# Lower left corner of the nearest free place for a cell of this width
proc ::spare_cells::nearest_site {segments site width x y} {
  set best {}
  set best_distance ""
  foreach segment $segments {
    lassign $segment row_y x0 x1
    if {$x1 - $x0 < $width} {
      continue
    }
    set place_x [expr {min(max($x, $x0), $x1 - $width)}]
    set place_x [expr {$x0 + (($place_x - $x0) / $site) * $site}]
    set distance [expr {abs($place_x - $x) + abs($row_y - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best [list $place_x $row_y]
      set best_distance $distance
    }
  }
  return $best
}

# Free area by bin
set bin [expr {40 * $dbu}]
array set spare_capacity {}
array set spare_used {}
foreach segment $segments {
  lassign $segment row_y x0 x1
  set bin_y [expr {$row_y / $bin}]
  for {set bin_x [expr {$x0 / $bin}]} {$bin_x * $bin < $x1} {incr bin_x} {
    set left [expr {max($x0, $bin_x * $bin)}]
    set right [expr {min($x1, ($bin_x + 1) * $bin)}]
    set key $bin_x,$bin_y
    set spare_capacity($key) [expr {([info exists spare_capacity($key)] ? $spare_capacity($key) : 0) + ($right - $left) * $row_height}]
  }
}

# Placed cells by region
# A cell beside a macro row counts for the trunk channel when it sits in it,
# and otherwise for its band as the clock trunk finds bands: from the middle
# of row 1 and from the middle of the gap between rows 2 and 3.
set upper_limit [expr {($row1 + [dict get $row_tops $row1]) / 2}]
set lower_limit [expr {([dict get $row_tops $row3] + $row2) / 2}]
set cells_in [dict create interface 0 band1 0 band2 0]
set channel_cells {0 0 0}
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr placed
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set key [expr {$x / $bin}],[expr {$y / $bin}]
  set spare_used($key) [expr {([info exists spare_used($key)] ? $spare_used($key) : 0) + [$box getDX] * [$box getDY]}]
  set channel [lsearch -index 0 -exact [lmap {name x0 y0 x1 y1} $channels {
    expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
  }] 1]
  if {$channel >= 0} {
    lset channel_cells $channel [expr {[lindex $channel_cells $channel] + 1}]
  } elseif {$y >= $upper_limit} {
    dict incr cells_in interface
  } elseif {$y >= $lower_limit} {
    dict incr cells_in band1
  } else {
    dict incr cells_in band2
  }
}

# Groups by region
# About 1% of the placed cells are spares. Every part of the trunk channel
# that holds cells gets a group, every band at least one group per 500 um
# of its length, and the bands share the rest by their cells.
set groups_total [expr {round(0.01 * $placed / $group_size)}]
set minimum [expr {int(ceil(([$core xMax] - [$core xMin]) / (500.0 * $dbu)))}]
set sites {}
set trunk_groups 0
foreach {name x0 y0 x1 y1} $channels count $channel_cells {
  if {$count > 0} {
    lappend sites [list $name $trunk_groups [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    incr trunk_groups
  }
}
set remaining [expr {$groups_total - $trunk_groups}]
set shared [dict keys $cells_in]
set counts {}
while {[llength $shared]} {
  set cells [tcl::mathop::+ {*}[lmap name $shared {dict get $cells_in $name}]]
  set small {}
  foreach name $shared {
    if {$remaining * [dict get $cells_in $name] / double($cells) < $minimum} {
      lappend small $name
    }
  }
  if {![llength $small]} {
    foreach name $shared {
      dict set counts $name [expr {round($remaining * [dict get $cells_in $name] / double($cells))}]
    }
    break
  }
  foreach name $small {
    dict set counts $name $minimum
    incr remaining -$minimum
    set shared [lsearch -all -inline -exact -not $shared $name]
  }
}

# Group sites in a band
# Groups stand in lines along the band, as many lines as keep their pitch
# about equal in x and y, and every other line is shifted by half a pitch.
foreach {name x0 y0 x1 y1} $bands {
  set groups [dict get $counts $name]
  set length [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set lines [expr {min($groups, max(1, round(sqrt($groups * $height / double($length)))))}]
  set number 0
  for {set line 0} {$line < $lines} {incr line} {
    set columns [expr {($groups - $number + $lines - $line - 1) / ($lines - $line)}]
    set y [expr {$y1 - round(($line + 0.5) * $height / $lines)}]
    set shift [expr {$lines == 1 ? 0.5 : ($line % 2 ? 0.75 : 0.25)}]
    for {set column 0} {$column < $columns} {incr column} {
      lappend sites [list $name $number [expr {$x0 + round(($column + $shift) * $length / $columns)}] $y]
      incr number
    }
  }
}

# Spare groups
# A group goes to its site's bin, or to the next bin that has twice the
# group's area free (the freest one if none has), and is laid out there in
# lines of about 18 um. Detailed placement legalizes the cells.
set line_width [expr {round(18.0 * $dbu)}]
set report [open [file join [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : "."}] spare_cells.txt] w]
puts $report [format "%-10s %5s %10s %10s %5s" region group "x (um)" "y (um)" cells]
set spares {}
foreach site $sites {
  lassign $site name number target_x target_y
  set prefix spare_${name}_$number
  set home_x [expr {$target_x / $bin}]
  set home_y [expr {$target_y / $bin}]
  set anchor_x $target_x
  set anchor_y $target_y
  set best_free ""
  foreach {dx dy} {0 0 -1 0 1 0 0 -1 0 1 -1 -1 1 -1 -1 1 1 1} {
    set key [expr {$home_x + $dx}],[expr {$home_y + $dy}]
    if {![info exists spare_capacity($key)]} {
      continue
    }
    set free [expr {$spare_capacity($key) - ([info exists spare_used($key)] ? $spare_used($key) : 0)}]
    if {$best_free eq "" || $free > $best_free} {
      set best_free $free
      set anchor_x [expr {round(($home_x + $dx + 0.5) * $bin)}]
      set anchor_y [expr {round(($home_y + $dy + 0.5) * $bin)}]
    }
    if {$free >= 2 * $group_area} {
      break
    }
  }
  lassign [::spare_cells::nearest_site $segments $site_width $line_width $anchor_x $anchor_y] anchor_x anchor_y

  # Cells
  set offset_x 0
  set offset_y 0
  set inputs {0 {} 1 {}}
  set members {}
  foreach {kind cell count pins} $group_cells {
    set master [[ord::get_db] findMaster $cell]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
      foreach {pin level} $pins {
        dict lappend inputs $level [$inst findITerm $pin]
      }
      if {$kind eq "flop"} {
        [$inst findITerm CLK] connect [[$block findBTerm clk_dsp] getNet]
      }
      lappend members $inst
    }
  }

  # Ties, at most 8 inputs each
  dict for {level iterms} $inputs {
    set master [dict get $tie_masters $level]
    for {set first 0} {$first < [llength $iterms]} {incr first $tie_fanout} {
      set tie_name ${prefix}_[dict get $tie_names $level]_[expr {$first / $tie_fanout}]
      set tie [odb::dbInst_create $block $master $tie_name]
      set net [odb::dbNet_create $block ${tie_name}_net]
      [$tie findITerm [dict get $tie_ports $level]] connect $net
      foreach iterm [lrange $iterms $first [expr {$first + $tie_fanout - 1}]] {
        $iterm connect $net
      }
      lappend members $tie
    }
  }

  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    if {$offset_x > 0 && $offset_x + $width > $line_width} {
      set offset_x 0
      incr offset_y $row_height
    }
    lassign [::spare_cells::nearest_site $segments $site_width $width \
      [expr {$anchor_x + $offset_x - $line_width / 2}] [expr {$anchor_y - $offset_y}]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr offset_x $width
  }

  lappend spares {*}$members
  puts $report [format "%-10s %5d %10.2f %10.2f %5d" $name $number \
    [expr {$anchor_x / double($dbu)}] [expr {$anchor_y / double($dbu)}] [llength $members]]
}
close $report

# Supplies and dont_touch
# global_connect skips dont_touch cells, so it runs first. The tree builder
# stops with ODB-0370 on a dont_touch flop, so the flops are left out.
global_connect
foreach inst $spares {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
    $inst setDoNotTouch 1
  }
}
utl::info FLW 973 "[llength $spares] spare cells in [llength $sites] groups, see spare_cells.txt"
