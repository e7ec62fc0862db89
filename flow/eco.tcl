# Hold ECO at the SRAM inputs on the routed layout
# Reads the routed database PRX_ECO_FROM and the SRAM input slack
# tables of both modes (flow/eco_slack.tcl). Each SRAM input with less hold
# slack than PRX_ECO_HOLD_NS at the fast corner gets a delay cell beside its
# pin. No start cell moves, and only the nets whose pins changed are routed
# again. In the 160 MHz grade (PRX_ECO_SETUP_NS) the first round also sizes
# up cells for setup (below); those may move to legal sites. Writes
# 6_1_fill.odb and its SDC into this variant, for the flow's own report and
# GDS steps.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PRX_ECO_FROM)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layer_rc.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(PRX_FLOW_SDC)
set_propagated_clock [all_clocks]

# Pins to repair
# A second round starts from the first one's database and tables.
set round $::env(PRX_ECO_ROUND)
# The worse of the two modes counts.
set target $::env(PRX_ECO_HOLD_NS)
set worst [dict create]
foreach table $::env(PRX_ECO_TABLES) {
  set channel [open $table]
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line pin hold setup
    if {![dict exists $worst $pin] || $hold < [dict get $worst $pin]} {
      dict set worst $pin $hold
    }
  }
  close $channel
}
set repairs {}
dict for {pin hold} $worst {
  if {$hold < $target} {
    lappend repairs $pin
  }
}
utl::info FLW 961 "[dict size $worst] SRAM inputs read, [llength $repairs] below $target ns of hold slack"

# Register inputs (the one layout)
# Every other data input under PRX_ECO_REGISTER_HOLD_NS in either mode, from
# the register tables (flow/eco_slack.tcl). The ECO's own clock pin moves
# can take such an input under the bar: run 3 moved two ring registers to a
# nearer, earlier leaf, and their scan and data paths into the gated hold
# register missed hold by 23 ps. An input with less than a nanosecond of
# setup slack is only reported, since a delay cell would cost its setup.
set register_repairs {}
if {[info exists ::env(PRX_ECO_REGISTER_HOLD_NS)] && $::env(PRX_ECO_REGISTER_HOLD_NS) ne ""} {
  set register_worst [dict create]
  foreach table $::env(PRX_ECO_REGISTER_TABLES) {
    set channel [open $table]
    foreach line [split [string trim [read $channel]] \n] {
      if {$line eq ""} {
        continue
      }
      lassign $line pin hold setup
      if {![dict exists $register_worst $pin] || $hold < [lindex [dict get $register_worst $pin] 0]} {
        dict set register_worst $pin [list $hold $setup]
      }
    }
    close $channel
  }
  dict for {pin slacks} $register_worst {
    lassign $slacks hold setup
    if {$hold >= $::env(PRX_ECO_REGISTER_HOLD_NS)} {
      continue
    }
    if {$setup < 1.0} {
      utl::warn FLW 969 "$pin: $hold ns of hold slack, left alone with $setup ns of setup slack"
      continue
    }
    lappend register_repairs $pin
  }
  utl::info FLW 970 "[dict size $register_worst] register inputs read, [llength $register_repairs] to repair"
}

# Setup repair (the 160 MHz grade)
# With PRX_ECO_SETUP_NS set, the first round also sizes up cells on paths
# under that setup slack at the slow corner, on the layout extracted as
# sign-off extracts it. Sizing only: no cell is added or removed for setup,
# and each resized cell keeps its place where the legalizer can.
set setup_eco [expr {[info exists ::env(PRX_ECO_SETUP_NS)] && $::env(PRX_ECO_SETUP_NS) ne "" && $round == 1}]

set report [open $::env(REPORTS_DIR)/eco_$round.rpt w]
puts $report "round $round: SRAM inputs: [dict size $worst], below $target ns: [llength $repairs]"
if {[llength $repairs] == 0 && [llength $register_repairs] == 0 && !$setup_eco} {
  puts $report "nothing to repair"
  close $report
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit 0
}

# Fill comes out so that the delay cells find free sites, and every fill
# cell that they do not cover goes back in its old place under its old name.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
}
remove_fillers
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
source [file join [file dirname [info script]] global_route.tcl]
global_route -start_incremental

