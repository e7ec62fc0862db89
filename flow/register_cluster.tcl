# Register groups beside their control (one layout)
#
# Some register groups are loaded through logic that decides, late in the
# cycle, whether they take a new value, and their outputs run far across
# the die. Global placement pulls such registers towards their loads, and
# the late decision then crosses the distance. After global placement,
# register_cluster::move takes the registers of one group and every cell on
# a path from their outputs back to their inputs (an increment, a hold
# multiplexer) to a cluster beside an anchor group, where the decision is
# made. The long wires then hang on the registers' outputs, which have the
# whole period. Buffers that timing-driven placement put on the spread
# logic go, since placement repair buffers the short nets again where they
# need it. Detailed placement legalizes the cluster. Needs the cone
# procedures of flow/grade_idle_place.tcl.

namespace eval register_cluster {}

proc register_cluster::move {label pattern anchor_pattern} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set registers {}
  set anchors {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend registers $inst
    } elseif {[string match $anchor_pattern [$inst getName]]} {
      lappend anchors $inst
    }
  }
  if {![llength $registers] || ![llength $anchors]} {
    utl::error FLW 976 "$label: found [llength $registers] registers and [llength $anchors] anchors"
  }

  set ahead [dict create]
  set behind [dict create]
  foreach register $registers {
    set ahead [dict merge $ahead [grade_idle_place::forward [[$register findITerm Q] getNet]]]
    set behind [dict merge $behind [grade_idle_place::backward [[$register findITerm D] getNet]]]
  }
  set names [lmap register $registers {$register getName}]
  dict for {name _} $ahead {
    if {[dict exists $behind $name] && $name ni $names} {
      lappend names $name
    }
  }

  set x 0
  set y 0
  foreach anchor $anchors {
    lassign [$anchor getLocation] anchor_x anchor_y
    incr x $anchor_x
    incr y $anchor_y
  }
  set x [expr {$x / [llength $anchors]}]
  set y [expr {$y / [llength $anchors]}]
  set step [expr {6 * $dbu}]
  set columns 8
  set rows [expr {([llength $names] + $columns - 1) / $columns}]
  set index 0
  foreach name $names {
    set column [expr {$index % $columns - $columns / 2}]
    set row [expr {$index / $columns - $rows / 2}]
    [$block findInst $name] setLocation [expr {$x + $column * $step}] [expr {$y + $row * $step}]
    incr index
  }
  utl::info FLW 977 [format "%s: %d registers and %d cells moved beside %s (%.1f, %.1f um)" $label \
    [llength $registers] [expr {[llength $names] - [llength $registers]}] $anchor_pattern \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

  set buffers {}
  foreach name $names {
    if {[string match sg13g2_buf_* [[[$block findInst $name] getMaster] getName]]} {
      lappend buffers $name
    }
  }
  utl::info FLW 978 "$label: [llength $buffers] buffers removed: $buffers"
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }
}
