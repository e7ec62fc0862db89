# porthole_rx build

FLOW_HOME ?= /opt/orfs/flow
VARIANT ?= base
WORK = build/orfs
RESULTS = $(WORK)/results/ihp-sg13g2/porthole_rx/$(VARIANT)
REPORTS = $(WORK)/reports/ihp-sg13g2/porthole_rx/$(VARIANT)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT)

.PHONY: synth floorplan place cts route final eco check-eco-faults views signoff check-place report-place \
	report-cts report-route picture picture-routed check-floorplan check-floorplan-fault \
	ci-flow clean-flow

# Flow stages
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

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
# (scripts/check_eco.py). ECO_HOLD_NS keeps twice that bar in hand.
ECO_VARIANT = $(VARIANT)_eco
ECO_RESULTS = $(WORK)/results/ihp-sg13g2/porthole_rx/$(ECO_VARIANT)
ECO_REPORTS = $(WORK)/reports/ihp-sg13g2/porthole_rx/$(ECO_VARIANT)
ECO_HOLD_NS = 0.060
ECO_DELAY_CELL = sg13g2_dlygate4sd1_1
ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=$(ECO_VARIANT)
.PHONY: eco-slack eco-round check-eco picture-eco
eco: final
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	$(MAKE) --no-print-directory eco-slack ECO_DB=$(RESULTS)/6_final.odb ECO_TAG=before
	$(MAKE) --no-print-directory eco-round ECO_ROUND=1 ECO_FROM=$(RESULTS)/6_final.odb ECO_TABLES=before
	@if awk -v bar=$(ECO_HOLD_NS) '$$2 < bar' $(ECO_REPORTS)/sram_after_*.tsv | grep -q .; then \
		cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_round_1.odb; \
		for mode in func shift; do \
			mv $(ECO_REPORTS)/sram_after_$$mode.tsv $(ECO_REPORTS)/sram_round_1_$$mode.tsv; \
		done; \
		$(MAKE) --no-print-directory eco-round ECO_ROUND=2 ECO_FROM=$(ECO_RESULTS)/eco_round_1.odb \
			ECO_TABLES=round_1 || exit 1; \
	fi
	$(MAKE) --no-print-directory check-eco

# One round: repair, finish the database and time the SRAM inputs again
eco-round:
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.odb
	$(ORFS_ECO) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=eco_$(ECO_ROUND) PRX_ECO_FROM=$(ECO_FROM) \
		PRX_ECO_TABLES="$(ECO_REPORTS)/sram_$(ECO_TABLES)_func.tsv $(ECO_REPORTS)/sram_$(ECO_TABLES)_shift.tsv" \
		PRX_ECO_ROUND=$(ECO_ROUND) PRX_ECO_HOLD_NS=$(ECO_HOLD_NS) PRX_ECO_DELAY_CELL=$(ECO_DELAY_CELL) \
		NUM_CORES=8 > /dev/null
	@cat $(ECO_REPORTS)/eco_$(ECO_ROUND).rpt || { echo "eco: no report of round $(ECO_ROUND)"; exit 1; }
	@test -f $(ECO_RESULTS)/6_1_fill.odb || { echo "eco: round $(ECO_ROUND) wrote no database"; exit 1; }
	$(ORFS_ECO) do-6_report do-gds
	@test -f $(ECO_RESULTS)/6_final.odb || { echo "eco: the report step wrote no 6_final.odb"; exit 1; }
	$(MAKE) --no-print-directory eco-slack ECO_DB=$(ECO_RESULTS)/6_final.odb ECO_TAG=after

# SRAM input slack of one database in both modes, side by side
eco-slack:
	@rm -f $(ECO_REPORTS)/sram_$(ECO_TAG)_func.tsv $(ECO_REPORTS)/sram_$(ECO_TAG)_shift.tsv
	@for mode in func shift; do \
		$(ORFS_ECO) run RUN_SCRIPT=flow/eco_slack.tcl RUN_LOG_NAME_STEM=eco_slack_$(ECO_TAG)_$$mode \
			PRX_ECO_DB=$(ECO_DB) PRX_MODE=$$mode PRX_ECO_TABLE=$(ECO_REPORTS)/sram_$(ECO_TAG)_$$mode.tsv \
			> /dev/null & \
	done; wait
	@for mode in func shift; do \
		test -s $(ECO_REPORTS)/sram_$(ECO_TAG)_$$mode.tsv || \
			{ echo "eco: no SRAM input table for $(ECO_TAG) in $$mode mode"; exit 1; }; \
	done