# Delay cells
# Every SRAM input on a repaired net goes behind a delay cell, 4 um out from
# the macro's edge, so that the driver's lighter load does not speed up an
# SRAM input left on it (a trial that moved one of two inputs took 51 ps
# from the other). Inputs within 20 um of each other share a cell. A drive-1
# delay cell between two pins 150 um apart (the FIR delay line writes each
# sample bit to both halves of its word) gave them a 0.78 ns edge, over the
# macro's 0.6 ns limit. The driver's other loads keep their wiring.
set delay_cell $::env(PRX_ECO_DELAY_CELL)
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [[$inst getMaster] getName]
}
set sram_pins [dict create]
set sta_pins [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*" *] -filter "direction == input"] {
  dict set sram_pins [get_full_name $pin] $pin
  set iterm [sta::sta_to_db_pin $pin]
  dict set sta_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $pin
}
set groups [dict create]
set repaired_nets [dict create]
foreach name $repairs {
  set net [[sta::sta_to_db_pin [dict get $sram_pins $name]] getNet]
  if {[dict exists $repaired_nets [$net getName]]} {
    continue
  }
  dict set repaired_nets [$net getName] 1
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set box [$iterm getBBox]
      lappend loads [list [[$iterm getInst] getName] [expr {([$box xMin] + [$box xMax]) / 2}] $iterm]
    }
  }
  set cluster 0
  set last ""
  foreach load [lsort -index 0 [lsort -integer -index 1 $loads]] {
    lassign $load macro x iterm
    if {$last ne "" && ([lindex $last 0] ne $macro || $x - [lindex $last 1] > 20 * $dbu)} {
      incr cluster
    }
    dict lappend groups "[$net getName] $cluster" $iterm
    set last [list $macro $x]
  }
}
set index 0
set moved 0
dict for {net_name loads} $groups {
  set x 0.0
  set pins {}
  foreach iterm $loads {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend pins [dict get $sta_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set x [expr {$x / [llength $loads]}]
  set macro [[[lindex $loads 0] getInst] getBBox]
  set box [[lindex $loads 0] getBBox]
  if {[$box yMin] > ([$macro yMin] + [$macro yMax]) / 2} {
    set y [expr {[$macro yMax] / double($dbu) + 4.0}]
  } else {
    set y [expr {[$macro yMin] / double($dbu) - 4.0}]
  }
  insert_buffer -buffer_cell $delay_cell -load_pins $pins -location [list $x $y] \
    -buffer_name eco_hold_${round}_$index -net_name eco_hold_net_${round}_$index
  incr moved [llength $pins]
  incr index
}
utl::info FLW 963 "$index delay cells take $moved SRAM inputs"

# Delay cells at register inputs
# The inputs of one register on one net (its data and scan inputs on a
# scan-stitched net) share a cell, placed at the register.
set register_groups [dict create]
set register_insts [dict create]
foreach name $register_repairs {
  set pin [get_pins $name]
  set iterm [sta::sta_to_db_pin $pin]
  set key "[[$iterm getNet] getName]/[[$iterm getInst] getName]"
  dict lappend register_groups $key $pin
  dict set register_insts $key [$iterm getInst]
}
set register_cells 0
dict for {key pins} $register_groups {
  lassign [[dict get $register_insts $key] getLocation] x y
  insert_buffer -buffer_cell $delay_cell -load_pins $pins \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_hold_register_${round}_$register_cells -net_name eco_hold_register_net_${round}_$register_cells
  utl::info FLW 971 "[join [lmap pin $pins {get_full_name $pin}]] behind eco_hold_register_${round}_$register_cells"
  incr register_cells
}

set resized {}
set swapped {}
if {$setup_eco} {
  # The start database's parasitics, as flow/eco_slack.tcl extracted them in
  # a session of its own beside the first table: extraction in this session
  # would reorder the routed wires in place, which the router then cannot
  # read (DRT-1010, runs/eco-1.rst).
  set spef_base [file rootname [lindex $::env(PRX_ECO_TABLES) 0]]
  foreach corner {slow fast} {
    if {![file exists ${spef_base}_$corner.spef]} {
      utl::error FLW 966 "setup ECO: no parasitics ${spef_base}_$corner.spef"
    }
    read_spef -corner $corner ${spef_base}_$corner.spef
  }
  set before [sta::worst_slack -max -corner slow]
  # Each start cell's pins and nets, so that a pin swap is seen too
  set start_pins [dict create]
  foreach inst [$block getInsts] {
    dict set start_pins [$inst getName] [lmap iterm [$inst getITerms] {
      list [[$iterm getMTerm] getName] [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
    }]
  }
  repair_timing -setup -setup_margin $::env(PRX_ECO_SETUP_NS) -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_last_gasp -verbose
  # Slew and capacitance on the extracted wires: the flow held them on its
  # estimates, and one SRAM data input came out of routing 5 ps over its
  # pin's limit in the grade's third run.
  repair_design -verbose
  # SRAM input edges: each SRAM input whose edge at the slow corner is over
  # PRX_ECO_SRAM_SLEW_NS (the macros' 0.5952 ns limit less a margin) gets
  # its driver one size up. repair_design above, on its own wire estimate,
  # left one at 0.5995 ns in the grade's third run, driven by a buf_1.
  set upsized 0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*" *] \
      -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $::env(PRX_ECO_SRAM_SLEW_NS)} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst [[lindex $driver 0] instance]]
    set master [[$inst getMaster] getName]
    if {[regexp {^(.*_)([0-9]+)$} $master -> base size] &&
        [[ord::get_db] findMaster ${base}[expr {2 * $size}]] ne "NULL"} {
      replace_cell [$inst getName] ${base}[expr {2 * $size}]
      incr upsized
      utl::info FLW 984 [format "%s: %.4f ns at the slow corner, its driver %s from %s to %s" \
        [get_full_name $pin] $slew [$inst getName] $master ${base}[expr {2 * $size}]]
    } else {
      utl::warn FLW 985 [format "%s: %.4f ns at the slow corner, driver %s (%s) has no larger size" \
        [get_full_name $pin] $slew [$inst getName] $master]
    }
  }
  set swapped {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_insts $name]} {
      continue
    }
    if {[dict get $start_insts $name] ne [[$inst getMaster] getName]} {
      lappend resized $inst
    } elseif {[dict get $start_pins $name] ne [lmap iterm [$inst getITerms] {
        list [[$iterm getMTerm] getName] [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
      }]} {
      lappend swapped $inst
    }
  }
  set after [sta::worst_slack -max -corner slow]
  utl::info FLW 965 [format "setup ECO: %d cells resized, %d with inputs swapped, worst slow-corner setup %.3f to %.3f ns" \
    [llength $resized] [llength $swapped] $before $after]
  puts $report [format "setup: %d cells resized, %d with inputs swapped, worst setup %.3f to %.3f ns at the slow corner" \
    [llength $resized] [llength $swapped] $before $after]
  foreach inst $resized {
    puts $report "resized [$inst getName] [dict get $start_insts [$inst getName]] [[$inst getMaster] getName]"
  }
  foreach inst $swapped {
    puts $report "inputs swapped [$inst getName]"
  }
}

# Open nets (the 160 MHz grade)
# The router can write a wire whose pieces touch where extraction does not
# join them: in the grade's second and third runs a spare tie net's stub to
# one spare buffer's input continued the tie cell's own vertical wire at a T,
# and both the flow's and sign-off's extraction left that input apart; the
# same route came back when the net was routed again. Each load that the
# extraction cut off (PRX_ECO_OPENS, net and instance) is mirrored in place
# (same sites, its pins on the other side), so that the new route reaches it
# from another side, and its nets are routed again.
set mirrored {}
if {[info exists ::env(PRX_ECO_OPENS)] && $::env(PRX_ECO_OPENS) ne ""} {
  set channel [open $::env(PRX_ECO_OPENS)]
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line name load
    if {$load eq ""} {
      continue
    }
    set inst [$block findInst $load]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      utl::error FLW 988 "open net $name: load $load is not a cell that can be mirrored"
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set flip [dict create R0 MY MY R0 MX R180 R180 MX]
    $inst setOrient [dict get $flip [$inst getOrient]]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $x0 - [$box xMin]}] [expr {$y + $y0 - [$box yMin]}]
    lappend mirrored $inst
    utl::info FLW 987 "open net $name: $load mirrored to [$inst getOrient]"
    puts $report "mirrored $load to [$inst getOrient] for the open net $name"
  }
  close $channel
}

