# Metal-only functional ECO on the signed-off routed database
# Release 1.3 changes two functions with spare cells that the base layers
# already hold: the drop flag's set term takes a dropped partial frame too,
# and ring status bit 77 loads 1 (the revision). No cell is added, removed,
# moved or resized. Only the nets whose pins change are routed again.
# Writes 6_1_fill.odb and its SDC into this variant for the flow's report
# and GDS steps, and the patch to metal_eco.rpt.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PRX_METAL_FROM)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layer_rc.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(PRX_FLOW_SDC)
set_propagated_clock [all_clocks]

set ::metal_report [open $::env(REPORTS_DIR)/metal_eco.rpt w]
set start_count [llength [$block getInsts]]

# The database keeps a bus bit's brackets escaped, and patterns give them
# escaped for string match, so names are compared without the escapes.
proc find_one {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 980 "[llength $found] instances match $pattern, expected one"
  }
  return [lindex $found 0]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 981 "net [$net getName] has no driver"
}

proc expect_master {inst pattern} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    utl::error FLW 982 "[$inst getName] is [[$inst getMaster] getName], expected $pattern"
  }
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns {value} {
  return [format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# Spare cells still free
# A spare is free while every input sits on a tie net and its output has no
# net. A used spare keeps its name, so the next ECO sees it taken.
proc free_spare {kind x y} {
  set best ""
  set best_distance ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "spare_*_${kind}_*" [$inst getName]]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        set free [expr {$free && $net eq "NULL"}]
      } elseif {$net eq "NULL" || ![string match "spare_*_tie*_net" [$net getName]]} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    lassign [location $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 983 "no free spare $kind left"
  }
  return $best
}

# Nets whose pins change are routed again, and a net left without loads
# goes, so that its driver is as open as a spare's output.
set ::metal_touched [dict create]
proc touch {net} {
  dict set ::metal_touched [$net getName] 1
}

proc reconnect {iterm net} {
  set old [$iterm getNet]
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
    puts $::metal_report "  cut   $pin from [$old getName]"
  }
  $iterm connect $net
  touch $net
  puts $::metal_report "  made  $pin to [$net getName]"
}

# A gate left without loads is cut from its net, and its inputs go to the
# nearest spare tie net with room, so that it leaks as a spare does and its
# input nets keep their fanout.
proc drop_unloaded {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    set gate [$driver getInst]
    puts $::metal_report "  open  [$gate getName]/[[$driver getMTerm] getName], [$net getName] removed"
    $driver disconnect
    odb::dbNet_destroy $net
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        reconnect $iterm [nearest_tie $gate]
      }
    }
  }
}

proc nearest_tie {inst} {
  lassign [location $inst] x y
  set best ""
  set best_distance ""
  foreach net [[ord::get_db_block] getNets] {
    if {![string match spare_*_tie*_net [$net getName]] || [llength [$net getITerms]] > $::max_fanout} {
      continue
    }
    lassign [location [[driver_of $net] getInst]] tie_x tie_y
    set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 990 "no spare tie net with room near [$inst getName]"
  }
  return $best
}

proc use_spare {spare function} {
  lassign [location $spare] x y
  puts $::metal_report "spare [$spare getName] ([[$spare getMaster] getName]) at ([microns $x], [microns $y]) um: $function"
  $spare setDoNotTouch 0
}

# The SDC's set_max_fanout, which every net that gains a load must keep
set ::max_fanout 8

global_route -start_incremental

# Drop flag
# The flag's flop loads (A1 & A2) | B1 from an a21o, with B1 the lost
# record from an inverter of its active-low form. A spare nand2 of that net
# and the active-low frame drop that counts frames_dropped gives
# B1 = record lost or frame dropped. Both flops sit on one clock leaf.
set flag [find_one {u_events.drop_pending*}]
set flag_logic [[driver_of [[$flag findITerm D] getNet]] getInst]
expect_master $flag_logic sg13g2_a21o_*
set set_term [$flag_logic findITerm B1]
set lost_inverter [[driver_of [$set_term getNet]] getInst]
expect_master $lost_inverter sg13g2_inv_*
set record_lost_n [[$lost_inverter findITerm A] getNet]

set counter [find_one {u_frame_input.frames_dropped\[0\]*}]
set counter_logic [[driver_of [[$counter findITerm D] getNet]] getInst]
expect_master $counter_logic sg13g2_xnor2_*
set counter_q [[$counter findITerm Q] getNet]
set frame_lost_n ""
foreach pin {A B} {
  set net [[$counter_logic findITerm $pin] getNet]
  if {$net ne $counter_q} {
    set frame_lost_n $net
  }
}
if {$frame_lost_n eq ""} {
  utl::error FLW 984 "no frame drop input at [$counter_logic getName]"
}

lassign [location $flag] x y
set spare [free_spare nand2 $x $y]
use_spare $spare "drop flag set term, not (record lost and frame lost, both active low)"
set old_set [$set_term getNet]
set drop_set [odb::dbNet_create $block eco_metal_drop_set]
reconnect [$spare findITerm A] $record_lost_n
reconnect [$spare findITerm B] $frame_lost_n
reconnect [$spare findITerm Y] $drop_set
reconnect $set_term $drop_set
drop_unloaded $old_set
$spare setDoNotTouch 1

