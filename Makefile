# porthole_rx build

FLOW_HOME ?= /opt/orfs/flow
VARIANT ?= base
WORK = build/orfs
RESULTS = $(WORK)/results/ihp-sg13g2/porthole_rx/$(VARIANT)
REPORTS = $(WORK)/reports/ihp-sg13g2/porthole_rx/$(VARIANT)

# Base layers
# Release 1.3 is a metal-only ECO on release 1.2's layout, so the flow still
# builds the base from release 1.2's RTL: rtl/ with the files of
# eco/release-1.2/rtl in place of their release 1.3 versions. The variant
# rtl_1_3 synthesizes rtl/ alone, for the ECO's equivalence proof.
BASE_RTL = $(wildcard eco/release-1.2/rtl/*.sv)
BASE_VERILOG = $(sort $(filter-out $(addprefix rtl/,$(notdir $(BASE_RTL))),$(wildcard rtl/*.sv)) $(BASE_RTL))
# The 160 MHz grade (variants grade160*, release 1.4) is built from release
# 1.3's RTL, rtl/ alone.
# Release 1.5's one layout (variants dual*) is built from it too, with a
# configuration of its own, flow/dual.mk.
variant_verilog = $(if $(filter rtl_1_3 grade160% dual%,$(1)),$(sort $(wildcard rtl/*.sv)),$(BASE_VERILOG))
variant_config = $(if $(filter dual%,$(1)),flow/dual.mk,flow/config.mk)
FLOW_VERILOG = $(call variant_verilog,$(VARIANT))
# Variants closed at 6.25 ns, whose post-route ECO also repairs setup
FAST_VARIANTS = grade160% dual%

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(call variant_config,$(VARIANT)) WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) \
	VERILOG_FILES="$(FLOW_VERILOG)"

.PHONY: synth floorplan place cts route final eco check-eco-faults views signoff check-place report-place \
	report-cts report-route picture picture-routed check-floorplan check-floorplan-fault \
	ci-flow clean-flow

# Flow stages
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place: $(if $(filter dual%,$(VARIANT)),dual-synth)
	$(ORFS) place

# The one layout's variants take the netlist of make dual-netlist. With a
# finished netlist the flow's synthesis steps only copy it, with its own
# date, and leave no canonical RTLIL, so each later call of the flow would
# synthesize and place again. The RTLIL's place is held by an empty file,
# and the copy is dated after it.
.PHONY: dual-synth
dual-synth:
	@test -s $(DUAL_OPS_RESULTS)/1_2_flat.v || $(MAKE) --no-print-directory dual-netlist
	@if [ ! -f $(RESULTS)/1_2_yosys.v ]; then \
		$(ORFS) $(RESULTS)/1_2_yosys.v && touch $(RESULTS)/1_1_yosys_canonicalize.rtlil && \
		touch $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc; \
	fi

cts: place
	$(ORFS) cts

# Routing runs on 8 threads, whatever NUM_CORES says elsewhere.
route: cts
	$(ORFS) route NUM_CORES=8

final: route
	$(ORFS) final

# Hold ECO on the routed layout, into a variant of its own (VARIANT_eco)
# Every SRAM input is timed in both modes on the extracted layout, each one
# under ECO_HOLD_NS of hold slack at the fast corner gets a delay cell beside
# its pin (flow/eco.tcl), and the flow's report and GDS steps finish the
# database. The inputs are timed again, and where the rerouting has taken
# an input under ECO_HOLD_NS, a second round repairs it on the first one's
# database. The result is held to 30 ps of hold and to setup
# (scripts/check_eco.py). ECO_HOLD_NS keeps twice that bar in hand. In the
# 160 MHz grade the first round also sizes up cells for setup (ECO_SETUP_NS)
# and routes again every net that the start's extraction found open
# (scripts/spef_opens.py), and the result must have no open net.
ECO_VARIANT = $(VARIANT)_eco
ECO_RESULTS = $(WORK)/results/ihp-sg13g2/porthole_rx/$(ECO_VARIANT)
ECO_REPORTS = $(WORK)/reports/ihp-sg13g2/porthole_rx/$(ECO_VARIANT)
ECO_HOLD_NS = 0.060
# The 160 MHz grade's first round also sizes up cells on paths under this
# setup slack (flow/eco.tcl); release 1.3's ECO repairs hold alone. The one
# layout keeps its hand-off margin of 0.1 ns with 50 ps over it.
ECO_SETUP_NS = $(if $(filter dual%,$(VARIANT)),0.150,0.050)
ECO_DELAY_CELL = sg13g2_dlygate4sd1_1
# The one layout's ECO also repairs hold at register inputs under this bar
# (flow/eco.tcl), since its clock pin moves change register arrivals.
ECO_REGISTER_HOLD_NS = $(if $(filter dual%,$(VARIANT)),0.030)
ECO_REGISTER_ARGS = $(if $(ECO_REGISTER_HOLD_NS),PRX_ECO_REGISTER_HOLD_NS=$(ECO_REGISTER_HOLD_NS))
ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(call variant_config,$(ECO_VARIANT)) WORK_HOME=$(WORK) FLOW_VARIANT=$(ECO_VARIANT) \
	VERILOG_FILES="$(call variant_verilog,$(ECO_VARIANT))"
.PHONY: eco-slack eco-round check-eco picture-eco
eco: final
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	$(MAKE) --no-print-directory eco-slack ECO_DB=$(RESULTS)/6_final.odb ECO_TAG=before
	$(MAKE) --no-print-directory eco-round ECO_ROUND=1 ECO_FROM=$(RESULTS)/6_final.odb ECO_TABLES=before
	@if awk -v bar=$(ECO_HOLD_NS) '$$2 < bar' $(ECO_REPORTS)/sram_after_*.tsv | grep -q . $(if $(ECO_REGISTER_HOLD_NS),|| \
		awk -v bar=$(ECO_REGISTER_HOLD_NS) '$$2 < bar' $(ECO_REPORTS)/registers_after_*.tsv | grep -q .); then \
		cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_round_1.odb; \
		for mode in func shift; do \
			mv $(ECO_REPORTS)/sram_after_$$mode.tsv $(ECO_REPORTS)/sram_round_1_$$mode.tsv; \
			$(if $(ECO_REGISTER_HOLD_NS),mv $(ECO_REPORTS)/registers_after_$$mode.tsv $(ECO_REPORTS)/registers_round_1_$$mode.tsv;) \
		done; \
		$(MAKE) --no-print-directory eco-round ECO_ROUND=2 ECO_FROM=$(ECO_RESULTS)/eco_round_1.odb \
			ECO_TABLES=round_1 || exit 1; \
	fi
	$(MAKE) --no-print-directory check-eco
	$(if $(filter $(FAST_VARIANTS),$(VARIANT)),python3 scripts/spef_opens.py \
		$(ECO_REPORTS)/sram_after_func_nominal.spef --out $(ECO_REPORTS)/opens_after.txt && \
		test ! -s $(ECO_REPORTS)/opens_after.txt)

# One round: repair, finish the database and time the SRAM inputs again
eco-round:
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.odb
	$(if $(filter $(FAST_VARIANTS),$(VARIANT)),python3 scripts/spef_opens.py \
		$(ECO_REPORTS)/sram_$(if $(filter round_1,$(ECO_TABLES)),after,$(ECO_TABLES))_func_nominal.spef \
		--out $(ECO_REPORTS)/opens_$(ECO_ROUND).txt)
	$(ORFS_ECO) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=eco_$(ECO_ROUND) PRX_ECO_FROM=$(ECO_FROM) \
		PRX_ECO_TABLES="$(ECO_REPORTS)/sram_$(ECO_TABLES)_func.tsv $(ECO_REPORTS)/sram_$(ECO_TABLES)_shift.tsv" \
		PRX_ECO_ROUND=$(ECO_ROUND) PRX_ECO_HOLD_NS=$(ECO_HOLD_NS) PRX_ECO_DELAY_CELL=$(ECO_DELAY_CELL) \
		$(if $(ECO_REGISTER_HOLD_NS),$(ECO_REGISTER_ARGS) PRX_ECO_REGISTER_TABLES="$(ECO_REPORTS)/registers_$(ECO_TABLES)_func.tsv \
		$(ECO_REPORTS)/registers_$(ECO_TABLES)_shift.tsv") \
		$(if $(filter $(FAST_VARIANTS),$(VARIANT)),PRX_ECO_SETUP_NS=$(ECO_SETUP_NS) \
		PRX_ECO_OPENS=$(ECO_REPORTS)/opens_$(ECO_ROUND).txt) NUM_CORES=8 > /dev/null
	@cat $(ECO_REPORTS)/eco_$(ECO_ROUND).rpt || { echo "eco: no report of round $(ECO_ROUND)"; exit 1; }
	@test -f $(ECO_RESULTS)/6_1_fill.odb || { echo "eco: round $(ECO_ROUND) wrote no database"; exit 1; }
	$(ORFS_ECO) do-6_report do-gds
	@test -f $(ECO_RESULTS)/6_final.odb || { echo "eco: the report step wrote no 6_final.odb"; exit 1; }
	$(MAKE) --no-print-directory eco-slack ECO_DB=$(ECO_RESULTS)/6_final.odb ECO_TAG=after

# SRAM input slack of one database in both modes, side by side
eco-slack:
	@rm -f $(ECO_REPORTS)/sram_$(ECO_TAG)_func.tsv $(ECO_REPORTS)/sram_$(ECO_TAG)_shift.tsv \
		$(ECO_REPORTS)/registers_$(ECO_TAG)_func.tsv $(ECO_REPORTS)/registers_$(ECO_TAG)_shift.tsv
	@for mode in func shift; do \
		$(ORFS_ECO) run RUN_SCRIPT=flow/eco_slack.tcl RUN_LOG_NAME_STEM=eco_slack_$(ECO_TAG)_$$mode \
			PRX_ECO_DB=$(ECO_DB) PRX_MODE=$$mode PRX_ECO_TABLE=$(ECO_REPORTS)/sram_$(ECO_TAG)_$$mode.tsv \
			$(if $(ECO_REGISTER_HOLD_NS),$(ECO_REGISTER_ARGS) PRX_ECO_REGISTER_TABLE=$(ECO_REPORTS)/registers_$(ECO_TAG)_$$mode.tsv) \
			> /dev/null & \
	done; wait
	@for mode in func shift; do \
		test -s $(ECO_REPORTS)/sram_$(ECO_TAG)_$$mode.tsv || \
			{ echo "eco: no SRAM input table for $(ECO_TAG) in $$mode mode"; exit 1; }; \
		$(if $(ECO_REGISTER_HOLD_NS),test -f $(ECO_REPORTS)/registers_$(ECO_TAG)_$$mode.tsv || \
			{ echo "eco: no register input table for $(ECO_TAG) in $$mode mode"; exit 1; };) \
	done

picture-eco:
	$(ORFS_ECO) run RUN_SCRIPT=flow/save_image.tcl RUN_LOG_NAME_STEM=save_image_routed \
		PRX_IMAGE=runs/routed_$(ECO_VARIANT).png PRX_DB=6_final QT_QPA_PLATFORM=offscreen > /dev/null
	@ls -l runs/routed_$(ECO_VARIANT).png

check-eco:
	python3 scripts/check_eco.py --tables $(ECO_REPORTS)

check-eco-faults:
	python3 tests/faults/eco_faults.py --tables $(ECO_REPORTS) --work build/checks/faults/eco

# Metal-only functional ECO on the hold ECO's database, into a variant of
# its own (VARIANT_eco_metal). flow/metal_eco.tcl rewires spare cells and
# routes only the changed nets, the flow's report and GDS steps finish the
# database, and the new paths and every SRAM input are timed on it. The
# SRAM inputs are held to the hold ECO's bar against its database.
METAL_VARIANT = $(ECO_VARIANT)_metal
METAL_RESULTS = $(WORK)/results/ihp-sg13g2/porthole_rx/$(METAL_VARIANT)
METAL_REPORTS = $(WORK)/reports/ihp-sg13g2/porthole_rx/$(METAL_VARIANT)
METAL_FROM = $(ECO_RESULTS)/6_final.odb
ORFS_METAL = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=$(METAL_VARIANT) VERILOG_FILES="$(BASE_VERILOG)"
.PHONY: metal-eco metal-timing synth-rtl picture-metal check-base check-masks
metal-eco:
	@test -f $(METAL_FROM) || $(MAKE) --no-print-directory eco
	rm -rf $(METAL_RESULTS) $(METAL_REPORTS)
	mkdir -p $(METAL_RESULTS) $(METAL_REPORTS)
	$(ORFS_METAL) run RUN_SCRIPT=flow/metal_eco.tcl RUN_LOG_NAME_STEM=metal_eco PRX_METAL_FROM=$(METAL_FROM) \
		NUM_CORES=8 > /dev/null
	@cat $(METAL_REPORTS)/metal_eco.rpt || { echo "metal-eco: no patch report"; exit 1; }
	@test -f $(METAL_RESULTS)/6_1_fill.odb || { echo "metal-eco: no database written"; exit 1; }
	$(ORFS_METAL) do-6_report do-gds
	@test -f $(METAL_RESULTS)/6_final.odb || { echo "metal-eco: the report step wrote no 6_final.odb"; exit 1; }
	$(MAKE) --no-print-directory metal-timing

# The patched nets' worst paths in both modes at both corners, and every
# SRAM input against the hold ECO's database
metal-timing:
	@rm -f $(METAL_REPORTS)/metal_paths_* $(METAL_REPORTS)/sram_*
	@for mode in func shift; do \
		$(ORFS_METAL) run RUN_SCRIPT=flow/metal_eco_timing.tcl RUN_LOG_NAME_STEM=metal_timing_$$mode \
			PRX_MODE=$$mode > /dev/null & \
	done; wait
	@for mode in func shift; do \
		test -s $(METAL_REPORTS)/metal_paths_$$mode.txt || \
			{ echo "metal-eco: no path table for $$mode mode"; exit 1; }; \
		cat $(METAL_REPORTS)/metal_paths_$$mode.txt; \
		cp $(ECO_REPORTS)/sram_after_$$mode.tsv $(METAL_REPORTS)/sram_before_$$mode.tsv || exit 1; \
	done
	python3 scripts/check_eco.py --tables $(METAL_REPORTS)

# The masks that release 1.3 changes: its GDS against the hold ECO's, layer
# by layer. Only routing metals and their vias may differ.
check-masks:
	python3 scripts/gds_masks.py --before $(ECO_RESULTS)/6_final.gds --after $(METAL_RESULTS)/6_final.gds \
		| tee $(METAL_REPORTS)/masks.txt
	@tail -n 1 $(METAL_REPORTS)/masks.txt | grep -qx "MASKS PASS"

picture-metal:
	$(ORFS_METAL) run RUN_SCRIPT=flow/save_image.tcl RUN_LOG_NAME_STEM=save_image_routed \
		PRX_IMAGE=runs/routed_$(METAL_VARIANT).png PRX_DB=6_final QT_QPA_PLATFORM=offscreen > /dev/null
	@ls -l runs/routed_$(METAL_VARIANT).png

# Release 1.3's RTL alone, the netlist that the metal ECO is proved against
synth-rtl:
	$(MAKE) --no-print-directory synth VARIANT=rtl_1_3

# Checks on the placed design
# ORFS's run target pipes through tee and loses the exit status, so each check
# writes its verdict to a report and make reads that.
check-place: place
	@for mode in func shift; do \
		rm -f $(REPORTS)/check_place_$$mode.rpt; \
		$(ORFS) run RUN_SCRIPT=flow/check_place.tcl RUN_LOG_NAME_STEM=check_place_$$mode \
			PRX_MODE=$$mode > /dev/null; \
		cat $(REPORTS)/check_place_$$mode.rpt 2> /dev/null; \
		tail -n 1 $(REPORTS)/check_place_$$mode.rpt 2> /dev/null | grep -qx PASS || exit 1; \
	done

report-place: place
	@for mode in func shift; do \
		$(ORFS) run RUN_SCRIPT=flow/report_place.tcl RUN_LOG_NAME_STEM=report_place_$$mode \
			PRX_MODE=$$mode > /dev/null; \
	done
	@cat $(REPORTS)/placed_timing_func.rpt
	@head -n 3 $(REPORTS)/placed_timing_shift.rpt

picture: place
	$(ORFS) run RUN_SCRIPT=flow/save_image.tcl RUN_LOG_NAME_STEM=save_image \
		PRX_IMAGE=runs/placed_$(VARIANT).png QT_QPA_PLATFORM=offscreen > /dev/null
	@ls -l runs/placed_$(VARIANT).png

# Timing of the later stages in both modes, at both corners
report-cts: cts
	@for mode in func shift; do \
		$(ORFS) run RUN_SCRIPT=flow/report_stage.tcl RUN_LOG_NAME_STEM=report_cts_$$mode \
			PRX_STAGE=4_cts PRX_MODE=$$mode > /dev/null; \
		cat $(REPORTS)/4_cts_timing_$$mode.rpt; \
	done

report-route: final
	@for mode in func shift; do \
		$(ORFS) run RUN_SCRIPT=flow/report_stage.tcl RUN_LOG_NAME_STEM=report_final_$$mode \
			PRX_STAGE=6_final PRX_MODE=$$mode > /dev/null; \
		cat $(REPORTS)/6_final_timing_$$mode.rpt; \
	done

picture-routed: final
	$(ORFS) run RUN_SCRIPT=flow/save_image.tcl RUN_LOG_NAME_STEM=save_image_routed \
		PRX_IMAGE=runs/routed_$(VARIANT).png PRX_DB=6_final QT_QPA_PLATFORM=offscreen > /dev/null
	@ls -l runs/routed_$(VARIANT).png

# Hand-off views: GDS, LEF abstract, netlist, SPEF and Liberty for each
# corner, SDC for each mode, and the pin order, all from a signed-off
# database: release 1.5's one layout by default (its post-route ECO,
# dual_eco), or VIEWS_VARIANT=base_eco_metal for release 1.3 (make
# views-1.3), grade160_eco for release 1.4 (make views-1.4), base_eco for
# release 1.2. The one layout writes the SDC and Liberty of each grade
# under the grade's suffix (_160 and _140), timed at its clk_dsp period,
# and one GDS, LEF, netlist and SPEF for both. Every Liberty file comes
# from a session that loads its corner alone. Each SDC is read back into a
# fresh session with the delivered netlist and must time exactly as the
# session that wrote it, and the pin order is checked against the
# interface. The database is built first where it is missing.
VIEWS_VARIANT ?= $(DUAL_ECO_VARIANT)
VIEWS_RESULTS = $(WORK)/results/ihp-sg13g2/porthole_rx/$(VIEWS_VARIANT)
VIEWS_REPORTS = $(WORK)/reports/ihp-sg13g2/porthole_rx/$(VIEWS_VARIANT)
VIEWS = $(VIEWS_RESULTS)/views
# suffix:period of each grade's SDC and Liberty; ":" writes one set at the
# variant's own period
VIEWS_GRADES = $(if $(filter dual%,$(VIEWS_VARIANT)),_160:6.25 _140:7.143,:)
ORFS_VIEWS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(call variant_config,$(VIEWS_VARIANT)) WORK_HOME=$(WORK) FLOW_VARIANT=$(VIEWS_VARIANT) \
	VERILOG_FILES="$(call variant_verilog,$(VIEWS_VARIANT))"
.PHONY: views-1.3 views-1.4
views:
	@test -f $(VIEWS_RESULTS)/6_final.odb || $(MAKE) --no-print-directory \
		$(if $(filter dual%,$(VIEWS_VARIANT)),eco VARIANT=$(DUAL_VARIANT),$(if $(filter $(ECO_VARIANT),$(VIEWS_VARIANT)),eco,metal-eco))
	@rm -rf $(VIEWS) $(VIEWS_REPORTS)/views_*
	@$(ORFS_VIEWS) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=views_layout PRX_VIEW=layout > /dev/null
	@test -s $(VIEWS)/porthole_rx.lef || { echo "views: $(VIEWS)/porthole_rx.lef was not written"; exit 1; }
	@for grade in $(VIEWS_GRADES); do \
		suffix=$${grade%%:*}; period=$${grade#*:}; \
		for view in func:sdc shift:sdc slow:lib typ:lib fast:lib; do \
			name=$${view%:*}; \
			file=$(VIEWS)/porthole_rx_$$name$$suffix.$${view#*:}; \
			$(ORFS_VIEWS) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=views_$$name$$suffix \
				PRX_VIEW=$$name PRX_VIEW_SUFFIX=$$suffix $${period:+PRX_DSP_PERIOD_NS=$$period} > /dev/null; \
			test -s $$file || { echo "views: $$file was not written"; exit 1; }; \
		done; \
		for mode in func shift; do \
			$(ORFS_VIEWS) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=views_readback_$$mode$$suffix \
				PRX_VIEW=readback_$$mode PRX_VIEW_SUFFIX=$$suffix $${period:+PRX_DSP_PERIOD_NS=$$period} > /dev/null; \
			tail -n 3 $(VIEWS_REPORTS)/views_readback_$$mode$$suffix.rpt 2> /dev/null; \
			tail -n 1 $(VIEWS_REPORTS)/views_readback_$$mode$$suffix.rpt 2> /dev/null | grep -qx PASS || exit 1; \
		done; \
	done
	@$(ORFS_VIEWS) run RUN_SCRIPT=flow/pin_order.tcl RUN_LOG_NAME_STEM=views_pins > /dev/null
	python3 scripts/check_pin_order.py --pins $(VIEWS)/porthole_rx_pins.csv --interface doc/interface.rst
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS)/porthole_rx.gds
	@ls -l $(VIEWS)

views-1.3:
	$(MAKE) --no-print-directory views VIEWS_VARIANT=$(METAL_VARIANT)

# A metal-only change keeps the block's abstract: release 1.3's LEF must
# equal release 1.2's, written from the hold ECO's database the same way.
.PHONY: compare-lef
compare-lef:
	@test -s $(METAL_RESULTS)/views/porthole_rx.lef || $(MAKE) --no-print-directory views-1.3
	rm -rf $(ECO_RESULTS)/views
	$(ORFS_ECO) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=views_layout PRX_VIEW=layout > /dev/null
	cmp $(ECO_RESULTS)/views/porthole_rx.lef $(METAL_RESULTS)/views/porthole_rx.lef
	@echo "compare-lef: release 1.3's LEF abstract equals release 1.2's"

# The pin order check on its own, and against planted bad pin order files
.PHONY: check-pin-order check-pin-order-faults
check-pin-order:
	python3 scripts/check_pin_order.py --pins $(VIEWS)/porthole_rx_pins.csv --interface doc/interface.rst

check-pin-order-faults:
	python3 tests/faults/pin_order_faults.py --results $(VIEWS_RESULTS) --work build/checks/faults/pin_order

# Release 1.3 from a clean checkout: the base layers from release 1.2's RTL
# to GDS, the hold ECO, which is release 1.2's signed-off database and must
# equal it, release 1.3's RTL synthesized, the metal ECO, then the metal
# ECO's sign-off run, which also compares its database with release 1.2's,
# and the project's own checks on the patched database. Every check runs
# even after a failure, and any failure fails the target.
.PHONY: signoff-1.3 signoff-1.4
signoff-1.3:
	$(MAKE) --no-print-directory clean-flow
	$(MAKE) --no-print-directory clean-flow VARIANT=rtl_1_3
	$(MAKE) --no-print-directory final
	@status=0; \
	$(MAKE) --no-print-directory eco || status=1; \
	$(MAKE) --no-print-directory check-base || status=1; \
	$(MAKE) --no-print-directory synth-rtl || status=1; \
	$(MAKE) --no-print-directory metal-eco || status=1; \
	signoff run signoff/porthole_rx_metal.toml -D variant=$(METAL_VARIANT) -D flow_variant=rtl_1_3 \
		--record || status=1; \
	$(MAKE) --no-print-directory check-masks || status=1; \
	$(MAKE) --no-print-directory check-drop-flag || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-scan RESULTS=$(METAL_RESULTS) || status=1; \
	$(MAKE) --no-print-directory check-xprop RESULTS=$(WORK)/results/ihp-sg13g2/porthole_rx/rtl_1_3 || status=1; \
	for check in check-clocks check-seeds; do \
		$(MAKE) --no-print-directory $$check RESULTS=$(METAL_RESULTS) REPORTS=$(METAL_REPORTS) || status=1; \
	done; \
	exit $$status

# Release 1.4: the 160 MHz grade
# The same RTL (release 1.3's), outline, pins and pin order in a layout of
# its own, built from synthesis with clk_dsp at 6.25 ns: the variant
# grade160 (flow/config.mk sets the grade's period and steps from the name),
# its post-route ECO grade160_eco (the hold ECO at SRAM inputs above), the
# grade's sign-off run, and every own check on the ECO's database at the
# grade's period. Release 1.3 stays as make signoff-1.3 builds it.
GRADE_VARIANT = grade160
GRADE_ECO_VARIANT = $(GRADE_VARIANT)_eco
GRADE_DESIGN = designs/porthole_rx_160.json
GRADE_PERIOD_NS = 6.25
GRADE_RESULTS = $(WORK)/results/ihp-sg13g2/porthole_rx/$(GRADE_ECO_VARIANT)
GRADE_REPORTS = $(WORK)/reports/ihp-sg13g2/porthole_rx/$(GRADE_ECO_VARIANT)
.PHONY: compare-lef-160 picture-160 report-route-160
signoff-1.4:
	$(MAKE) --no-print-directory clean-flow VARIANT=$(GRADE_VARIANT)
	rm -rf $(GRADE_RESULTS) $(GRADE_REPORTS)
	$(MAKE) --no-print-directory final VARIANT=$(GRADE_VARIANT)
	@status=0; \
	$(MAKE) --no-print-directory eco VARIANT=$(GRADE_VARIANT) || status=1; \
	signoff run signoff/porthole_rx_160.toml --record || status=1; \
	$(MAKE) --no-print-directory check-floorplan VARIANT=$(GRADE_VARIANT) || status=1; \
	$(MAKE) --no-print-directory check-scan RESULTS=$(GRADE_RESULTS) \
		REPORTS=$(WORK)/reports/ihp-sg13g2/porthole_rx/$(GRADE_VARIANT) CHECKS_WORK=build/checks/grade160 || status=1; \
	$(MAKE) --no-print-directory check-xprop RESULTS=$(WORK)/results/ihp-sg13g2/porthole_rx/$(GRADE_VARIANT) \
		CHECKS_WORK=build/checks/grade160 || status=1; \
	$(MAKE) --no-print-directory check-clocks RESULTS=$(GRADE_RESULTS) CLOCKS_PERIOD=$(GRADE_PERIOD_NS) \
		CLOCKS_MACROS=clk_dsp CHECKS_WORK=build/checks/grade160 || status=1; \
	$(MAKE) --no-print-directory check-seeds RESULTS=$(GRADE_RESULTS) SEEDS_DESIGN=$(GRADE_DESIGN) \
		CHECKS_WORK=build/checks/grade160 || status=1; \
	python3 scripts/check_seeds.py --rtl $(sort $(wildcard rtl/*.sv)) --seeds 1 2 3 --design $(GRADE_DESIGN) \
		--work build/checks/grade160/seeds_rtl || status=1; \
	exit $$status

# The grade's hand-off views, as make views-1.3 writes release 1.3's
views-1.4:
	$(MAKE) --no-print-directory views VIEWS_VARIANT=$(GRADE_ECO_VARIANT) ECO_VARIANT=$(GRADE_ECO_VARIANT) \
		VARIANT=$(GRADE_VARIANT)

# The grade's LEF abstract against release 1.3's, each written by make
# views; each is built first where it is missing.
compare-lef-160:
	@test -s $(METAL_RESULTS)/views/porthole_rx.lef || $(MAKE) --no-print-directory views-1.3
	@test -s $(GRADE_RESULTS)/views/porthole_rx.lef || $(MAKE) --no-print-directory views-1.4
	diff $(METAL_RESULTS)/views/porthole_rx.lef $(GRADE_RESULTS)/views/porthole_rx.lef
	@echo "compare-lef-160: the 160 MHz grade's LEF abstract equals release 1.3's"

picture-160:
	$(MAKE) --no-print-directory picture-eco VARIANT=$(GRADE_VARIANT)

report-route-160:
	$(MAKE) --no-print-directory report-route VARIANT=$(GRADE_VARIANT)

# The rebuilt hold ECO's DEF and netlist against release 1.2's, as built
# from a clean clone of its commit (the GDS carries its build date)
check-base:
	cd $(ECO_RESULTS) && sha1sum --check $(CURDIR)/eco/release-1.2/base.sha1

check-floorplan: place
	python3 scripts/check_floorplan.py --odb $(RESULTS)/3_place.odb --config flow/config.mk

check-floorplan-fault: place
	python3 scripts/check_floorplan.py --odb $(RESULTS)/3_place.odb --config flow/config.mk \
		--plant-fault all

# Synthesis through global placement, as CI runs it
ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory place check-place check-floorplan report-place || exit 1; \
	echo "ci-flow: $$(( $$(date +%s) - start )) s"

clean-flow:
	$(ORFS) clean_all

# Landing checks, as .ci/run calls them
.PHONY: ci
ci:
	bash scripts/ci.sh

include scripts/checks.mk

# Release 1.5: one layout for both speed grades
# Release 1.3's RTL, outline, pins and pin order in one layout, built and
# closed at 6.25 ns (flow/dual.mk): the variant dual and its post-route ECO
# dual_eco, as the 160 MHz grade's. The same database is signed off at 160
# and at 140 MHz, each in a configuration of its own, and every own check
# runs at each grade's period: floorplan, scan and four-state reset once,
# clocks with the SRAM clock pins counted in clk_dsp's skew, and the
# stop_restart seeds on the routed netlist and on the RTL. At 160 MHz the
# setup slack must keep the hand-off margin of 0.1 ns, and no path near
# the worst may run through a chain of single-load buffers
# (scripts/check_margin.py). The two sign-off runs start five minutes
# apart, since each rewrites runs/signoff.csv at its end. Every check runs
# even after a failure, and any failure fails the target.
DUAL_VARIANT = dual
DUAL_ECO_VARIANT = $(DUAL_VARIANT)_eco
DUAL_RESULTS = $(WORK)/results/ihp-sg13g2/porthole_rx/$(DUAL_ECO_VARIANT)
DUAL_REPORTS = $(WORK)/reports/ihp-sg13g2/porthole_rx/$(DUAL_ECO_VARIANT)
DUAL_SYNTH = $(WORK)/results/ihp-sg13g2/porthole_rx/$(DUAL_VARIANT)
DUAL_MARGIN_NS = 0.10
# grade, design file and clk_dsp period
DUAL_GRADES = 160:designs/porthole_rx_160.json:6.25 140:design.json:7.143
# The one layout's netlist: synthesis with wrapped operators in the helper
# variant dual_ops, flattened (flow/flatten_netlist.tcl) into 1_2_flat.v,
# which every dual* variant reads as its synthesized netlist (flow/dual.mk)
DUAL_OPS_VARIANT = dual_ops
DUAL_OPS_RESULTS = $(WORK)/results/ihp-sg13g2/porthole_rx/$(DUAL_OPS_VARIANT)
DUAL_OPS_REPORTS = $(WORK)/reports/ihp-sg13g2/porthole_rx/$(DUAL_OPS_VARIANT)
DUAL_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach size,256x16 256x48 64x64 256x64,\
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)
.PHONY: signoff signoff-dual check-dual-own chains check-margin check-margin-faults dual-netlist
signoff:
	$(MAKE) --no-print-directory clean-flow VARIANT=$(DUAL_OPS_VARIANT)
	$(MAKE) --no-print-directory clean-flow VARIANT=$(DUAL_VARIANT)
	rm -rf $(DUAL_RESULTS) $(DUAL_REPORTS)
	$(MAKE) --no-print-directory dual-netlist
	$(MAKE) --no-print-directory final VARIANT=$(DUAL_VARIANT)
	@status=0; \
	$(MAKE) --no-print-directory eco VARIANT=$(DUAL_VARIANT) || status=1; \
	$(MAKE) --no-print-directory signoff-dual || status=1; \
	exit $$status

dual-netlist:
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/dual.mk WORK_HOME=$(WORK) \
		FLOW_VARIANT=$(DUAL_OPS_VARIANT) VERILOG_FILES="$(call variant_verilog,$(DUAL_OPS_VARIANT))" \
		$(DUAL_OPS_RESULTS)/1_2_yosys.v
	@mkdir -p $(DUAL_OPS_REPORTS)
	PRX_LIBS="$(DUAL_LIBS)" PRX_NETLIST_IN=$(DUAL_OPS_RESULTS)/1_2_yosys.v \
		PRX_NETLIST_OUT=$(DUAL_OPS_RESULTS)/1_2_flat.v PRX_STAT=$(DUAL_OPS_REPORTS)/flat_stat.txt \
		yosys -q -l $(DUAL_OPS_REPORTS)/flatten.log -c flow/flatten_netlist.tcl
	@grep "Chip area" $(DUAL_OPS_REPORTS)/flat_stat.txt

# Both sign-off runs on the built database, and the own checks beside them
signoff-dual:
	@mkdir -p build/checks/dual
	@status=0; \
	for grade in 160 140; do \
		{ signoff run signoff/porthole_rx_dual_$$grade.toml --record > build/checks/dual/signoff_$$grade.log 2>&1; \
			echo $$? > build/checks/dual/signoff_$$grade.status; } & \
		test $$grade = 140 || sleep 300; \
	done; \
	$(MAKE) --no-print-directory check-dual-own || status=1; \
	wait; \
	for grade in 160 140; do \
		echo "=== sign-off at $$grade MHz"; tail -n 60 build/checks/dual/signoff_$$grade.log; \
		test "$$(cat build/checks/dual/signoff_$$grade.status 2> /dev/null)" = 0 || status=1; \
	done; \
	$(MAKE) --no-print-directory check-margin || status=1; \
	exit $$status

check-dual-own:
	@status=0; \
	$(MAKE) --no-print-directory check-floorplan VARIANT=$(DUAL_VARIANT) || status=1; \
	$(MAKE) --no-print-directory check-scan RESULTS=$(DUAL_RESULTS) \
		REPORTS=$(WORK)/reports/ihp-sg13g2/porthole_rx/$(DUAL_VARIANT) CHECKS_WORK=build/checks/dual || status=1; \
	$(MAKE) --no-print-directory check-xprop RESULTS=$(DUAL_SYNTH) CHECKS_WORK=build/checks/dual || status=1; \
	for entry in $(DUAL_GRADES); do \
		grade=$${entry%%:*}; rest=$${entry#*:}; design=$${rest%%:*}; period=$${rest#*:}; \
		echo "=== own checks at $$grade MHz (clk_dsp $$period ns)"; \
		$(MAKE) --no-print-directory check-clocks RESULTS=$(DUAL_RESULTS) CLOCKS_PERIOD=$$period \
			CLOCKS_MACROS=clk_dsp CHECKS_WORK=build/checks/dual_$$grade || status=1; \
		$(MAKE) --no-print-directory check-seeds RESULTS=$(DUAL_RESULTS) SEEDS_DESIGN=$$design \
			CHECKS_WORK=build/checks/dual_$$grade || status=1; \
		python3 scripts/check_seeds.py --rtl $(sort $(wildcard rtl/*.sv)) --seeds 1 2 3 --design $$design \
			--work build/checks/dual_$$grade/seeds_rtl || status=1; \
	done; \
	exit $$status

# Single-load buffer chains of one stage's database (CHAINS_STAGE), func mode
CHAINS_STAGE ?= 6_final
chains:
	@rm -f $(REPORTS)/$(CHAINS_STAGE)_chains.txt
	$(ORFS) run RUN_SCRIPT=flow/report_chains.tcl RUN_LOG_NAME_STEM=chains_$(CHAINS_STAGE) \
		PRX_STAGE=$(CHAINS_STAGE) > /dev/null
	@cat $(REPORTS)/$(CHAINS_STAGE)_chains.txt

check-margin:
	$(MAKE) --no-print-directory chains VARIANT=$(DUAL_ECO_VARIANT) CHAINS_STAGE=6_final
	python3 scripts/check_margin.py --report build/signoff/porthole_rx_dual_160/report.json \
		--chains $(DUAL_REPORTS)/6_final_chains.txt --min $(DUAL_MARGIN_NS)

check-margin-faults:
	python3 tests/faults/margin_faults.py --work build/checks/faults/margin

# The one layout's LEF abstract against release 1.3's, each written by its
# views target and built first where it is missing
.PHONY: compare-lef-dual picture-dual
compare-lef-dual:
	@test -s $(METAL_RESULTS)/views/porthole_rx.lef || $(MAKE) --no-print-directory views-1.3
	@test -s $(DUAL_RESULTS)/views/porthole_rx.lef || $(MAKE) --no-print-directory views
	diff $(METAL_RESULTS)/views/porthole_rx.lef $(DUAL_RESULTS)/views/porthole_rx.lef
	@echo "compare-lef-dual: the one layout's LEF abstract equals release 1.3's"

picture-dual:
	$(MAKE) --no-print-directory picture-eco VARIANT=$(DUAL_VARIANT)