# Spare flop clocks (the 160 MHz grade)
# The tree builder clusters each spare flop with registers that can be far
# away, and a spare flop 395 um from its leaf buffer saw a 208 ps clock edge
# at the typical corner in the grade's third run (sign-off allows 150). Each
# spare flop more than PRX_LEAF_DISTANCE_UM from its leaf buffer takes the
# nearest leaf net of the ungated clk_dsp register trees (the band taps'
# trees, which flow/clock_taps.tcl balances against each other), and both
# nets are routed again. A spare flop's data input is tied, so no path
# moves.
set clock_rehomed {}
if {$setup_eco && [info exists ::env(PRX_LEAF_DISTANCE_UM)]} {
  set limit [expr {$::env(PRX_LEAF_DISTANCE_UM) * $dbu}]
  set leaves [dict create]
  # The SDC's fanout limit of 8 holds on clock nets too: a leaf that already
  # drives 8 pins takes no spare flop.
  set leaf_loads [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" ||
        ![regexp {^clknet_(.*_)?leaf_([0-9]+_)?clock_tap_[a-z0-9]+_registers_net$} [$net getName]]} {
      continue
    }
    set root registers
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$driver ne "NULL"} {
      dict lappend leaves $root [list $net $driver]
      dict set leaf_loads [$net getName] $loads
    }
  }
  foreach inst [$block getInsts] {
    if {![string match spare_*_flop_* [$inst getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {![regexp {^clknet_(.*_)?leaf_([0-9]+_)?clock_tap_[a-z0-9]+_registers_net$} [$net getName]] ||
        ![dict exists $leaves registers]} {
      continue
    }
    set root registers
    set box [$inst getBBox]
    set best_net $net
    set best_distance -1
    foreach leaf [dict get $leaves $root] {
      lassign $leaf leaf_net driver
      set driver_box [$driver getBBox]
      set distance [expr {abs([$driver_box xMin] - [$box xMin]) + abs([$driver_box yMin] - [$box yMin])}]
      if {$leaf_net eq $net} {
        set own $distance
      } elseif {[dict get $leaf_loads [$leaf_net getName]] >= 8} {
        continue
      }
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_distance $distance
        set best_net $leaf_net
      }
    }
    if {$own <= $limit || $best_net eq $net} {
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $best_net
    dict incr leaf_loads [$net getName] -1
    dict incr leaf_loads [$best_net getName]
    foreach name [list [$net getName] [$best_net getName]] {
      if {$name ni $clock_rehomed} {
        lappend clock_rehomed $name
      }
    }
    utl::info FLW 986 [format "%s: clock from %s (%.0f um) to %s (%.0f um)" [$inst getName] [$net getName] \
      [expr {$own / double($dbu)}] [$best_net getName] [expr {$best_distance / double($dbu)}]]
    puts $report [format "spare flop %s clocked from %s, %.0f um, instead of %s, %.0f um" [$inst getName] \
      [$best_net getName] [expr {$best_distance / double($dbu)}] [$net getName] [expr {$own / double($dbu)}]]
  }
}

# Far register clock pins (the one layout)
# With PRX_ECO_CLOCK_SLEW_NS set, a register clock pin whose edge at the
# slow corner on the extracted wires is over that value leaves its leaf net
# for the nearest leaf of the same tree with fewer than 8 loads, and both
# nets are routed again. In the one layout's first release run a clk_ring
# leaf in band 2 also clocked two ring segment registers 500 um away across
# a macro row, at 324 ps at the typical corner (sign-off allows 150).
if {$setup_eco && [info exists ::env(PRX_ECO_CLOCK_SLEW_NS)] && $::env(PRX_ECO_CLOCK_SLEW_NS) ne ""} {
  set trees [dict create]
  set tree_loads [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![regexp {^clknet_(?:.*_)?leaf_(?:[0-9]+_)?(.+)$} [$net getName] -> tree]} {
      continue
    }
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$driver ne "NULL"} {
      dict lappend trees $tree [list $net $driver]
      dict set tree_loads [$net getName] $loads
    }
  }
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $::env(PRX_ECO_CLOCK_SLEW_NS)} {
      continue
    }
    set clock_pin [sta::sta_to_db_pin $pin]
    set inst [$clock_pin getInst]
    set net [$clock_pin getNet]
    if {$net eq "NULL" || ![regexp {^clknet_(?:.*_)?leaf_(?:[0-9]+_)?(.+)$} [$net getName] -> tree] ||
        ![dict exists $trees $tree]} {
      continue
    }
    set box [$inst getBBox]
    set best_net $net
    set best_distance -1
    foreach leaf [dict get $trees $tree] {
      lassign $leaf leaf_net driver
      if {$leaf_net ne $net && [dict get $tree_loads [$leaf_net getName]] >= 8} {
        continue
      }
      set driver_box [$driver getBBox]
      set distance [expr {abs([$driver_box xMin] - [$box xMin]) + abs([$driver_box yMin] - [$box yMin])}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_distance $distance
        set best_net $leaf_net
      }
    }
    if {$best_net eq $net} {
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $best_net
    dict incr tree_loads [$net getName] -1
    dict incr tree_loads [$best_net getName]
    foreach name [list [$net getName] [$best_net getName]] {
      if {$name ni $clock_rehomed} {
        lappend clock_rehomed $name
      }
    }
    utl::info FLW 995 [format "%s: %.3f ns edge on %s, clocked from %s (%.0f um)" [$inst getName] $slew \
      [$net getName] [$best_net getName] [expr {$best_distance / double($dbu)}]]
    puts $report [format "far clock pin %s (%.3f ns) clocked from %s, %.0f um, instead of %s" [$inst getName] \
      $slew [$best_net getName] [expr {$best_distance / double($dbu)}] [$net getName]]
  }
}

