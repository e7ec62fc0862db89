# Layout picture of the placed block
# The macros and the registers of each unit in its own colour. Gates are left
# out, since they carry no unit name after flat synthesis.

read_db $::env(RESULTS_DIR)/3_place.odb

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
  save_image -width 780 $::env(PRX_IMAGE)
}

gui::show draw_units false
