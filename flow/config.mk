# porthole_rx on IHP SG13G2, ORFS design configuration

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = porthole_rx
export DESIGN_NICKNAME = porthole_rx

export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/porthole_rx_func.sdc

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
export ABC_CLOCK_PERIOD_IN_PS = 7143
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
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = flow/detail_place.tcl

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = flow/global_route.tcl

# Machine
export NUM_CORES ?= 4
export OR_SEED = 7