# Late clock gate trees (the one layout)
# With PRX_ECO_SKEW_NS set, each clk_dsp clock gate whose latest register
# comes more than that after the clock's earliest sink (SRAM clock pins
# counted), at the slow corner on the extracted wires, loses delay buffers
# from the chain that flow/clock_taps.tcl put in front of it, nearest the
# gate first, until the delay taken out covers the excess. In run 3 the
# event FIFO's word gates came out of routing up to 0.62 ns after a lane
# register and the SRAMs. A chain is cut only as far as the gate's enable
# and its registers' inputs keep the setup margin of this ECO, and no
# register goes ahead of the earliest sink. The band taps keep their chains:
# their registers drive the SRAM inputs, whose hold is already at its bar.
set vacated {}
if {$setup_eco && [info exists ::env(PRX_ECO_SKEW_NS)] && $::env(PRX_ECO_SKEW_NS) ne ""} {
  source [file join [file dirname [info script]] clock_taps.tcl]
  set dsp_arrivals [dict create]
  set earliest 1e9
  # Keyed by database instance name, whose brackets are escaped
  foreach pin [all_registers -clock clk_dsp -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    dict set dsp_arrivals [[[sta::sta_to_db_pin $pin] getInst] getName] $arrival
    set earliest [expr {min($earliest, $arrival)}]
  }
  set cut_buffers 0
  foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
      continue
    }
    set latest -1e9
    set first 1e9
    set margin 1e9
    set inside 1
    foreach name [clock_taps::registers [[$gate findITerm GCLK] getNet]] {
      if {![dict exists $dsp_arrivals $name]} {
        set inside 0
        break
      }
      set arrival [dict get $dsp_arrivals $name]
      set latest [expr {max($latest, $arrival)}]
      set first [expr {min($first, $arrival)}]
      foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack ne ""} {
          set margin [expr {min($margin, $slack)}]
        }
      }
    }
    set excess [expr {$latest - $earliest - $::env(PRX_ECO_SKEW_NS)}]
    if {!$inside || $latest < 0 || $excess <= 0} {
      continue
    }
    set enable_slack [get_property [get_pins "[$gate getName]/GATE"] slack_max]
    if {$enable_slack ne "INF" && $enable_slack ne ""} {
      set margin [expr {min($margin, $enable_slack)}]
    }
    set allowed [expr {min($first - $earliest, $margin - $::env(PRX_ECO_SETUP_NS))}]

    # The chain above the gate, nearest first
    set chain {}
    set net [[$gate findITerm CLK] getNet]
    while {1} {
      set driver NULL
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$driver eq "NULL" || $loads != 1 || ![string match clock_delay* [$driver getName]]} {
        break
      }
      lappend chain $driver
      set net [[$driver findITerm A] getNet]
    }

    set removed 0.0
    set cut {}
    foreach buffer $chain {
      set delay [expr {[get_property [get_pins "[$buffer getName]/X"] arrival_max_rise] -
        [get_property [get_pins "[$buffer getName]/A"] arrival_max_rise]}]
      if {$removed >= $excess || $removed + $delay > $allowed} {
        break
      }
      set removed [expr {$removed + $delay}]
      lappend cut $buffer
    }
    utl::info FLW 996 [format "%s: latest register %.3f ns, %.3f ns over the earliest sink's %.3f ns plus %.2f,\
      %d of %d delay buffers cut (%.3f ns, %.3f ns allowed)" [$gate getName] $latest $excess $earliest \
      $::env(PRX_ECO_SKEW_NS) [llength $cut] [llength $chain] $removed $allowed]
    puts $report [format "late gate %s: latest register %.3f ns, %d delay buffers cut, %.3f ns" \
      [$gate getName] $latest [llength $cut] $removed]
    foreach buffer $cut {
      set input_net [[$buffer findITerm A] getNet]
      set output_net [[$buffer findITerm X] getNet]
      foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
          set load $iterm
        }
      }
      set box [$buffer getBBox]
      lappend vacated [list [$buffer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$buffer getOrient] PLACED]
      puts $report "cut [$buffer getName] [[$buffer getMaster] getName]"
      $load disconnect
      odb::dbInst_destroy $buffer
      $load connect $input_net
      set clock_rehomed [lsearch -all -inline -exact -not $clock_rehomed [$output_net getName]]
      odb::dbNet_destroy $output_net
      if {[$input_net getName] ni $clock_rehomed} {
        lappend clock_rehomed [$input_net getName]
      }
      incr cut_buffers
    }
  }
  utl::info FLW 997 "$cut_buffers delay buffers cut in front of late clock gates"
}

