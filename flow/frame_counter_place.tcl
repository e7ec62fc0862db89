# Frame counter beside the frame input (one layout)
#
# frames_committed counts up at each commit, and the commit decision, a
# 40-bit compare of the held sample index, enters its increment at the
# carry-in. Its bits also drive memory addresses across the die, so global
# placement spread the 16 registers over 1 mm (x 514 to 1560 um in release
# 1.4) and the increment's carry chain ran the same way, with 0.8 ns of
# wire and buffers on the worst path at placement (-0.469 ns with ideal
# clocks). After global placement the registers and every cell on a path
# from their outputs back to their inputs move to a cluster beside the
# frame_base registers, where the compare is, and the long wires fall on
# the registers' outputs, which have the whole period. The buffers that
# timing-driven placement put on the spread chain (three of them, 0.6 ns)
# go, and placement repair sizes the chain for its short wires. Detailed
# placement legalizes the cluster. Needs the cone procedures of
# flow/grade_idle_place.tcl.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set registers {}
set anchors {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_frame_input.frames_committed*$_DFF*} $name]} {
    lappend registers $inst
  } elseif {[string match {u_frame_input.frame_base*$_DFF*} $name]} {
    lappend anchors $inst
  }
}
if {[llength $registers] != 16 || ![llength $anchors]} {
  utl::error FLW 976 "expected 16 frames_committed and some frame_base registers, found\
    [llength $registers] and [llength $anchors]"
}

# The increment: cells reached forward from the registers' outputs and
# backward from their inputs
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
set index 0
foreach name $names {
  set column [expr {$index % 8 - 4}]
  set row [expr {$index / 8 - 2}]
  [$block findInst $name] setLocation [expr {$x + $column * $step}] [expr {$y + $row * $step}]
  incr index
}
utl::info FLW 977 [format "frame counter: %d cells moved beside frame_base (%.1f, %.1f um)" \
  [llength $names] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

set buffers {}
foreach name $names {
  if {[string match sg13g2_buf_* [[[$block findInst $name] getMaster] getName]]} {
    lappend buffers $name
  }
}
utl::info FLW 978 "frame counter: [llength $buffers] buffers removed: $buffers"
if {[llength $buffers]} {
  remove_buffers {*}$buffers
}