# Revision
# Bit 77 of the segment loads the revision's bit 0 at an update and shifts
# otherwise. It loaded 0 from a nor2b of ring_update and bit 78. A spare mux2
# selected by ring_update, with its A1 left on the group's tie-high net,
# gives ring_update or bit 78. The ring_update buffer already drives the
# SDC's fanout of 8, so the nor2b's input leaves that net as the mux's select
# joins it. Bits 80:78 keep loading 0.
set bit [find_one {u_ring.segment\[77\]*}]
set bit_logic [[driver_of [[$bit findITerm D] getNet]] getInst]
expect_master $bit_logic sg13g2_nor2b_*
set update [[$bit_logic findITerm A] getNet]
set next_bit [[$bit_logic findITerm B_N] getNet]
set next_driver [[driver_of $next_bit] getInst]
if {![string match {u_ring.segment\[78\]*} [string map {\\ ""} [$next_driver getName]]]} {
  utl::error FLW 985 "bit 77 shifts from [$next_driver getName], expected segment bit 78"
}

lassign [location $bit] x y
set spare [free_spare mux2 $x $y]
use_spare $spare "segment bit 77 load, ring_update ? 1 : bit 78"
if {![string match spare_*_tiehi_*_net [[[$spare findITerm A1] getNet] getName]]} {
  utl::error FLW 991 "[$spare getName]/A1 is not on a tie-high net"
}
set old_load [[$bit findITerm D] getNet]
set revision [odb::dbNet_create $block eco_metal_revision_0]
reconnect [$spare findITerm A0] $next_bit
reconnect [$spare findITerm S] $update
reconnect [$spare findITerm X] $revision
reconnect [$bit findITerm D] $revision
drop_unloaded $old_load
$spare setDoNotTouch 1

# Route the changed nets
# Every touched net that still exists loses its wires and is routed again.
set rerouted {}
foreach name [dict keys $::metal_touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set loads [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]]
  if {$loads > $::max_fanout} {
    utl::error FLW 992 "$name drives $loads loads after the patch, more than $::max_fanout"
  }
  lappend rerouted $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Clock tree rules and wires
# As in the hold ECO: the rules' spacing is the layers' own while the
# changed nets are routed, and each clock net with a rule is copied aside
# and put back where the router left its shapes as they were, so every
# clock wire keeps its place and its tapered pin segments.
set rule_spacing {}
foreach rule [$block getNonDefaultRules] {
  foreach layer [[ord::get_db_tech] getLayers] {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      lappend rule_spacing $layer_rule [$layer_rule getSpacing]
      $layer_rule setSpacing [$layer getSpacing]
    }
  }
}

proc wire_shapes {wire} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  set found {}
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set name [$via getName]
      } else {
        set name [[$shape getTechLayer] getName]
      }
      lappend found "$name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
  return [lsort $found]
}
set kept_wires {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL" || [$net getName] in $rerouted} {
    continue
  }
  set holder [odb::dbNet_create $block eco_kept_wire]
  set copy [odb::dbWire_create $holder]
  $copy append [$net getWire]
  $copy detach
  odb::dbNet_destroy $holder
  lappend kept_wires $net $copy
}

detailed_route -output_drc $::env(REPORTS_DIR)/metal_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
if {![design_is_routed]} {
  utl::error FLW 986 "the metal ECO left unrouted nets"
}

# Antenna diodes would be new cells, so a violation stops the ECO.
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/metal_eco_antennas.log]
if {$antennas > 0} {
  utl::error FLW 987 "$antennas antenna violations on the rerouted nets, which a metal-only ECO cannot repair with diodes"
}

set restored 0
set changed {}
foreach {net copy} $kept_wires {
  set wire [$net getWire]
  if {$wire ne "NULL" && [wire_shapes $wire] eq [wire_shapes $copy]} {
    odb::dbWire_destroy $wire
    $copy attach $net
    incr restored
  } else {
    odb::dbWire_destroy $copy
    lappend changed [$net getName]
  }
}
foreach {layer_rule spacing} $rule_spacing {
  $layer_rule setSpacing $spacing
}
utl::info FLW 988 "$restored of [expr {[llength $kept_wires] / 2}] wires of nets with a rule back as written,\
  [llength $changed] changed by the router: [join $changed]"

if {[llength [$block getInsts]] != $start_count} {
  utl::error FLW 989 "the instance count changed from $start_count to [llength [$block getInsts]]"
}
# Spare inventory after the patch, by region and kind
set inventory [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([a-z0-9]+)_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> region kind] || [string match tie* $kind]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  dict update inventory "$region $kind" counts {
    if {![info exists counts]} {
      set counts {0 0}
    }
    lset counts $used [expr {[lindex $counts $used] + 1}]
  }
}
puts $::metal_report "spares left (free/used) by region:"
foreach region {interface band1 band2 trunk} {
  set line [format "  %-10s" $region]
  foreach kind {inv nand2 nor2 mux2 buf flop} {
    set counts [expr {[dict exists $inventory "$region $kind"] ? [dict get $inventory "$region $kind"] : {0 0}}]
    append line [format " %s %3d/%d" $kind {*}$counts]
  }
  puts $::metal_report $line
}
puts $::metal_report "nets routed again: [llength $rerouted] ([join [lsort $rerouted] {, }])"
puts $::metal_report "antenna violations: $antennas"
puts $::metal_report "wires of nets with a rule back as written: $restored, changed by the router: [llength $changed]"
close $::metal_report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