# Legalize the new cells only
# Start cells stay locked until routing is done, so that antenna diodes too
# go into free sites.
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" &&
      $inst ni $resized} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} {
    lappend added $inst
  }
}

# Nets to route again: each SRAM pin's old net, each new net, every net of
# a cell resized or with inputs swapped for setup, and in the 160 MHz grade
# every net that the start database's extraction found open (PRX_ECO_OPENS,
# a file of net names from scripts/spef_opens.py)
set rerouted {}
if {[info exists ::env(PRX_ECO_OPENS)] && $::env(PRX_ECO_OPENS) ne ""} {
  set channel [open $::env(PRX_ECO_OPENS)]
  foreach line [split [string trim [read $channel]] \n] {
    if {$line eq ""} {
      continue
    }
    lassign $line name load
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 967 "open net $name is not in the database"
    }
    lappend rerouted $name
    puts $report "open net routed again: $name"
  }
  close $channel
}
foreach name $clock_rehomed {
  if {$name ni $rerouted} {
    lappend rerouted $name
  }
}
foreach inst [concat $added $resized $swapped $mirrored] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $rerouted} {
      lappend rerouted [$net getName]
    }
  }
}
foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Clock tree rules
# The tree's rules double the spacing on every layer. Read back from the
# database, the router counts each clock via that lands on a cell pin
# 0.18 um from a rail as a Metal1 violation (259 on route-6) that it cannot
# repair, and on the routing layers it rips up and reroutes clock nets to
# give the new wires double spacing, which moves clock arrivals (30 clock
# nets and 51 ps of hold at one SRAM input in a trial). The rules' spacing
# is therefore the layers' own while the changed nets are routed, and goes
# back after, so every clock wire keeps its place.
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

