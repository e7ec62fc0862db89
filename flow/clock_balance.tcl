# Clock tree balance
# The tree builder balances each clock gate's branch against the ungated
# registers with chains of delay buffers, and on this design it overshoots by
# up to 1.4 ns: it counts the SRAMs' internal clock delay, which their
# Liberty timing already holds. Each chain is cut back here until the
# registers behind it arrive no later than the registers that no chain
# delays. Chains that lead to SRAMs alone go entirely, so the SRAMs are
# clocked early by their branch's depth; that eases their input hold and
# gives their read data the time back.

namespace eval clock_balance {
  # Slow-corner delay of one delay buffer (sized to sg13g2_buf_8, one load)
  variable step 0.15e-9
  variable macros {}
  variable upstream
  array set upstream {}
}

proc clock_balance::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc clock_balance::input_net {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Delay chains on the path from a net up to its clock port, outermost last
proc clock_balance::chains_above {net} {
  variable upstream
  set name [$net getName]
  if {[info exists upstream($name)]} {
    return $upstream($name)
  }
  set chains {}
  set inst [driver $net]
  if {$inst ne "NULL"} {
    set above [input_net $inst]
    if {$above ne "NULL"} {
      set chains [chains_above $above]
    }
    if {[string match delaybuf_* [$inst getName]]} {
      set head [chain_head $inst]
      if {$head ni $chains} {
        lappend chains $head
      }
    }
  }
  set upstream($name) $chains
  return $chains
}

proc clock_balance::chain_head {inst} {
  while {1} {
    set before [driver [input_net $inst]]
    if {$before eq "NULL" || ![string match delaybuf_* [$before getName]]} {
      return [$inst getName]
    }
    set inst $before
  }
}

# The chain's buffers from its head down
proc clock_balance::chain {head} {
  set block [ord::get_db_block]
  set inst [$block findInst $head]
  set members {}
  while {$inst ne "NULL" && [string match delaybuf_* [$inst getName]]} {
    lappend members [$inst getName]
    set net [[$inst findITerm X] getNet]
    set next NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        set next [$iterm getInst]
      }
    }
    if {$loads != 1} {
      break
    }
    set inst $next
  }
  return $members
}

# Slow-corner latency of every sink, with the chains above it
proc clock_balance::sinks {} {
  variable macros
  variable upstream
  array unset upstream
  set found {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      set net [$iterm getNet]
      dict set found [$inst getName] [list $clock [dict get $corners slow] \
        [expr {[[$inst getMaster] isBlock]}] [chains_above $net]]
    }
  }
  return $found
}

proc clock_balance::mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc clock_balance::run {} {
  variable step
  set sinks [sinks]

  # Target per clock: the registers that no chain delays
  array set natural {}
  set heads {}
  dict for {name sink} $sinks {
    lassign $sink clock latency is_macro chains
    if {!$is_macro && ![llength $chains]} {
      lappend natural($clock) $latency
    }
    foreach head $chains {
      if {$head ni $heads} {
        lappend heads $head
      }
    }
  }

  # Outermost chains first, since cutting one moves every chain below it
  set ordered {}
  foreach head $heads {
    set depth 0
    dict for {name sink} $sinks {
      set index [lsearch [lindex $sink 3] $head]
      if {$index >= 0} {
        set depth $index
        break
      }
    }
    lappend ordered [list $depth $head]
  }

  set removed 0
  foreach entry [lsort -integer -index 0 $ordered] {
    set head [lindex $entry 1]
    set members [chain $head]
    set registers {}
    set clock ""
    dict for {name sink} $sinks {
      lassign $sink sink_clock latency is_macro chains
      if {$head in $chains && !$is_macro} {
        lappend registers $latency
        set clock $sink_clock
      }
    }
    if {![llength $registers]} {
      set cut [llength $members]
    } elseif {![info exists natural($clock)]} {
      set cut 0
    } else {
      set excess [expr {[mean $registers] - [mean $natural($clock)]}]
      set cut [expr {max(0, min([llength $members], int(floor($excess / $step))))}]
    }
    utl::info FLW 941 [format "Delay chain %s: %d buffers, %d cut, %d registers behind it" \
      $head [llength $members] $cut [llength $registers]]
    if {$cut > 0} {
      remove_buffers {*}[lrange $members 0 [expr {$cut - 1}]]
      incr removed $cut
      estimate_parasitics -placement
      set sinks [sinks]
    }
  }
  utl::info FLW 942 "$removed delay buffers removed from the clock trees"
}
