# porthole_rx, one layout for both speed grades (release 1.5)
# The layout is built, repaired and closed at 160 MHz (clk_dsp 6.25 ns) and
# signed off unchanged at both 6.25 and 7.143 ns. Everything not set below
# is release 1.3's configuration.
include flow/config.mk

# Grade
export PRX_GRADE = 160
export PRX_DSP_PERIOD_NS = 6.25

# Synthesis
# The area script maps the butterfly's and the frame counter's adders as
# ripple chains (release 1.4's worst path spends 3.0 ns in one), and ABC's
# delay target reaches neither script, since neither has a {D} in it. The
# speed script maps for delay first and recovers area after.
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 6250

# Edges held to a tenth of the period from placement repair on
# (flow/grade_resize.tcl and flow/post_cts.tcl), as in release 1.4
export PRX_FLOW_MAX_SLEW_NS = 0.6
export PRE_RESIZE_TCL = flow/grade_resize.tcl
export POST_GLOBAL_PLACE_TCL = flow/grade_global_place.tcl

# Clock tree
# The SRAM clocks lead the latest clk_dsp register by at most 0.5 ns, so
# clk_dsp's skew with the SRAM clock pins counted stays under 0.6 ns in
# both grades and the SRAM read paths keep their lead.
export PRX_SRAM_LEAD_NS = 0.5
export PRX_LEAF_DISTANCE_UM = 150

# Global route
# The repair on the router's wires sizes and swaps but inserts no buffer:
# its buffering strung release 1.4's ten-buffer chain on the butterfly's
# worst path (flow/dual_global_route.tcl). Chains are counted after the
# tree and after global route (flow/buffer_chains.tcl).
export PRE_GLOBAL_ROUTE_TCL = flow/dual_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/dual_post_global_route.tcl
export POST_CTS_TCL = flow/dual_post_cts.tcl
export PRX_GRT_SETUP_MARGIN = 0.25

# Post-route ECO
export PRX_ECO_SRAM_SLEW_NS = 0.565
