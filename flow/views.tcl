# Hand-off views of the final layout
# PRX_VIEW picks the part. "layout" extracts the parasitics and writes the
# LEF abstract and the netlist, a mode name writes that mode's SDC, and a
# corner name that corner's Liberty. Each corner gets a session of its own,
# since with several corners loaded a model can take another corner's
# clock-to-output.

source $::env(SCRIPTS_DIR)/load.tcl
set view $::env(PRX_VIEW)
set views $::env(RESULTS_DIR)/views
file mkdir $views
set name $::env(DESIGN_NAME)

# Capacitance spread of each corner against the nominal extraction rules
set spread {slow 1.12 typ 1.0 fast 0.88}

if {$view eq "layout"} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/6_final.odb
  source $::env(PLATFORM_DIR)/setRC.tcl

  write_abstract_lef -bloat_occupied_layers $views/$name.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/$name.v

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
  set ::clock_tree_built 1
  read_sdc constraints/porthole_rx_$view.sdc
  write_sdc -no_timestamp $views/${name}_$view.sdc
} else {
  set ::env(CORNERS) $view
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/6_final.odb
  read_spef $views/${name}_$view.spef
  set ::clock_tree_built 1
  read_sdc constraints/porthole_rx_func.sdc
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -scene $view $views/${name}_$view.lib
}
