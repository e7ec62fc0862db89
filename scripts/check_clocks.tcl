# Clock arrivals and clk_dsp reset release on one database, in one mode at
# one corner. Run by check_clocks.py, which sets the CLOCKS_* variables.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner $::env(CLOCKS_CORNER)
set mode $::env(CLOCKS_MODE)
set result [open $::env(CLOCKS_RESULT) w]

# Libraries of the corner
# Each corner gets a session of its own: with two corners loaded, clock
# latencies through generated clocks and gates mix slow and fast delays.
if {$corner eq "slow"} {
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  set sram_corner slow_1p08V_125C
} else {
  read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  set sram_corner fast_1p32V_m55C
}
foreach size {256x16 256x48 64x64 256x64} {
  read_liberty $sram_lib/RM_IHPSG13_1P_${size}_c2_bm_bist_${sram_corner}.lib
}

read_db $::env(CLOCKS_DB)
set block [ord::get_db_block]

# Clock tree
# Before the tree a clock port drives thousands of clock pins on one net;
# the tree builder leaves clusters of a few dozen at most.
set sinks_on_net [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "CLOCK" && [$mterm getName] ni {CLK A_CLK}} {
      continue
    }
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict incr sinks_on_net [[$iterm getNet] getName]
  }
}
set largest 0
set largest_net ""
dict for {net count} $sinks_on_net {
  if {$count > $largest} {
    set largest $count
    set largest_net $net
  }
}
set tree_built [expr {$largest <= $::env(CLOCKS_TREE_FANOUT)}]
puts $result [list tree $tree_built $largest $largest_net]

# Parasitics
source $platform/setRC.tcl
set spef $::env(CLOCKS_SPEF)
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef ne ""} {
  read_spef $spef
  puts $result [list parasitics "read from $spef"]
} elseif {$routed} {
  # The extraction reaches the timer only through a SPEF file.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file rootname $::env(CLOCKS_RESULT)].spef
  write_spef $spef
  read_spef $spef
  puts $result [list parasitics "extracted from the routing"]
} else {
  estimate_parasitics -placement
  puts $result [list parasitics "estimated from placement"]
}

# Constraints of the mode, clocks propagated once the tree exists
set ::clock_tree_built $tree_built
read_sdc $::env(CLOCKS_SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
puts $result [list propagated $tree_built]

# Arrivals at the clock pins
# Each register's rising-edge arrival is read at its own clock pin, late and
# early. report_clock_skew is not used, since it reads far more than the
# spread of these arrivals.
set macro_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name == A_CLK"]
set macro_names [dict create]
foreach pin $macro_pins {
  dict set macro_names [get_full_name $pin] 1
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
    if {[dict exists $macro_names [get_full_name $pin]]} {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  foreach {kind pins} [list registers $registers macros $macros] {
    if {![llength $pins]} {
      puts $result [list arrivals $name $kind 0]
      continue
    }
    set late_max -1e9
    set late_min 1e9
    set early_min 1e9
    set early_max -1e9
    foreach pin $pins {
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {$late > $late_max} {
        set late_max $late
        set latest [get_full_name $pin]
      }
      if {$late < $late_min} {
        set late_min $late
      }
      if {$early < $early_min} {
        set early_min $early
        set earliest [get_full_name $pin]
      }
      if {$early > $early_max} {
        set early_max $early
      }
    }
    puts $result [list arrivals $name $kind [llength $pins] $late_min $late_max $early_min $early_max $latest $earliest]
  }
}

# Reset release in clk_dsp
# Every clk_dsp flop whose reset pin is not tied must be reached from the
# synchronizer in function mode, or from the port through the bypass in
# shift mode, and meet recovery at the next clk_dsp edge.
# The synchronizer's own flops are reset from the port and left out.
set synchronizer [get_cells -quiet $::env(CLOCKS_RESET_SYNC)]
set synchronizer_stages "no synchronizer"
if {[llength $synchronizer] == 1} {
  set synchronizer_name [get_full_name $synchronizer]
  set synchronizer_stages [string range $synchronizer_name 0 [string last . $synchronizer_name]]
}
set reset_pins {}
set tied 0
foreach pin [all_registers -clock clk_dsp -clock_pins -edge_triggered] {
  if {[dict exists $macro_names [get_full_name $pin]]} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {[string first $synchronizer_stages [get_full_name $cell]] == 0} {
    continue
  }
  set reset [get_pins -quiet -of_objects $cell -filter "name == RESET_B"]
  if {![llength $reset]} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $reset] -filter "direction == output"]
  if {[llength $driver] && [string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
    incr tied
  } else {
    lappend reset_pins $reset
  }
}

if {$mode eq "shift"} {
  set source [get_ports rst_dsp_n]
  set source_name "port rst_dsp_n"
} elseif {[llength $synchronizer] == 1} {
  set source [get_pins -of_objects $synchronizer -filter "direction == output"]
  set source_name [get_full_name $synchronizer]
} else {
  set source {}
  set source_name "no cell matches $::env(CLOCKS_RESET_SYNC)"
}
set reached [dict create]
set worst 1e9
set worst_pin ""
if {[llength $source] && [llength $reset_pins]} {
  set ends [find_timing_paths -from $source -to $reset_pins -path_delay max \
    -group_path_count [expr {[llength $reset_pins] + 10}] -endpoint_path_count 1]
  foreach end $ends {
    if {[$end check_role] ne "recovery"} {
      continue
    }
    set pin [get_full_name [$end pin]]
    dict set reached $pin 1
    set slack [expr {[$end slack] * 1e9}]
    if {$slack < $worst} {
      set worst $slack
      set worst_pin $pin
    }
  }
}
set missed {}
foreach pin $reset_pins {
  if {![dict exists $reached [get_full_name $pin]]} {
    lappend missed [get_full_name $pin]
  }
}
puts $result [list reset $source_name [llength $reset_pins] $tied [dict size $reached] $worst $worst_pin [lrange $missed 0 4] [llength $missed]]
puts $result [list done]
close $result
exit
