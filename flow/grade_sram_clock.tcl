# SRAM clocks within the grade's skew target (160 MHz grade)
#
# The SRAMs hang on a buffer of their own at their clock gate
# (clock_trunk.tcl), so they are clocked earlier than their gate's registers
# by the depth of its tree. In release 1.3 that was 0.73 ns at the slow
# corner before the latest register, and with the SRAMs counted, clk_dsp's
# skew read 0.92 ns (runs/speed-1.rst); the grade's target of 0.6 ns counts
# them. Each SRAM whose clock arrives more than PRX_SRAM_LEAD_NS before the
# latest clk_dsp register (slow corner, mid-way arrivals, placement
# parasitics) gets delay buffers in front of its clock buffer until it is
# within that lead. The lead left is the SRAMs' useful skew for their read
# data and input hold.

namespace eval grade_sram_clock {
  variable buffer sg13g2_buf_2
  # Slow-corner delay of one sg13g2_buf_2 with one load, from the tree
  variable step 0.115e-9
}

proc grade_sram_clock::arrivals {} {
  set registers {}
  set macros {}
  set latencies [::clock_arrival::latencies]
  if {![dict exists $latencies clk_dsp]} {
    utl::error FLW 960 "no clk_dsp arrivals to balance the SRAM clocks against"
  }
  dict for {pin corners} [dict get $latencies clk_dsp] {
    if {![dict exists $corners slow]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict set macros [$iterm getInst] [dict get $corners slow]
    } else {
      lappend registers [dict get $corners slow]
    }
  }
  return [list [tcl::mathfunc::max {*}$registers] $macros]
}

# One pass: delay buffers for each SRAM by its deficit; run repeats it,
# since a buffer's delay depends on its place and load.
proc grade_sram_clock::pass {lead} {
  variable buffer
  variable step
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [arrivals] latest macros
  set added 0
  dict for {macro arrival} $macros {
    set deficit [expr {$latest - $lead - $arrival}]
    set driver NULL
    foreach iterm [[[$macro findITerm A_CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match clock_macro_* [$driver getName]]} {
      utl::error FLW 961 "[$macro getName] is not clocked by its own clock_macro buffer"
    }
    set count [expr {$deficit > 0 ? int(ceil($deficit / $step)) : 0}]
    utl::info FLW 962 [format "%s: clock %.3f ns, latest register %.3f ns, %d delay buffers" \
      [$macro getName] [expr {$arrival * 1e9}] [expr {$latest * 1e9}] $count]
    lassign [$driver getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $buffer -load_pins [list "[$driver getName]/A"] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_sram_delay -net_name clock_sram_delay
      incr added
    }
  }
  estimate_parasitics -placement
  return $added
}

proc grade_sram_clock::run {lead} {
  set added 0
  for {set round 0} {$round < 4} {incr round} {
    set count [pass $lead]
    incr added $count
    if {!$count} {
      break
    }
  }
  lassign [arrivals] latest macros
  dict for {macro arrival} $macros {
    utl::info FLW 963 [format "%s: clock %.3f ns after the delay, %.3f ns before the latest register" \
      [$macro getName] [expr {$arrival * 1e9}] [expr {($latest - $arrival) * 1e9}]]
  }
  utl::info FLW 964 "$added SRAM clock delay buffers"
}
