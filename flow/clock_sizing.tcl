# Clock buffer sizes
# The tree builder and the trunk scripts place sg13g2_buf_16 throughout, also
# on leaves with 20 to 40 fF of load, where it takes four times the power of
# a buf_4. Every clock buffer gets the smallest drive whose edge at its load
# stays within 130 ps at the slow corner. The limits below are the loads at
# which each buffer's output transition reaches 130 ps from a 150 ps input
# edge, by the kit's slow Liberty tables. Leaves take any size. Buffers
# above the leaves take buf_8 at least: buf_2 and buf_4 there, with their
# longer intrinsic delay, made the latest register 0.37 ns later at the slow
# corner (2.66 against 2.29 ns after the tree) for 2 mW less. Buffers are
# sized from the leaves up, so that each one sees the input capacitance of
# its final loads. The SRAMs' own buffers keep their size, since their early
# clock is planned.

namespace eval clock_sizing {
  variable limits {sg13g2_buf_2 35.9e-15 sg13g2_buf_4 68.0e-15 sg13g2_buf_8 142.4e-15 sg13g2_buf_16 282.7e-15}
  variable depth
  array set depth {}
}

proc clock_sizing::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Cells between an instance and its clock port
proc clock_sizing::depth {inst} {
  variable depth
  set name [$inst getName]
  if {[info exists depth($name)]} {
    return $depth($name)
  }
  set level 0
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set above [driver [$iterm getNet]]
      if {$above ne "NULL"} {
        set level [expr {[depth $above] + 1}]
      }
      break
    }
  }
  set depth($name) $level
  return $level
}

proc clock_sizing::load {net} {
  set scene [sta::find_scene slow]
  set sta_net [sta::find_net [$net getName]]
  return [expr {[$sta_net pin_capacitance $scene max] + [$sta_net wire_capacitance $scene max]}]
}

# Smallest buffer from floor up that holds the edge at a load
proc clock_sizing::pick {load {floor sg13g2_buf_2}} {
  variable limits
  set allowed 0
  foreach {master limit} $limits {
    if {$master eq $floor} {
      set allowed 1
    }
    if {$allowed && $load <= $limit} {
      return $master
    }
  }
  return [lindex $limits end-1]
}

proc clock_sizing::run {} {
  variable depth
  array unset depth
  set block [ord::get_db_block]
  set levels {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match clock_macro_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    dict lappend levels [depth $inst] $inst
  }

  # A swap drops the estimate of the nets at the cell's pins, so each level
  # is sized on a fresh estimate, all its loads read before any swap.
  array set count {}
  foreach level [lsort -integer -decreasing [dict keys $levels]] {
    estimate_parasitics -placement
    set sizes {}
    foreach inst [dict get $levels $level] {
      set floor [expr {[string match clkbuf_leaf_* [$inst getName]] ? "sg13g2_buf_2" : "sg13g2_buf_8"}]
      lappend sizes $inst [pick [load [[$inst findITerm X] getNet]] $floor]
    }
    foreach {inst master} $sizes {
      if {$master ne [[$inst getMaster] getName]} {
        $inst swapMaster [[ord::get_db] findMaster $master]
      }
      incr count($master)
    }
  }
  estimate_parasitics -placement
  foreach master [lsort [array names count]] {
    utl::info FLW 947 "clock buffers sized to $master: $count($master)"
  }
}
