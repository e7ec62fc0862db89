# Electrical ECO on the routed layout
# Reads 6_final.odb of the variant in PRX_ECO_FROM and checks slew,
# capacitance, fanout, setup and hold on the extracted layout. With nothing
# to repair it says so in eco.rpt and writes no database. Otherwise it
# repairs, routes the touched nets again and writes 6_1_fill.odb and its SDC
# into this variant, for the flow's own report and GDS steps.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PRX_ECO_FROM)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(PRX_FLOW_SDC)
set_propagated_clock [all_clocks]

# Extracted parasitics
# The slow and fast corners take the nominal extraction with 12% more and
# less capacitance, as in the stage reports.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_nominal.spef
write_spef $spef
set text [read [set channel [open $spef]]]
close $channel
foreach {corner scale} {slow 1.12 fast 0.88} {
  set channel [open $::env(RESULTS_DIR)/eco_$corner.spef w]
  puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
  close $channel
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_$corner.spef
}

report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORTS_DIR)/eco_before.rpt
# Fanout counts the loads that sign-off counts: antenna diodes do not.
set over_fanout 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr loads
    }
  }
  if {$loads > 8} {
    incr over_fanout
  }
}
set findings [dict create \
  slew [sta::max_slew_violation_count] \
  capacitance [sta::max_capacitance_violation_count] \
  fanout $over_fanout \
  setup [expr {[sta::worst_slack -max -corner slow] < 0}] \
  hold [expr {[sta::worst_slack -min -corner fast] < 0}]]
set report [open $::env(REPORTS_DIR)/eco.rpt w]
puts $report [format "setup WNS %.3f ns (slow), hold WNS %.3f ns (fast)" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
dict for {name count} $findings {
  puts $report "$name $count"
}
if {[tcl::mathop::+ {*}[dict values $findings]] == 0} {
  puts $report "nothing to repair"
  close $report
  utl::info FLW 955 "ECO: nothing to repair"
  exit 0
}
close $report

# Cells and their masters before the changes
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Repair
# Fill comes out so that the new buffers have room, and goes back at the end.
remove_fillers
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
source [file join [file dirname [info script]] global_route.tcl]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10

# Clock nets over the fanout limit
# Cutting a delay chain hands the chain's loads to the buffer above it, which
# can leave a tree buffer with more than 8 loads. All loads past the
# seventh get a buffer of their own at their centre.
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set moved [lrange $loads 7 end]
  set x 0
  set y 0
  set pins {}
  foreach iterm $moved {
    lassign [[$iterm getInst] getLocation] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins \
    -location [list [expr {$x / double([llength $moved]) / $dbu}] [expr {$y / double([llength $moved]) / $dbu}]] \
    -buffer_name eco_clock_split -net_name eco_clock_split
}

# Only new and resized cells move in legalization.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
utl::info FLW 951 "[llength $changed] cells added or resized"

# Wires of every net on a changed cell are routed again.
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
# The incremental router takes up only nets whose connections changed, so
# each net whose wires went is taken off one pin and put back on it.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms]} {
    set iterm [lindex $iterms end]
    $iterm disconnect
    $iterm connect $net
  }
}
utl::info FLW 952 "$rerouted nets routed again"
global_route -end_incremental

# On this design the router stops here with DRT-1010 on its own
# non-orthogonal wires at the SRAM pin edges and the ports, which it wrote
# in the flow's detailed routing (route-5), so an ECO that needs routing
# does not finish yet.
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "ECO left unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
