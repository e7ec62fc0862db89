# Before the tree: clk_dsp trunk and band taps
#
# The macro rows cut the core into three bands of logic, and Metal1 to Metal4
# cross a row only in its channels. A generic tree over all clk_dsp sinks
# strings its branches round the rows, so we build the top of the tree here.
# A trunk runs from the pin down the middle channel, and each band gets two
# taps at the channel, one for its ungated registers and one for its clock
# gates. The tree builder then grows a tree from each tap and from each gate
# inside its own band. The taps are balanced after the tree (clock_taps.tcl).

namespace eval ::clock_trunk {}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tree_buffer [[ord::get_db] findMaster sg13g2_buf_16]

# Bands
# The rows are found from the macros' lower edges, north to south. A point
# belongs to the interface band above the middle of row 1, to band 2 below
# the gap between rows 2 and 3, and to band 1 between them.
set row_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend row_edges [$box yMin] [$box yMax]
  }
}
set row_bottoms [lsort -integer -decreasing [dict keys $row_edges]]
if {[llength $row_bottoms] != 4} {
  utl::error FLW 950 "expected four macro rows, found [llength $row_bottoms]"
}
lassign $row_bottoms row1 row2 row3 row4
set row1_top [tcl::mathfunc::max {*}[dict get $row_edges $row1]]
set row2_top [tcl::mathfunc::max {*}[dict get $row_edges $row2]]
set row3_top [tcl::mathfunc::max {*}[dict get $row_edges $row3]]
set row4_top [tcl::mathfunc::max {*}[dict get $row_edges $row4]]
set ::clock_trunk::band_limits [list [expr {($row1 + $row1_top) / 2}] [expr {($row3_top + $row2) / 2}]]
set die_top [[$block getDieArea] yMax]

proc ::clock_trunk::band {y} {
  lassign $::clock_trunk::band_limits upper lower
  if {$y >= $upper} {
    return interface
  } elseif {$y >= $lower} {
    return band1
  }
  return band2
}

proc ::clock_trunk::pin_y {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc ::clock_trunk::is_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"}]
}

