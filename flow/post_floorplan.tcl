# Netlist changes after floorplanning, ahead of the power grid

# Test inputs
# The mode SDCs hold scan_en and test_mode by case analysis, and the resizer
# leaves a constant net alone. The flow frees them from here on, so that their
# ports get buffers and their nets a buffer tree; nothing times them, since
# their ports have no input delay.
unset_case_analysis [get_ports {scan_en test_mode}]

# Tie cells
# Most datapath flops have no reset, and every IHP flop has a reset pin, so
# thousands of pins are tied high. Synthesis leaves one tie cell for all of
# them. Each tie here drives up to 8 pins, taken in name order so that the
# bits of one register share a tie, instead of one tie for each pin as the
# flow would insert; that saves about 62,000 um2.
set block [ord::get_db_block]
foreach {cell port} [concat $::env(TIEHI_CELL_AND_PORT) $::env(TIELO_CELL_AND_PORT)] {
  set master [[ord::get_db] findMaster $cell]
  foreach tie [$block getInsts] {
    if {[$tie getMaster] ne $master || [[$tie findITerm $port] getNet] eq "NULL"} {
      continue
    }
    set net [[$tie findITerm $port] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
      }
    }
    set loads [lsort -index 0 $loads]
    for {set first 8} {$first < [llength $loads]} {incr first 8} {
      set name "[$tie getName]_[expr {$first / 8}]"
      set copy [odb::dbInst_create $block $master $name]
      set copy_net [odb::dbNet_create $block $name]
      [$copy findITerm $port] connect $copy_net
      foreach load [lrange $loads $first [expr {$first + 7}]] {
        set iterm [lindex $load 1]
        $iterm disconnect
        $iterm connect $copy_net
      }
    }
  }
}

# Scan flops
source [file join [file dirname [info script]] scan_replace.tcl]
