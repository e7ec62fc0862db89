# porthole_rx on IHP SG13G2, ORFS design configuration

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = porthole_rx
export DESIGN_NICKNAME = porthole_rx

export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/porthole_rx_func.sdc

# Speed grade
# Variants named grade160* build the 160 MHz grade (release 1.4): clk_dsp at
# 6.25 ns in synthesis and in the SDC, which reads PRX_DSP_PERIOD_NS, and the
# grade's own repair steps below. Every other variant builds the 140 MHz
# grade of releases 1.0 to 1.3 exactly as before.
ifneq ($(filter grade160%,$(FLOW_VARIANT)),)
export PRX_GRADE = 160
export PRX_DSP_PERIOD_NS = 6.25
else
export PRX_GRADE = 140
endif

# Macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES = RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
             RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Corners
# Synthesis maps against the slow corner, where clk_dsp has to close.
export CORNERS = slow fast
export LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# Synthesis
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
ifeq ($(PRX_GRADE),160)
export ABC_CLOCK_PERIOD_IN_PS = 6250
else
export ABC_CLOCK_PERIOD_IN_PS = 7143
endif

# The 160 MHz grade holds every net's edge to a tenth of its period, from
# placement repair on (flow/grade_resize.tcl, again after the tree in
# flow/post_cts.tcl; the SDC written from then on carries it to routing).
ifeq ($(PRX_GRADE),160)
export PRX_FLOW_MAX_SLEW_NS = 0.6
export PRE_RESIZE_TCL = flow/grade_resize.tcl
endif

# The 160 MHz grade moves the idle handshake's logic under its pins after
# global placement (flow/grade_idle_place.tcl). After the tree it moves each
# clock leaf buffer standing more than PRX_LEAF_DISTANCE_UM from its
# registers to them (flow/clock_leaves.tcl), and clocks each SRAM at most
# PRX_SRAM_LEAD_NS before the latest clk_dsp register
# (flow/grade_sram_clock.tcl), so that clk_dsp's skew with the SRAMs
# counted stays within the grade's 0.6 ns once routed.
ifeq ($(PRX_GRADE),160)
export PRX_SRAM_LEAD_NS = 0.45
export PRX_LEAF_DISTANCE_UM = 150
# The grade's post-route ECO sizes up the driver of any SRAM input whose
# edge at the slow corner is over this (the macros' limit is 0.5952 ns).
export PRX_ECO_SRAM_SLEW_NS = 0.565
endif
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# Die and core are derived in "porthole_rx floorplan", section Size: 52% of
# the core holds cells and macros, and the die is 1.6 times as wide as tall.
export DIE_AREA ?= 0 0 2298.24 1436.40
export CORE_AREA ?= 10.08 11.34 2288.16 1425.06
export MAKE_TRACKS = flow/tracks.tcl
export FASTROUTE_TCL = flow/fastroute.tcl

# Pins are placed by the floorplan's footprint hook, so the flow's own pin
# placer is skipped and the order stays. The pad views that a footprint would
# load are kept out.
export FOOTPRINT_TCL = flow/pins.tcl
export LOAD_ADDITIONAL_FILES = 0

export SKIP_REPAIR_TIE_FANOUT = 1
export POST_FLOORPLAN_TCL = flow/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/floorplan.tcl
export TAPCELL_TCL = flow/rows.tcl
export PDN_TCL = flow/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
ifeq ($(PRX_GRADE),160)
export POST_GLOBAL_PLACE_TCL = flow/grade_global_place.tcl
else
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
endif
export POST_DETAIL_PLACE_TCL = flow/detail_place.tcl

# Clock tree
# Liberty's fanout limit of 8 binds the tree too, so leaf clusters hold 8
# sinks at most. The trunk and branches get a buffer every 200 um: a buffer
# costs 0.1 ns here and 200 um of wire a few ps, and at 100 um the deepest
# gated registers were clocked 0.45 ns later (3.50 against 3.05 ns at the
# slow corner, placement parasitics). CTS_ARGS replaces
# the flow's own arguments, so they are repeated. Dummy loads are left out:
# they did not change the latencies here and cost 578 cells.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -dont_use_dummy_load

# clk_dsp gets a trunk down the middle channel and two taps in each band
# before the tree, and the tree builder grows a tree from each tap, each
# clock gate and each other clock's root (flow/clock_trunk.tcl). The taps
# are balanced after the tree (flow/clock_taps.tcl).
export PRE_CTS_TCL = flow/clock_trunk.tcl

# The tree is balanced and timing repaired in the step's own hook, after the
# SDC has been read against the built tree; ORFS unsets SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/post_cts.tcl
export PRX_FLOW_SDC = $(SDC_FILE)
# Repair after the tree works on placement parasitics, and at global route
# the same tree read 1.0 ns worse in setup, so setup is repaired with room for
# that. Hold keeps a margin of 0.1 ns: at 0.2 nearly every scan path
# qualified and took 7,978 delay cells (12% of the block's cells). What the
# routed tree moves is repaired at global route.
export SETUP_SLACK_MARGIN = 0.5
export HOLD_SLACK_MARGIN = 0.1

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/post_global_route.tcl
# Nets from band 1 to band 2 run round the macros of rows 2 and 3, 500 um
# or more beyond what placement estimates, and the weak buffers that
# placement gave them missed setup by 1 ns at global route. The flow's
# repair at global route, on the router's wires, mends them.
export SKIP_INCREMENTAL_REPAIR = 0

# Finishing
# Plain fill only: the decap cells break Metal1 spacing (M1.b).
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Machine
# The flow's metrics take a minute or two a stage here, and the runs keep
# their own reports.
export SKIP_REPORT_METRICS = 1
export NUM_CORES ?= 4
export OR_SEED = 7
