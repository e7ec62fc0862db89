# Clock leaf buffers beside their registers (160 MHz grade)
#
# The tree builder places a clock's H-tree branch points on a grid across
# the die, and one that falls on a macro row is legalized to the nearest
# free row, which can be on the other side of the row from the registers
# that it drives. In the grade's second run, clk_ring leaves sat in band 1
# (y 884 um) with their ring registers in band 2 (y 294 to 427 um), 500 um
# of wire round the macros, and 23 clock pins saw 150 to 487 ps edges at the
# typical corner against sign-off's 150 ps (runs/grade160-2.rst). Each
# buffer that drives only register clock pins, and stands more than
# PRX_LEAF_DISTANCE_UM from the middle of its registers, moves to that
# middle; the long wire is then its input's, on the net above, whose
# driver the flow sizes for it at global route.

namespace eval clock_leaves {}

proc clock_leaves::run {limit_um} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver NULL
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[$iterm isInputSignal]} {
        set master [$inst getMaster]
        if {[$master isBlock] || [[$iterm getMTerm] getName] ne "CLK" ||
            [string match sg13g2_slgcp* [$master getName]]} {
          set leaf 0
        }
        lappend sinks $inst
      }
    }
    if {!$leaf || $driver eq "NULL" || ![llength $sinks] ||
        ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach inst $sinks {
      set box [$inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {$x / [llength $sinks]}]
    set y [expr {$y / [llength $sinks]}]
    set box [$driver getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $x) +
      abs(([$box yMin] + [$box yMax]) / 2.0 - $y)) / $dbu}]
    if {$distance <= $limit_um} {
      continue
    }
    utl::info FLW 981 [format "%s of %s: %.0f um from its %d registers, moved to (%.1f, %.1f)" \
      [$driver getName] [$net getName] $distance [llength $sinks] [expr {$x / $dbu}] [expr {$y / $dbu}]]
    $driver setLocation [expr {round($x - [$box getDX] / 2.0)}] [expr {round($y - [$box getDY] / 2.0)}]
    $driver setPlacementStatus PLACED
    incr moved
  }
  utl::info FLW 982 "$moved clock leaf buffers moved to their registers"
  return $moved
}
