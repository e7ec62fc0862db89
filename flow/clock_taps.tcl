# Tree balance after the tree
# Each band tap of clk_dsp, each clock gate and each other clock's root
# starts a tree of its own, and the tree builder does not balance these trees
# against each other. Every tree root of a clock gets buffers in front of it
# until the mean slow-corner arrival at its registers is within half a
# buffer's delay of the clock's latest tree. The interface band of clk_dsp,
# next to the pin, takes the most. SRAMs are left early on purpose
# (clock_trunk.tcl) and do not count. A clock's own root tree cannot be
# delayed, since the port drives it, so it only sets the target.

namespace eval clock_taps {
  variable buffer sg13g2_buf_2
}

# The clock port above a net, through buffers, taps and gates
proc clock_taps::clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

# Tree roots: {clock net instance}, where the instance (a tap or a gate)
# takes the delay buffers in front of its input, or is empty for a port
proc clock_taps::roots {} {
  set block [ord::get_db_block]
  set found {}
  foreach name {clk_dsp clk_adc clk_sys clk_ring} {
    lappend found [list $name [[$block findBTerm $name] getNet] ""]
  }
  foreach inst [$block getInsts] {
    if {[string match clock_tap_* [$inst getName]]} {
      lappend found [list clk_dsp [[$inst findITerm X] getNet] $inst]
    } elseif {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      set clock [clock_port [[$inst findITerm CLK] getNet]]
      lappend found [list $clock [[$inst findITerm GCLK] getNet] $inst]
    }
  }
  return $found
}

# Registers below a net, down through tree buffers but not into gates
proc clock_taps::registers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getName] eq "sg13g2_slgcp_1"} {
        continue
      }
      set output [$inst findITerm X]
      if {[string match sg13g2_buf_* [$master getName]] && $output ne "NULL"} {
        lappend nets [$output getNet]
      } else {
        lappend found [$inst getName]
      }
    }
  }
  return $found
}

proc clock_taps::arrivals {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      if {[dict exists $corners slow]} {
        dict set found $clock [[[sta::sta_to_db_pin $pin] getInst] getName] [dict get $corners slow]
      }
    }
  }
  return $found
}

# {root mean} for every root with registers below it
proc clock_taps::means {} {
  set arrivals [arrivals]
  set found {}
  foreach root [roots] {
    lassign $root clock net inst
    if {![dict exists $arrivals $clock]} {
      continue
    }
    set values {}
    foreach name [registers $net] {
      if {[dict exists $arrivals $clock $name]} {
        lappend values [dict get $arrivals $clock $name]
      }
    }
    if {[llength $values]} {
      lappend found [list $root [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]
    }
  }
  return $found
}

# step: one buf_2's delay at the slow corner, driving another one close by
proc clock_taps::run {{step 0.15e-9}} {
  variable buffer
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set total 0
  foreach pass {1 2} {
    estimate_parasitics -placement
    set means [means]
    set target {}
    foreach entry $means {
      lassign $entry root mean
      set clock [lindex $root 0]
      if {![dict exists $target $clock] || $mean > [dict get $target $clock]} {
        dict set target $clock $mean
      }
    }
    foreach entry $means {
      lassign $entry root mean
      lassign $root clock net inst
      if {$inst eq ""} {
        continue
      }
      set count [expr {int(floor(([dict get $target $clock] - $mean) / $step + ($pass == 2 ? 0.5 : 0.0)))}]
      utl::info FLW 945 [format "%s tree at %s: mean %.3f ns, %d buffers" \
        $clock [$inst getName] [expr {$mean * 1e9}] $count]
      if {$count <= 0} {
        continue
      }
      set input [expr {[$inst findITerm A] ne "NULL" ? "A" : "CLK"}]
      lassign [$inst getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $buffer -load_pins [list "[$inst getName]/$input"] \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name clock_delay -net_name clock_delay
      }
      incr total $count
    }
  }
  utl::info FLW 946 "$total delay buffers in front of clock tree roots"
}
