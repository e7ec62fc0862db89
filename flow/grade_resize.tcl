# Placement repair of the 160 MHz grade: edges held to PRX_FLOW_MAX_SLEW_NS
#
# At 6.25 ns, release 1.3's layout missed setup through drive-1 cells on
# heavily loaded nets: the lane record select into u_correlator.peak_record
# (an inv_1 on 184 fF at a 1.15 ns edge, then five buf_1 in a chain on 90 to
# 160 fF each) and the dsp reset below its synchronizer (buf_1 stages with
# 0.7 to 1.0 ns edges); runs/speed-1.rst reads them. Liberty's own limit lets
# such edges stand, so the flow holds every net to a tenth of the grade's
# period, and the flow's repair_design sizes each driver, or builds a buffer
# tree, for its load. The sign-off SDC keeps Liberty's limits.
set_max_transition $::env(PRX_FLOW_MAX_SLEW_NS) [current_design]
