# Floorplan sizes, read by the macro, row and pin scripts and the floorplan check

set tall_macro 118.78
set short_macro 64.36
set delay_width 596.48
set coef_width 236.8
set wide_macro 784.48

# Bands and channels
# The interface band is 90 um deep along the north edge. The trunk channel for
# clk_dsp sits at the middle of the core, and row 1's west pair and rows 2 to
# 4 end at its west side. What rows 2 to 4 leave at the east end is the
# crossbar channel. Band 2 takes the larger share of the height because it
# holds the four correlator lanes and the crossbar staging.
set interface_depth 90.0
set pair_gap 10.0
set trunk_channel 60.0
set back_channel 20.0
set crossbar_channel 230.0
set band2_share 0.6
set macro_halo 8.0
