# porthole_rx, one layout for both speed grades (release 1.5)
# The layout is built, repaired and closed at 160 MHz (clk_dsp 6.25 ns) and
# signed off unchanged at both 6.25 and 7.143 ns. Everything not set below
# is release 1.3's configuration.
include flow/config.mk

# Grade
export PRX_GRADE = 160
export PRX_DSP_PERIOD_NS = 6.25

# Synthesis
# Arithmetic is mapped as prefix adders and Booth multipliers, each operator
# wrapped in a module of its own so that ABC keeps its structure: Yosys's
# Han-Carlson adder and Booth encoding, mapped with the flow's delay script
# for wrapped operators (SYNTH_WRAPPED_OPERATORS, in the helper variant
# dual_ops). The flow's own synthesis flattens everything into ABC's area
# script, which maps the butterfly's saturating add as an 18-bit ripple
# (4.3 ns at global route in runs/onelayout-2.rst) and the frame counter's
# increment the same way. The wrapped netlist is flattened
# (flow/flatten_netlist.tcl, make dual-netlist) and the layout variants read
# it as a finished netlist.
export ABC_CLOCK_PERIOD_IN_PS = 6250
ifeq ($(FLOW_VARIANT),dual_ops)
export SYNTH_WRAPPED_OPERATORS = 1
else
export SYNTH_NETLIST_FILES = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/dual_ops/1_2_flat.v
endif

# Edges held to a tenth of the period from placement repair on
# (flow/grade_resize.tcl and flow/post_cts.tcl), as in release 1.4
export PRX_FLOW_MAX_SLEW_NS = 0.6
export PRE_RESIZE_TCL = flow/grade_resize.tcl
# The idle handshake under its pins, as in release 1.4, and the frame
# counter and the derotator's frame tag beside their control
# (flow/dual_global_place.tcl, flow/register_cluster.tcl)
export POST_GLOBAL_PLACE_TCL = flow/dual_global_place.tcl

# Clock tree
# The SRAM clocks lead the latest clk_dsp register by at most 0.55 ns, so
# clk_dsp's skew with the SRAM clock pins counted stays under 0.6 ns in
# both grades and the SRAM read paths keep their lead.
export PRX_SRAM_LEAD_NS = 0.55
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
# SRAM input edges as in release 1.4.
export PRX_ECO_SRAM_SLEW_NS = 0.565
# A register clock pin over 0.2 ns at the slow corner takes the nearest
# leaf of its tree (two ring registers 500 um from theirs read 324 ps at
# the typical corner in the first release run; sign-off allows 150).
export PRX_ECO_CLOCK_SLEW_NS = 0.2
# A clk_dsp clock gate whose registers come more than 0.57 ns after the
# clock's earliest sink loses delay buffers from the chain in front of it
# (the event FIFO's word gates read 0.620 ns of skew in run 3; the target is
# 0.6 ns with the SRAM clock pins counted).
export PRX_ECO_SKEW_NS = 0.57