proc ::clock_trunk::add_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc ::clock_trunk::add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Loads of a net, without its driver
proc ::clock_trunk::loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# Gates per band
# A gate whose registers lie in two bands gets a copy in each further band,
# with the same enable inputs, so that no gated clock crosses a macro row.
# Every gate then moves to the middle of its registers.
foreach inst [$block getInsts] {
  if {![::clock_trunk::is_gate $inst]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set by_band {}
  foreach iterm [::clock_trunk::loads $gated] {
    dict lappend by_band [::clock_trunk::band [::clock_trunk::pin_y $iterm]] $iterm
  }
  set home ""
  foreach band [dict keys $by_band] {
    if {$home eq "" || [llength [dict get $by_band $band]] > [llength [dict get $by_band $home]]} {
      set home $band
    }
  }
  dict for {band iterms} $by_band {
    set gate $inst
    if {$band ne $home} {
      set name "[$inst getName]_$band"
      set gate [::clock_trunk::add_cell [$inst getMaster] $name 0 0]
      foreach pin {CLK GATE SCE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [::clock_trunk::add_net "[$gated getName]_$band"]
      [$gate findITerm GCLK] connect $net
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
      }
      utl::info FLW 951 "$name: copy of the gate for [llength $iterms] registers in $band"
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $gate setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $gate setPlacementStatus PLACED
  }
}

# Early clock for the macros
# The SRAMs leave their gate's net during the tree step and come back after
# it on a buffer of their own at the gate (attach_macros, from the step's
# later hook). They are then clocked earlier than the gate's registers by the
# tree's depth, which is the planned early clock for their input hold
# (design review R12) and gives their read data the same time back. Left on
# the net, they would also make the builder split it into a register and a
# macro branch, one more buffer on every register's path.
set ::clock_trunk::macro_pins {}
foreach inst [$block getInsts] {
  if {![::clock_trunk::is_gate $inst]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  foreach iterm [::clock_trunk::loads $gated] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend ::clock_trunk::macro_pins [list [$inst getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
}

proc ::clock_trunk::attach_macros {} {
  set block [ord::get_db_block]
  set index 0
  foreach entry $::clock_trunk::macro_pins {
    lassign $entry gate_name macro_name pin_name
    set gate [$block findInst $gate_name]
    lassign [$gate getLocation] x y
    set buffer [add_cell [[ord::get_db] findMaster sg13g2_buf_16] clock_macro_$index $x $y]
    set net [add_net clock_macro_net_$index]
    [$buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
    [$buffer findITerm X] connect $net
    [[$block findInst $macro_name] findITerm $pin_name] connect $net
    incr index
  }
  global_connect
  utl::info FLW 953 "$index SRAM clock pins on buffers of their own at their gates"
}

# Trunk
# A buffer under the pin drives the interface band's taps and the trunk down
# the channel. A buffer in the middle of band 1 drives its taps and the rest
# of the trunk, and one in the middle of band 2 drives that band's taps. The
# channel carries the trunk over rows 2 and 3 on Metal4 in one run of about
# 650 um, which a buf_16 drives in a few tens of ps.
set clock_port [$block findBTerm clk_dsp]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_net [$clock_port getNet]
set sinks [::clock_trunk::loads $root_net]
lassign $::clock_trunk::band_limits upper lower
set node_y [dict create \
  interface [expr {$die_top - 20 * $dbu}] \
  band1 [expr {($row1 + $row2_top) / 2}] \
  band2 [expr {($row3 + $row4_top) / 2}]]

set driver_net $root_net
set node_nets {}
foreach band {interface band1 band2} {
  set y [dict get $node_y $band]
  set node [::clock_trunk::add_cell $tree_buffer clock_trunk_$band $trunk_x $y]
  set net [::clock_trunk::add_net clock_trunk_${band}_net]
  [$node findITerm A] connect $driver_net
  [$node findITerm X] connect $net
  dict set node_nets $band $net
  set driver_net $net
}

# Taps
# The registers and the small gates of a band each share a tap, from which
# the builder grows a tree. A gate with 200 registers or more gets a tap of
# its own, and that tap's wire runs straight to the gate: a shared tree in
# front of it cost four buffers (0.55 ns) in front of the largest trees.
set tap_nets {}
set own_taps {}
foreach band {interface band1 band2} {
  set y [dict get $node_y $band]
  foreach kind {registers gates} {
    set offset [expr {$kind eq "registers" ? -6 : 6}]
    set tap [::clock_trunk::add_cell $tree_buffer clock_tap_${band}_$kind \
      [expr {$trunk_x + $offset * $dbu}] [expr {$y - 8 * $dbu}]]
    set net [::clock_trunk::add_net clock_tap_${band}_${kind}_net]
    [$tap findITerm A] connect [dict get $node_nets $band]
    [$tap findITerm X] connect $net
    dict set tap_nets $band $kind $net
  }
}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set band [::clock_trunk::band [::clock_trunk::pin_y $iterm]]
  set kind registers
  if {[::clock_trunk::is_gate $inst]} {
    set kind gates
    set size [llength [::clock_trunk::loads [[$inst findITerm GCLK] getNet]]]
    if {$size >= 200} {
      set y [dict get $node_y $band]
      set tap [::clock_trunk::add_cell $tree_buffer clock_tap_[llength $own_taps] \
        $trunk_x [expr {$y + 8 * $dbu}]]
      set net [::clock_trunk::add_net clock_tap_[llength $own_taps]_net]
      [$tap findITerm A] connect [dict get $node_nets $band]
      [$tap findITerm X] connect $net
      $iterm disconnect
      $iterm connect $net
      lappend own_taps [$inst getName]
      continue
    }
  }
  $iterm disconnect
  $iterm connect [dict get $tap_nets $band $kind]
}
utl::info FLW 954 "[llength $own_taps] gates on taps of their own: [join $own_taps]"
dict for {band kinds} $tap_nets {
  dict for {kind net} $kinds {
    utl::info FLW 952 "clk_dsp tap $band $kind: [llength [::clock_trunk::loads $net]] sinks"
  }
}

# Empty taps go again
dict for {band kinds} $tap_nets {
  dict for {kind net} $kinds {
    if {![llength [::clock_trunk::loads $net]]} {
      set tap [[lindex [$net getITerms] 0] getInst]
      odb::dbInst_destroy $tap
      odb::dbNet_destroy $net
      dict unset tap_nets $band $kind
    }
  }
}

# Nets for the tree builder
# With a list of nets the builder grows a tree on each of them and on no
# other, so the list holds the taps, every gated clock and the roots of the
# three other clocks. The trunk itself stays as built here.
set clock_nets {}
dict for {band kinds} $tap_nets {
  dict for {kind net} $kinds {
    lappend clock_nets [$net getName]
  }
}
foreach inst [$block getInsts] {
  if {[::clock_trunk::is_gate $inst]} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
foreach name {clk_adc clk_sys clk_ring} {
  lappend clock_nets [[[$block findBTerm $name] getNet] getName]
}
# The builder splits the list at spaces and takes each name as it stands.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $clock_nets " "]]]
global_connect

# Clock buffers over the fanout limit
# The tree builder leaves a gate's first buffer with up to 16 loads on some
# small trees, over Liberty's limit of 8. Such a net's loads go, in groups
# of at most 8 from west to east, onto new buffers at each group's centre.
proc ::clock_trunk::split_fanout {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads [loads $net]
    if {[llength $loads] <= 8} {
      continue
    }
    set ordered {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      lappend ordered [list $x $y $iterm]
    }
    set ordered [lsort -integer -index 0 $ordered]
    set groups [expr {([llength $ordered] + 7) / 8}]
    set size [expr {([llength $ordered] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set sum_x 0
      set sum_y 0
      foreach member $members {
        incr sum_x [lindex $member 0]
        incr sum_y [lindex $member 1]
      }
      set name clock_split_${split}_$group
      set buffer [add_cell $master $name [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
      set output [add_net ${name}_net]
      [$buffer findITerm X] connect $output
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm A] connect $net
    }
    utl::info FLW 956 "[$net getName]: [llength $loads] loads on $groups new buffers"
    incr split
  }
  global_connect
  return $split
}
