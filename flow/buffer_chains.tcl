# Single-load buffer chains near the worst setup slack
# A chain is three or more buffers in a row on one path, each driving
# exactly one pin. Every setup endpoint within the window of the worst
# slack is followed back along its worst path at the slow corner, and each
# chain is counted once, however many paths share it.
namespace eval buffer_chains {
  proc single_load {pin} {
    set net [get_nets -of_objects $pin]
    if {$net eq ""} {
      return 0
    }
    return [expr {[llength [get_pins -of_objects $net -filter "direction == input"]] \
      + [llength [get_ports -of_objects $net -filter "direction == output"]] == 1}]
  }

  proc chains {path} {
    set found {}
    set run {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set instance [$pin instance]
      set cell [get_name [get_lib_cells -of_objects $instance]]
      if {[string match sg13g2_buf_* $cell] && [single_load $pin]} {
        lappend run [list [get_full_name $instance] $cell]
        continue
      }
      if {[llength $run] >= 3} {
        lappend found $run
      }
      set run {}
    }
    if {[llength $run] >= 3} {
      lappend found $run
    }
    return $found
  }

  # Writes the table to file and returns the count
  proc report {window file {label ""}} {
    set worst [sta::worst_slack -max -corner slow]
    set seen [dict create]
    set paths 0
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max [expr {$worst + $window}] \
        -group_path_count 1000000 -endpoint_path_count 1] {
      incr paths
      set slack [get_property $path slack]
      foreach run [chains $path] {
        set key [lindex $run 0 0]
        if {![dict exists $seen $key] || $slack < [lindex [dict get $seen $key] 0]} {
          dict set seen $key [list $slack [get_full_name [get_property $path endpoint]] $run]
        }
      }
    }
    set channel [open $file w]
    puts $channel [format "%s worst setup slack %.3f ns, window %.2f ns, %d endpoints, chains %d" \
      $label $worst $window $paths [dict size $seen]]
    dict for {key entry} $seen {
      lassign $entry slack endpoint run
      set names [lmap element $run {lindex $element 0}]
      puts $channel [format "%.3f %d %s -> %s" $slack [llength $run] [join $names " "] $endpoint]
    }
    close $channel
    utl::info FLW 975 [format "%s buffer chains within %.2f ns of %.3f ns: %d" $label $window $worst \
      [dict size $seen]]
    return [dict size $seen]
  }
}
