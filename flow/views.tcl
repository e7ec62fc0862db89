# Hand-off views of the final layout
# PRX_VIEW picks the part. "layout" extracts the parasitics and writes the
# LEF abstract and the netlist, a mode name writes that mode's SDC, and a
# corner name that corner's Liberty. Each corner gets a session of its own,
# since with several corners loaded a model can take another corner's
# clock-to-output. readback_MODE reads the delivered SDC into a fresh
# session with the delivered netlist and compares its timing with the
# session that wrote it. A layout that serves several speed grades writes
# each grade's SDC and Liberty under a suffix of its own (PRX_VIEW_SUFFIX,
# such as _160), with that grade's PRX_DSP_PERIOD_NS.

source $::env(SCRIPTS_DIR)/load.tcl
set view $::env(PRX_VIEW)
set views $::env(RESULTS_DIR)/views
file mkdir $views
set name $::env(DESIGN_NAME)
set suffix ""
if {[info exists ::env(PRX_VIEW_SUFFIX)]} {
  set suffix $::env(PRX_VIEW_SUFFIX)
}

# Capacitance spread of each corner against the nominal extraction rules
set spread {slow 1.12 typ 1.0 fast 0.88}

# Clocks, unconstrained endpoints, and the worst slack from or to each data
# port at each corner, in a form that two sessions can compare line by line
proc timing_summary {} {
  sta::redirect_string_begin
  report_clock_properties
  check_setup -verbose -unconstrained_endpoints
  set text [sta::redirect_string_end]
  set sources {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend sources [get_full_name $pin]
    }
  }
  set paths {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $sources} {
      lappend paths [list [get_full_name $port] -from]
    }
  }
  foreach port [all_outputs] {
    lappend paths [list [get_full_name $port] -to]
  }
  foreach scene [sta::scenes] {
    foreach path [lsort -index 0 $paths] {
      lassign $path port side
      foreach delay {max min} {
        set slack none
        foreach end [find_timing_paths $side [get_ports $port] -path_delay $delay \
                         -scenes $scene -group_path_count 1] {
          set value [sta::time_sta_ui [$end slack]]
          if {$slack eq "none" || $value < $slack} {
            set slack $value
          }
        }
        if {$slack ne "none"} {
          set slack [format %.4f $slack]
        }
        append text "$scene $delay $side $port $slack\n"
      }
    }
  }
  return $text
}

