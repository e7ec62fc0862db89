# Scan chains
# Eight chains, each inside one clock domain: chains 0 to 4 split the clk_dsp
# flops into five vertical stripes, chains 5 to 7 take clk_adc, clk_sys and
# clk_ring. A chain runs south through the west half of its stripe and back
# north through the east half, in bands of alternating direction, so both of
# its ends come back towards the scan pins on the north edge.

# SRAM read registers, ahead of the chains
source [file join [file dirname [info script]] sram_registers.tcl]

namespace eval scan_stitch {
  variable band 15.0
  variable chains {clk_dsp {0 1 2 3 4} clk_adc 5 clk_sys 6 clk_ring 7}
}

# Clock port behind a clock pin, through clock buffers and clock gates
proc scan_stitch::clock_root {net} {
  variable roots
  set name [$net getName]
  if {[info exists roots($name)]} {
    return $roots($name)
  }
  set root ""
  set ports [$net getBTerms]
  if {[llength $ports]} {
    set root [[lindex $ports 0] getName]
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set input [$inst findITerm CLK]
      if {$input eq "NULL"} {
        set input [$inst findITerm A]
      }
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set root [clock_root [$input getNet]]
      }
      break
    }
  }
  set roots($name) $root
  return $root
}

# Order one stripe: south through the west half, north through the east half
proc scan_stitch::stripe_order {flops} {
  variable band
  set xs [lsort -real [lmap flop $flops {lindex $flop 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set top [tcl::mathfunc::max {*}[lmap flop $flops {lindex $flop 2}]]
  set bottom [tcl::mathfunc::min {*}[lmap flop $flops {lindex $flop 2}]]
  set west {}
  set east {}
  foreach flop $flops {
    lassign $flop inst x y
    if {$x < $middle} {
      set row [expr {int(($top - $y) / $band)}]
      lappend west [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    } else {
      set row [expr {int(($y - $bottom) / $band)}]
      lappend east [list $row [expr {$row % 2 ? $x : -$x}] $inst]
    }
  }
  set order {}
  foreach half [list $west $east] {
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $half]] {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

# First stage of a synchronizer: the wrappers' stage1 register, or any flop
# whose data comes straight from a flop of another domain
proc scan_stitch::first_stage {inst domains} {
  if {[regexp {\.stage1(\$|$)} [$inst getName]]} {
    return 1
  }
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$data getNet] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [dict exists $domains [$driver getName]]} {
      return [expr {[dict get $domains [$driver getName]] ne [dict get $domains [$inst getName]]}]
    }
  }
  return 0
}

# Buffer between a scan port and its chain. The flow's port buffering skipped
# these ports, since they drove nothing or a constant before the stitch.
proc scan_stitch::port_buffer {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
      set driver [[lindex $iterms 0] getInst]
      if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set outer [new_net $block $port]
  $bterm connect $outer
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set buffer [odb::dbInst_create $block $master "${port}_buffer"]
  set inner [new_net $block "${port}_chain"]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $outer
    [$buffer findITerm X] connect $inner
  } else {
    [$buffer findITerm X] connect $outer
    [$buffer findITerm A] connect $inner
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [$box xMin] [expr {[$core yMax] - round(15.0 * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $inner
}

proc scan_stitch::new_net {block name} {
  set unique $name
  set suffix 0
  while {[$block findNet $unique] ne "NULL"} {
    set unique "${name}_[incr suffix]"
  }
  return [odb::dbNet_create $block $unique]
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Flops by domain
set domains [dict create]
set by_clock [dict create]
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {[$inst findITerm SCD] eq "NULL"} {
    if {$clock ne "NULL" && [$inst findITerm D] ne "NULL"} {
      utl::error FLW 931 "Flop [$inst getName] ([[$inst getMaster] getName]) has no scan input"
    }
    continue
  }
  set root [scan_stitch::clock_root [$clock getNet]]
  if {![dict exists $scan_stitch::chains $root]} {
    utl::error FLW 932 "Flop [$inst getName] is clocked from '$root', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict set domains [$inst getName] $root
  dict lappend by_clock $root [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Chains
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-9s %6s  %s" chain clock flops "head, tail"]
dict for {clock numbers} $scan_stitch::chains {
  if {![dict exists $by_clock $clock]} {
    utl::error FLW 933 "No scan flop is clocked from $clock"
  }
  set flops [lsort -real -index 1 [dict get $by_clock $clock]]
  set count [llength $flops]
  set stripes [llength $numbers]
  foreach chain $numbers {
    set index [lsearch $numbers $chain]
    set first [expr {$index * $count / $stripes}]
    set last [expr {($index + 1) * $count / $stripes - 1}]
    set order [scan_stitch::stripe_order [lrange $flops $first $last]]

    # A chain must not end on a synchronizer's first stage, whose output
    # would then also drive scan_out.
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [scan_stitch::first_stage [lindex $order $end] $domains]} {
      incr end -1
    }
    if {$end < [llength $order] - 1} {
      set tail [lindex $order $end]
      set order [linsert [lreplace $order $end $end] end $tail]
    }

    set net [scan_stitch::port_buffer $block "scan_in\[$chain\]"]
    foreach inst $order {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $net
      set output [$inst findITerm Q]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
      }
      set net [$output getNet]
    }
    set buffered [scan_stitch::port_buffer $block "scan_out\[$chain\]"]
    foreach iterm [$buffered getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbNet_destroy $buffered
    puts $report [format "%-6d %-9s %6d  %s, %s" $chain $clock [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}
close $report

# Tie cells left without loads after the scan outputs were taken over
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}
utl::info FLW 934 "Scan chains stitched, see scan_chains.txt"

# Spare cells, off the chains
source [file join [file dirname [info script]] spare_cells.tcl]
