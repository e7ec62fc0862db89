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
# flow would insert; that saves about 62,000 um2. Pins of a macro share a tie
# only with pins of the same macro, taken in their order along its edge: a
# tie whose pins sit far apart drags a long wire and breaks the macro's slew
# limit (0.38 ns). A tie that also drives a port keeps the port alone, since
# the placer pulls it to the die's edge.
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
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
        set group [$inst getName]
        set key [format "%s %012d" $group [expr {[$box xMin] + [$box xMax]}]]
      } else {
        set group ""
        set key " [$inst getName]/[[$iterm getMTerm] getName]"
      }
      lappend loads [list $key $group $iterm]
    }
    set groups {}
    set group {}
    foreach load [lsort -dictionary -index 0 $loads] {
      if {[llength $group] == 8 || ([llength $group] && [lindex $group 0 1] ne [lindex $load 1])} {
        lappend groups $group
        set group {}
      }
      lappend group $load
    }
    lappend groups $group
    if {![llength [$net getBTerms]]} {
      set groups [lrange $groups 1 end]
    }
    set count 0
    foreach group $groups {
      set name "[$tie getName]_[incr count]"
      set copy [odb::dbInst_create $block $master $name]
      set copy_net [odb::dbNet_create $block ${name}_net]
      [$copy findITerm $port] connect $copy_net
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $copy_net
      }
    }
  }
}

# Scan flops
source [file join [file dirname [info script]] scan_replace.tcl]