if {$view eq "layout"} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/6_final.odb
  source $::env(PLATFORM_DIR)/setRC.tcl

  write_abstract_lef -bloat_occupied_layers $views/$name.lef

  # Netlist without the cells that connect no signal
  # Antenna diodes are physical-only to the flow, but they load their nets
  # and the SPEF names them, so they stay.
  set removed {}
  foreach master_name [find_physical_only_masters] {
    set signals 0
    foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend removed $master_name
    }
  }
  write_verilog -remove_cells $removed $views/$name.v

  # Parasitics
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/${name}_nominal.spef
  set text [read [set channel [open $views/${name}_nominal.spef]]]
  close $channel
  file delete $views/${name}_nominal.spef
  dict for {corner scale} $spread {
    set channel [open $views/${name}_$corner.spef w]
    puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $channel
  }
} elseif {$view in {func shift}} {
  # Constraints with the port budgets resolved against this tree
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/6_final.odb
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $views/${name}_$corner.spef
  }
  set before [concat [info commands ::*] [namespace children ::]]
  set ::clock_tree_built 1
  read_sdc constraints/porthole_rx_$view.sdc
  set helpers {}
  foreach command [concat [info commands ::*] [namespace children ::]] {
    if {$command ni $before} {
      lappend helpers [namespace tail $command]
    }
  }

  # The constraints source the sign-off's port budget procedures, which a
  # chip team does not have. write_sdc resolves them to numbers with a
  # -reference_pin on a register clock pin of the delivered netlist, and the
  # file is put in place only if no procedure name or source line is left.
  set sdc $views/${name}_$view$suffix.sdc
  write_sdc -no_timestamp $sdc.written
  set channel [open $sdc.written]
  set text [read $channel]
  close $channel
  file delete $sdc.written
  foreach helper $helpers {
    if {[string first $helper $text] >= 0} {
      utl::error FLW 931 "The written $view SDC still names $helper"
    }
  }
  if {[regexp -line {^\s*source\M} $text]} {
    utl::error FLW 932 "The written $view SDC sources a file"
  }
  set channel [open $sdc w]
  if {[info exists ::env(PRX_DSP_PERIOD_NS)]} {
    # A speed grade's SDC names its period; release 1.3's header stays as it was.
    puts $channel "# $name, $view mode, written by flow/views.tcl from constraints/porthole_rx_$view.sdc\
with PRX_DSP_PERIOD_NS = $::env(PRX_DSP_PERIOD_NS) (clk_dsp period in ns)"
  } else {
    puts $channel "# $name, $view mode, written by flow/views.tcl from constraints/porthole_rx_$view.sdc"
  }
  puts $channel "# on the final layout, port delays resolved against its clock trees"
  puts -nonewline $channel $text
  close $channel

  # Timing that the read-back must reproduce
  file mkdir $::env(REPORTS_DIR)
  set channel [open $::env(REPORTS_DIR)/views_timing_$view$suffix.txt w]
  puts -nonewline $channel [timing_summary]
  close $channel
} elseif {[regexp {^readback_(func|shift)$} $view -> mode]} {
  # The delivered netlist, Liberty and SPEF, and no sign-off procedures
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $views/$name.v
  link_design $name
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $views/${name}_$corner.spef
  }
  set sdc $views/${name}_$mode$suffix.sdc
  set failed [catch {read_sdc $sdc} message]

  # Verdict
  # The ORFS run target loses the exit status, so make reads the last line
  # of the report.
  set report [open $::env(REPORTS_DIR)/views_readback_$mode$suffix.rpt w]
  if {$failed} {
    puts $report "$sdc does not read alone: $message"
    puts $report FAIL
    close $report
    utl::error FLW 933 "$sdc does not read alone: $message"
  }
  set channel [open $::env(REPORTS_DIR)/views_timing_$mode$suffix.txt]
  set expected [split [read $channel] "\n"]
  close $channel
  set found [split [timing_summary] "\n"]
  set channel [open $::env(REPORTS_DIR)/views_readback_$mode$suffix.txt w]
  puts -nonewline $channel [join $found "\n"]
  close $channel
  set differences 0
  foreach line $expected {
    if {$line ni $found} {
      puts $report "missing: $line"
      incr differences
    }
  }
  foreach line $found {
    if {$line ni $expected} {
      puts $report "new: $line"
      incr differences
    }
  }
  puts $report "$sdc: [llength $expected] lines of timing compared, $differences differ"

  # The constraints as this session holds them, against the delivered file
  write_sdc -no_timestamp $::env(REPORTS_DIR)/views_readback_$mode$suffix.sdc
  set channel [open $::env(REPORTS_DIR)/views_readback_$mode$suffix.sdc]
  set again [split [read $channel] "\n"]
  close $channel
  set channel [open $sdc]
  set delivered [lrange [split [read $channel] "\n"] 2 end]
  close $channel
  if {$again ne $delivered} {
    puts $report "$sdc: written again from this session, it differs (views_readback_$mode$suffix.sdc)"
    incr differences
  } else {
    puts $report "$sdc: written again from this session, it is the same"
  }
  puts $report [expr {$differences == 0 && [llength $expected] > 1 ? "PASS" : "FAIL"}]
  close $report
} else {
  set ::env(CORNERS) $view
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/6_final.odb
  read_spef $views/${name}_$view.spef
  set ::clock_tree_built 1
  read_sdc constraints/porthole_rx_func.sdc
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -scene $view $views/${name}_$view$suffix.lib
}
