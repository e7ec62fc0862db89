# The idle handshake beside its pins (160 MHz grade)
#
# idle_req reaches the block 3.2 ns after clk_dsp, and idle_ack is
# idle_req AND six registered conditions from every unit. Synthesis cannot
# see the late arrival, so it put idle_req at the far end of a four-level
# AND tree, and global placement spread that tree between the units: on
# the grade's first placement the path crossed 0.9 ns of wire buffers and
# missed by 1.06 ns with ideal clocks (runs/speed-1.rst), and repair after
# the tree left it 0.28 ns short. After global placement, every cell on a
# path from idle_req to idle_ack's register, and the register itself, moves
# to a small cluster under the pins, so that the long wires fall on the
# conditions, which come from registers with the whole period to spare.
# Detailed placement legalizes them there. (A placement region for them
# stopped global placement: GPL-0304 on a region this small.) Scan
# stitching, which orders by location, runs after this move.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
namespace eval grade_idle_place {}
# The cone, traced in the database: forward from the port through
# combinational cells, back from the register's data input, and the cells
# found both ways. A cell with a clock pin ends a trace.
proc grade_idle_place::sequential {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}
proc grade_idle_place::forward {net} {
  set found [dict create]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $found [$inst getName]]} {
        continue
      }
      dict set found [$inst getName] 1
      if {[sequential $inst] || [[$inst getMaster] isBlock]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $found
}
proc grade_idle_place::backward {net} {
  set found [dict create]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $found [$inst getName]]} {
        continue
      }
      dict set found [$inst getName] 1
      if {[sequential $inst] || [[$inst getMaster] isBlock]} {
        continue
      }
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL" &&
            [[$in getMTerm] getSigType] ni {POWER GROUND}} {
          lappend nets [$in getNet]
        }
      }
    }
  }
  return $found
}

set register NULL
foreach inst [$block getInsts] {
  if {[string match {u_clock_reset.idle_ack$*} [$inst getName]]} {
    set register $inst
  }
}
if {$register eq "NULL"} {
  utl::error FLW 992 "no idle_ack register"
}
set ahead [grade_idle_place::forward [[$block findBTerm idle_req] getNet]]
set behind [grade_idle_place::backward [[$register findITerm D] getNet]]
set names [list [$register getName]]
dict for {name _} $ahead {
  if {[dict exists $behind $name] && $name ne [$register getName]} {
    lappend names $name
  }
}
if {![llength $names]} {
  utl::error FLW 990 "no cell between idle_req and idle_ack's register"
}

set pin_box [[lindex [[$block findBTerm idle_req] getBPins] 0] getBBox]
set core [$block getCoreArea]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set y [expr {[$core yMax] - 12 * $dbu}]
set step [expr {5 * $dbu}]
set index 0
foreach name $names {
  set inst [$block findInst $name]
  set column [expr {$index % 4 - 2}]
  set row [expr {$index / 4}]
  $inst setLocation [expr {$x + $column * $step}] [expr {$y - $row * $step}]
  incr index
}
utl::info FLW 991 [format "%d cells of the idle handshake moved under idle_req (x %.1f um): %s" \
  [llength $names] [expr {$x / double($dbu)}] $names]