picture-eco:
	$(ORFS_ECO) run RUN_SCRIPT=flow/save_image.tcl RUN_LOG_NAME_STEM=save_image_routed \
		PRX_IMAGE=runs/routed_$(ECO_VARIANT).png PRX_DB=6_final QT_QPA_PLATFORM=offscreen > /dev/null
	@ls -l runs/routed_$(ECO_VARIANT).png

check-eco:
	python3 scripts/check_eco.py --tables $(ECO_REPORTS)

check-eco-faults:
	python3 tests/faults/eco_faults.py --tables $(ECO_REPORTS) --work build/checks/faults/eco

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
# corner, SDC for each mode, and the pin order, all from the signed-off
# database, which is the hold ECO's. Every Liberty file comes from a session
# that loads its corner alone. Each SDC is read back into a fresh session
# with the delivered netlist and must time exactly as the session that wrote
# it, and the pin order is checked against the interface. The ECO runs first
# where its database is missing.
VIEWS = $(ECO_RESULTS)/views
views:
	@test -f $(ECO_RESULTS)/6_final.odb || $(MAKE) --no-print-directory eco
	@rm -rf $(VIEWS) $(ECO_REPORTS)/views_*
	@for view in layout:lef func:sdc shift:sdc slow:lib typ:lib fast:lib; do \
		name=$${view%:*}; \
		file=$(VIEWS)/porthole_rx$$(test $$name = layout || echo _$$name).$${view#*:}; \
		$(ORFS_ECO) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=views_$$name \
			PRX_VIEW=$$name > /dev/null; \
		test -s $$file || { echo "views: $$file was not written"; exit 1; }; \
	done
	@for mode in func shift; do \
		$(ORFS_ECO) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=views_readback_$$mode \
			PRX_VIEW=readback_$$mode > /dev/null; \
		tail -n 3 $(ECO_REPORTS)/views_readback_$$mode.rpt 2> /dev/null; \
		tail -n 1 $(ECO_REPORTS)/views_readback_$$mode.rpt 2> /dev/null | grep -qx PASS || exit 1; \
	done
	@$(ORFS_ECO) run RUN_SCRIPT=flow/pin_order.tcl RUN_LOG_NAME_STEM=views_pins > /dev/null
	python3 scripts/check_pin_order.py --pins $(VIEWS)/porthole_rx_pins.csv --interface doc/interface.rst
	cp $(ECO_RESULTS)/6_final.gds $(VIEWS)/porthole_rx.gds
	@ls -l $(VIEWS)

# The pin order check on its own, and against planted bad pin order files
.PHONY: check-pin-order check-pin-order-faults
check-pin-order:
	python3 scripts/check_pin_order.py --pins $(VIEWS)/porthole_rx_pins.csv --interface doc/interface.rst

check-pin-order-faults:
	python3 tests/faults/pin_order_faults.py --results $(ECO_RESULTS) --work build/checks/faults/pin_order

# Sign-off from a clean checkout: the whole flow to GDS, the hold ECO, then
# the ECO's sign-off run, which also compares its database with the flow's,
# and the project's own checks on the ECO's database. Every check runs even
# after a failure, and any failure fails the target.
signoff:
	$(MAKE) --no-print-directory clean-flow
	$(MAKE) --no-print-directory final
	@status=0; \
	$(MAKE) --no-print-directory eco || status=1; \
	signoff run signoff/porthole_rx_eco.toml -D variant=$(ECO_VARIANT) --record || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-scan RESULTS=$(ECO_RESULTS) || status=1; \
	$(MAKE) --no-print-directory check-xprop || status=1; \
	for check in check-clocks check-seeds; do \
		$(MAKE) --no-print-directory $$check RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) || status=1; \
	done; \
	exit $$status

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
