# SRAM read registers at the macro pins
# The macro read takes most of the clk_dsp period, and global placement can
# leave a read register far from its A_DOUT pin. Every register that an
# A_DOUT pin drives is moved into the first free rows beside the pin, at the
# pin's x, before the scan chains are stitched and the cells legalized.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

namespace eval ::sram_registers {}

proc ::sram_registers::distance {pin data} {
  set from [$pin getBBox]
  set to [$data getBBox]
  return [expr {abs(([$from xMin] + [$from xMax] - [$to xMin] - [$to xMax]) / 2)
    + abs(([$from yMin] + [$from yMax] - [$to yMin] - [$to yMax]) / 2)}]
}

# Read registers by macro
# A net that drives anything but one flop's D pin is reported. Its flops are
# still moved, and any other load stays where it is.
set macros {}
set unused_bits [dict create]
set registers [dict create]
set odd_nets 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  lappend macros $inst
  dict set unused_bits $name 0
  foreach pin [$inst getITerms] {
    if {![string match A_DOUT* [[$pin getMTerm] getName]] || ![$pin isOutputSignal]} {
      continue
    }
    set net [$pin getNet]
    set loads {}
    if {$net ne "NULL"} {
      set loads [lsearch -all -inline -exact -not [$net getITerms] $pin]
    }
    if {![llength $loads]} {
      dict incr unused_bits $name
      continue
    }
    set flops {}
    foreach load $loads {
      set load_inst [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [$load_inst findITerm CLK] ne "NULL"} {
        lappend flops $load
      } else {
        utl::warn FLW 981 "[$net getName] from $name/[[$pin getMTerm] getName] drives\
          [$load_inst getName]/[[$load getMTerm] getName] ([[$load_inst getMaster] getName]), not a flop's D pin"
        incr odd_nets
      }
    }
    if {[llength $loads] > 1 || [llength [$net getBTerms]]} {
      utl::warn FLW 982 "[$net getName] from $name/[[$pin getMTerm] getName] has\
        [expr {[llength $loads] + [llength [$net getBTerms]]}] loads"
      incr odd_nets
    }
    set pin_box [$pin getBBox]
    foreach data $flops {
      dict lappend registers $name [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $pin $data]
    }
  }
}

# Rows and blockages
# Rows stop a halo short of every macro (cut_rows), so the nearest row that
# runs past the whole macro is the first one clear of its keep-out.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] \
    [[$row getSite] getWidth]]
}
set blockages [lmap blockage [$block getBlockages] {
  set cut [$blockage getBBox]
  list [$cut xMin] [$cut yMin] [$cut xMax] [$cut yMax]
}]

# Placement
# A sg13g2_sdfrbpq_1 is wider than the A_DOUT pitch, so neighbouring bits
# take turns over three rows, which leaves each row half free for the other
# cells at the pin edge (two rows were filled to 95% in 40 um bins). Each
# register goes to its turn's row where it fits at its pin's x, else to the
# nearest row where it fits, else to the row with the earliest free x.
set lane_limit 3
set report [open [file join [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : "."}] \
  sram_registers.txt] w]
puts $report [format "%-68s %5s %6s %5s %9s %11s %10s" macro flops unused rows "edge (um)" \
  "before (um)" "after (um)"]
set moved 0
foreach inst $macros {
  set name [$inst getName]
  set macro_box [$inst getBBox]
  if {![dict exists $registers $name]} {
    continue
  }
  set reads [dict get $registers $name]

  # Pin edge and keep-out
  set first_pin [lindex $reads 0 1]
  set south [expr {[[$first_pin getBBox] yMin] - [$macro_box yMin]
    < [$macro_box yMax] - [[$first_pin getBBox] yMax]}]
  set keepout 0
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set keepout [expr {$south ? [$halo yMin] : [$halo yMax]}]
  }

  # Rows beside the pin edge, nearest first
  set candidates {}
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    if {$x0 > [$macro_box xMin] || $x1 < [$macro_box xMax]} {
      continue
    }
    set gap [expr {$south ? [$macro_box yMin] - $y1 : $y0 - [$macro_box yMax]}]
    if {$gap < $keepout} {
      continue
    }
    set blocked 0
    foreach cut $blockages {
      lassign $cut cut_x0 cut_y0 cut_x1 cut_y1
      if {$cut_y0 < $y1 && $cut_y1 > $y0 && $cut_x0 < [$macro_box xMax] && $cut_x1 > [$macro_box xMin]} {
        set blocked 1
      }
    }
    if {!$blocked} {
      lappend candidates [list $gap {*}$row]
    }
  }
  set lanes [lrange [lsort -integer -index 0 $candidates] 0 $lane_limit-1]
  if {![llength $lanes]} {
    utl::error FLW 983 "No free row beside the pins of $name"
  }

  set worst_before 0
  foreach register $reads {
    lassign $register pin_x pin data
    set worst_before [expr {max($worst_before, [::sram_registers::distance $pin $data])}]
  }

  set next_free [lrepeat [llength $lanes] -1]
  set turn 0
  foreach register [lsort -integer -index 0 $reads] {
    lassign $register pin_x pin data
    set flop [$data getInst]
    set width [[$flop getMaster] getWidth]
    set data_box [[$data getMTerm] getBBox]
    set target [expr {$pin_x - ([$data_box xMin] + [$data_box xMax]) / 2}]
    set choice ""
    set order [list [expr {$turn % [llength $lanes]}]]
    incr turn
    for {set lane 0} {$lane < [llength $lanes]} {incr lane} {
      if {$lane ni $order} {
        lappend order $lane
      }
    }
    foreach lane $order {
      lassign [lindex $lanes $lane] gap x0 y0 x1 y1 orient site
      set x [expr {$x0 + round(double($target - $x0) / $site) * $site}]
      if {$x >= [lindex $next_free $lane]} {
        set choice $lane
        break
      }
    }
    if {$choice eq ""} {
      set choice [lsearch -exact $next_free [tcl::mathfunc::min {*}$next_free]]
      lassign [lindex $lanes $choice] gap x0 y0 x1 y1 orient site
      set x [lindex $next_free $choice]
    }
    set x [expr {min(max($x, $x0), $x1 - $width)}]
    $flop setOrient $orient
    $flop setLocation $x $y0
    $flop setPlacementStatus PLACED
    lset next_free $choice [expr {$x + $width}]
    incr moved
  }

  set worst_after 0
  foreach register $reads {
    lassign $register pin_x pin data
    set worst_after [expr {max($worst_after, [::sram_registers::distance $pin $data])}]
  }
  set used_lanes [llength [lsearch -all -not -exact $next_free -1]]
  puts $report [format "%-68s %5d %6d %5d %9.2f %11.2f %10.2f" $name [llength $reads] \
    [dict get $unused_bits $name] $used_lanes [expr {[lindex $lanes 0 0] / double($dbu)}] \
    [expr {$worst_before / double($dbu)}] [expr {$worst_after / double($dbu)}]]
}
close $report
utl::info FLW 980 "$moved SRAM read registers moved to their macro pins, $odd_nets odd A_DOUT nets,\
  see sram_registers.txt"