# Clock wires as written
# The router writes back every net that it reads, and it writes the clock
# nets that carry a rule without the marks that give their pin segments the
# default width (TAPER in DEF). Each such net that the ECO does not touch is
# copied aside first, as a detached wire that the router does not see, and
# its copy goes back after routing wherever the router left its shapes as
# they were.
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

detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1

# Antennas on the new wires
set rounds 0
while {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log] > 0 && $rounds < 3} {
  repair_antennas -ratio_margin 30
  detailed_placement
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
  incr rounds
}
if {![design_is_routed]} {
  error "ECO left unrouted nets"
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
utl::info FLW 964 "$restored of [expr {[llength $kept_wires] / 2}] wires of nets with a rule back as written,\
  [llength $changed] changed by the router: [join $changed]"
foreach {layer_rule spacing} $rule_spacing {
  $layer_rule setSpacing $spacing
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Fill back in place
# Every fill cell that no new cell covers goes back under its old name, and
# the sites that the new cells leave free in the covered ones are filled
# again. The flow's filler placement would not see the restored cells.
set added {}
set covered {}
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} {
    lappend added $inst
    lappend covered [$inst getBBox]
  }
}
foreach inst $resized {
  lappend covered [$inst getBBox]
}
set refilled 0
set displaced {}
foreach filler $fillers {
  lassign $filler name master_name x y orient status
  set master [[ord::get_db] findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set y_max [expr {$y + [$master getHeight]}]
  set free 1
  foreach box $covered {
    if {$x < [$box xMax] && $x_max > [$box xMin] && $y < [$box yMax] && $y_max > [$box yMin]} {
      set free 0
      break
    }
  }
  if {!$free} {
    lappend displaced [list $name $x $y $x_max $y_max $orient $status]
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr refilled
}

# Sites of the cut clock buffers are filled as well
foreach gap $vacated {
  lappend displaced $gap
}

set fill_masters [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} \
  [lmap name $::env(FILL_CELLS) {[ord::get_db] findMaster $name}]]
set gap_fill 0
foreach gap $displaced {
  lassign $gap name x y x_max y_max orient status
  set intervals [list [list $x $x_max]]
  foreach box $covered {
    if {[$box yMin] >= $y_max || [$box yMax] <= $y} {
      continue
    }
    set remaining {}
    foreach interval $intervals {
      lassign $interval left right
      if {[$box xMax] <= $left || [$box xMin] >= $right} {
        lappend remaining $interval
        continue
      }
      if {[$box xMin] > $left} {
        lappend remaining [list $left [$box xMin]]
      }
      if {[$box xMax] < $right} {
        lappend remaining [list [$box xMax] $right]
      }
    }
    set intervals $remaining
  }
  foreach interval $intervals {
    lassign $interval left right
    while {$left < $right} {
      foreach master $fill_masters {
        if {[$master getWidth] <= $right - $left} {
          break
        }
      }
      set inst [odb::dbInst_create $block $master eco_fill_${round}_$gap_fill]
      $inst setOrient $orient
      $inst setLocation $left $y
      $inst setPlacementStatus $status
      set left [expr {$left + [$master getWidth]}]
      incr gap_fill
    }
  }
}
utl::info FLW 962 "[llength $added] cells added, $refilled fill cells back in place,\
  [llength $displaced] covered, $gap_fill new fill cells in their free sites"
check_placement -verbose

global_connect
puts $report "cells added: [llength $added], $index $delay_cell for $moved SRAM inputs, $register_cells for\
  [llength $register_repairs] register inputs and [expr {[llength $added] - $index - $register_cells}] antenna diodes"
puts $report "fill cells covered: [llength $displaced], new fill cells: $gap_fill"
puts $report "nets routed again: [llength $rerouted]"
puts $report "antenna rounds: $rounds"
puts $report "wires of nets with a rule back as written: $restored, changed by the router: [llength $changed]"
foreach name $repairs {
  puts $report "repaired $name [dict get $worst $name]"
}
foreach name $register_repairs {
  puts $report "repaired register input $name [lindex [dict get $register_worst $name] 0]"
}
close $report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
