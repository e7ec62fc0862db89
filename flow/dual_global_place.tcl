# After global placement in the one layout
# The idle handshake under its pins, as in release 1.4. The frame counter
# beside the frame input's compare, which decides each commit and enters the
# increment at its carry-in (16 registers spread over 1 mm in release 1.4).
# The derotator's frame tag beside the derotator's control, which loads it
# through a hold multiplexer (its registers sat across a macro row from
# the control, and the select went round the row through nine buffers in
# runs/onelayout-2.rst). Then scan stitching by location, as in every
# variant.
source [file join [file dirname [info script]] grade_idle_place.tcl]
source [file join [file dirname [info script]] register_cluster.tcl]
register_cluster::move "frame counter" {u_frame_input.frames_committed*$_DFF*} \
  {u_frame_input.frame_base*$_DFF*}
register_cluster::move "frame tag" {u_channelizer.u_derotator.rot_tag*$_DFF*} \
  {u_channelizer.u_derotator.busy$_DFF*}
source [file join [file dirname [info script]] scan_stitch.tcl]
