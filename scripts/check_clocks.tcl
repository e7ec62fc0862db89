# Clock arrivals and reset release on one database, in one mode at one
# corner. Run by check_clocks.py, which sets the CLOCKS_* variables.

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

# Registers of each clock
# Cells are kept by name and object, since names with brackets do not
# survive a second get_cells.
set register_clocks [dict create]
set register_cells [dict create]
foreach clock [all_clocks] {
  foreach pin [all_registers -clock [get_name $clock] -clock_pins -edge_triggered] {
    if {![dict exists $macro_names [get_full_name $pin]]} {
      set cell [get_cells -of_objects $pin]
      dict lappend register_clocks [get_full_name $cell] [get_name $clock]
      dict set register_cells [get_full_name $cell] $cell
    }
  }
}

# Reset synchronizers
# In function mode a synchronizer's last stage is a flop reset from the port
# whose output meets recovery at other flops. Its earlier stages are the
# port's flops that feed its data input. Shift mode bypasses the
# synchronizers, so its sessions take them from function mode.
set synchronizers [dict create]
if {$mode eq "func"} {
  foreach port $::env(CLOCKS_RESETS) {
    set port_flops {}
    if {[llength [get_ports -quiet $port]]} {
      foreach end [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000 \
          -endpoint_path_count 1] {
        if {[$end check_role] eq "recovery"} {
          lappend port_flops [get_full_name [get_cells -of_objects [$end pin]]]
        }
      }
    }
    set last_stages {}
    foreach flop $port_flops {
      if {![dict exists $register_cells $flop]} {
        continue
      }
      set outputs [get_pins -of_objects [dict get $register_cells $flop] -filter "direction == output"]
      set ends [find_timing_paths -from $outputs -path_delay max -group_path_count 100 -endpoint_path_count 1]
      foreach end $ends {
        if {[$end check_role] eq "recovery" \
            && [get_full_name [get_cells -of_objects [$end pin]]] ni $port_flops} {
          lappend last_stages $flop
          break
        }
      }
    }
    set stages $last_stages
    set grown 1
    while {$grown} {
      set grown 0
      set inputs {}
      foreach flop $stages {
        lappend inputs {*}[get_pins -quiet -of_objects [dict get $register_cells $flop] -filter "name == D"]
      }
      foreach flop $port_flops {
        if {$flop in $stages || ![llength $inputs] || ![dict exists $register_cells $flop]} {
          continue
        }
        set outputs [get_pins -of_objects [dict get $register_cells $flop] -filter "direction == output"]
        if {[llength [find_timing_paths -from $outputs -to $inputs -path_delay max]]} {
          lappend stages $flop
          set grown 1
        }
      }
    }
    dict set synchronizers $port [list $last_stages $stages]
    puts $result [list synchronizer $port $last_stages $stages]
  }
  puts $result [list synchronizers $synchronizers]
} else {
  set synchronizers $::env(CLOCKS_SYNCHRONIZERS)
}
set all_stages [dict create]
dict for {port found} $synchronizers {
  foreach flop [lindex $found 1] {
    dict set all_stages $flop 1
  }
}

# Asynchronous reset and set pins, and whether a tie cell holds them
set flop_resets [dict create]
dict for {flop clocks} $register_clocks {
  set resets {}
  foreach reset [get_pins -quiet -of_objects [dict get $register_cells $flop] -filter "name =~ *SET_B"] {
    set net [get_nets -quiet -of_objects $reset]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set is_tied 0
    if {[llength $driver]} {
      set is_tied [string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]
    }
    lappend resets $reset $is_tied
  }
  if {[llength $resets]} {
    dict set flop_resets $flop $resets
  }
}

# Reset release per domain
# Every reset pin of the domain's flops, unless tied, must be reached from
# the synchronizer in function mode, or from the port through the bypass in
# shift mode, and meet recovery at the next edge of the domain's clock and
# removal at the same edge. The synchronizers' own flops are reset from the
# port and left out.
foreach port $::env(CLOCKS_RESETS) {
  set last_stages [lindex [dict get $synchronizers $port] 0]
  set domain {}
  foreach flop $last_stages {
    foreach clock [dict get $register_clocks $flop] {
      if {$clock ni $domain} {
        lappend domain $clock
      }
    }
  }

  set reset_pins {}
  set tied 0
  dict for {flop resets} $flop_resets {
    set inside 0
    foreach clock [dict get $register_clocks $flop] {
      if {$clock in $domain} {
        set inside 1
      }
    }
    if {!$inside || [dict exists $all_stages $flop]} {
      continue
    }
    foreach {reset is_tied} $resets {
      if {$is_tied} {
        incr tied
      } else {
        lappend reset_pins $reset
      }
    }
  }

  if {$mode eq "shift"} {
    set source [get_ports -quiet $port]
    set source_name "port $port"
  } else {
    set source {}
    foreach flop $last_stages {
      lappend source {*}[get_pins -of_objects [dict get $register_cells $flop] -filter "direction == output"]
    }
    set source_name [join $last_stages ", "]
  }
  set period 0
  foreach clock $domain {
    set period [get_property [get_clocks $clock] period]
  }

  # recovery, and the capture edge counted from the release's edge
  set reached [dict create]
  set worst 1e9
  set worst_pin ""
  set window 0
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
      if {[$end is_path_delay]} {
        set span [expr {([$end data_required_time] + [$end margin]) * 1e9}]
      } else {
        # The required time is the capture edge plus the clock's latency, less
        # the recovery time and the uncertainty, plus the pessimism removed.
        # The last two are far below half a period, so the capture edge is
        # the nearest half period.
        set half [expr {[[$end target_clk] period] / 2}]
        set capture [expr {[$end data_required_time] + [$end margin] - [$end target_clk_delay]}]
        set capture [expr {round($capture / $half) * $half}]
        set launch [lindex [[$end target_clk] waveform] 0]
        set span [expr {($capture - $launch) * 1e9}]
      }
      if {$span > $window} {
        set window $span
      }
    }
  }

  # removal
  set removed [dict create]
  set worst_removal 1e9
  set worst_removal_pin ""
  if {[llength $source] && [llength $reset_pins]} {
    set ends [find_timing_paths -from $source -to $reset_pins -path_delay min \
      -group_path_count [expr {[llength $reset_pins] + 10}] -endpoint_path_count 1]
    foreach end $ends {
      if {[$end check_role] ne "removal"} {
        continue
      }
      set pin [get_full_name [$end pin]]
      dict set removed $pin 1
      set slack [expr {[$end slack] * 1e9}]
      if {$slack < $worst_removal} {
        set worst_removal $slack
        set worst_removal_pin $pin
      }
    }
  }

  set missed {}
  foreach pin $reset_pins {
    if {![dict exists $reached [get_full_name $pin]]} {
      lappend missed [get_full_name $pin]
    }
  }
  puts $result [list release $port $domain $source_name [llength $reset_pins] $tied [dict size $reached] \
    $worst $worst_pin $window $period [dict size $removed] $worst_removal $worst_removal_pin \
    [lrange $missed 0 4] [llength $missed]]
}
puts $result [list done]
close $result
exit
