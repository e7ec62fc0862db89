# Layout picture of the placed or routed block
# The macros and the registers of each unit in its own colour. Gates are left
# out, since they carry no unit name after flat synthesis. PRX_DB names the
# stage's database; a routed one also shows the clock nets' wiring.

set ::stage [expr {[info exists ::env(PRX_DB)] ? $::env(PRX_DB) : "3_place"}]
read_db $::env(RESULTS_DIR)/$::stage.odb

proc draw_units {} {
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  set units {
    {u_correlator.g_lane*}
    {u_correlator.u_crossbar* u_correlator.u_stag*}
    {u_channelizer.u_fir*}
    {u_channelizer.u_fft*}
    {u_channelizer.u_derotator*}
    {u_capture* u_input_fifo* u_frame_input*}
    {u_events* u_event_fifo* u_axis_out*}
    {u_ring* u_config* u_clock_reset* u_busy_monitor*}
  }
  set group 0
  foreach patterns $units {
    foreach pattern $patterns {
      select -type Inst -name $pattern -highlight $group
    }
    incr group
  }
  set width 780
  if {$::stage ne "3_place"} {
    # The wiring compresses poorly, so the picture is narrower.
    set width 640
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
      gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/Clock" visible true
  }
  save_image -width $width $::env(PRX_IMAGE)
}

gui::show draw_units false
