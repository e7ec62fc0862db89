# porthole_rx build

FLOW_HOME ?= /opt/orfs/flow
VARIANT ?= base
WORK = build/orfs
RESULTS = $(WORK)/results/ihp-sg13g2/porthole_rx/$(VARIANT)
REPORTS = $(WORK)/reports/ihp-sg13g2/porthole_rx/$(VARIANT)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT)

.PHONY: synth floorplan place cts route final eco views signoff check-place report-place \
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

# Electrical ECO on the routed layout, into a variant of its own
# (VARIANT_eco). The stage checks the extracted layout first and, with
# nothing to repair, says so and writes no database; sign-off then reads the
# flow's own. Otherwise the flow's report and GDS steps finish the repaired
# database, and sign-off reads that.
ECO_VARIANT = $(VARIANT)_eco
ECO_RESULTS = $(WORK)/results/ihp-sg13g2/porthole_rx/$(ECO_VARIANT)
ECO_REPORTS = $(WORK)/reports/ihp-sg13g2/porthole_rx/$(ECO_VARIANT)
ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=$(ECO_VARIANT)
eco: final
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS)
	$(ORFS_ECO) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=eco PRX_ECO_FROM=$(RESULTS) NUM_CORES=8 > /dev/null
	@cat $(ECO_REPORTS)/eco.rpt || { echo "eco: no report"; exit 1; }
	@if test -f $(ECO_RESULTS)/6_1_fill.odb; then $(ORFS_ECO) do-6_report do-gds; \
	elif ! grep -qx "nothing to repair" $(ECO_REPORTS)/eco.rpt; then echo "eco: no database written"; exit 1; fi

# The variant that sign-off reads: the ECO's, where it wrote one
SIGNOFF_VARIANT = $$(test -f $(ECO_RESULTS)/6_final.odb && echo $(ECO_VARIANT) || echo $(VARIANT))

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
# corner, SDC for each mode, and the pin order. Every Liberty file comes from
# a session that loads its corner alone. Each SDC is read back into a fresh
# session with the delivered netlist and must time exactly as the session
# that wrote it, and the pin order is checked against the interface.
VIEWS = $(RESULTS)/views
views: final
	@rm -rf $(VIEWS) $(REPORTS)/views_*
	@for view in layout:lef func:sdc shift:sdc slow:lib typ:lib fast:lib; do \
		name=$${view%:*}; \
		file=$(VIEWS)/porthole_rx$$(test $$name = layout || echo _$$name).$${view#*:}; \
		$(ORFS) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=views_$$name \
			PRX_VIEW=$$name > /dev/null; \
		test -s $$file || { echo "views: $$file was not written"; exit 1; }; \
	done
	@for mode in func shift; do \
		$(ORFS) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=views_readback_$$mode \
			PRX_VIEW=readback_$$mode > /dev/null; \
		tail -n 3 $(REPORTS)/views_readback_$$mode.rpt 2> /dev/null; \
		tail -n 1 $(REPORTS)/views_readback_$$mode.rpt 2> /dev/null | grep -qx PASS || exit 1; \
	done
	@$(ORFS) run RUN_SCRIPT=flow/pin_order.tcl RUN_LOG_NAME_STEM=views_pins > /dev/null
	python3 scripts/check_pin_order.py --pins $(VIEWS)/porthole_rx_pins.csv --interface doc/interface.rst
	cp $(RESULTS)/6_final.gds $(VIEWS)/porthole_rx.gds
	@ls -l $(VIEWS)

# The pin order check on its own, and against planted bad pin order files
.PHONY: check-pin-order check-pin-order-faults
check-pin-order:
	python3 scripts/check_pin_order.py --pins $(VIEWS)/porthole_rx_pins.csv --interface doc/interface.rst

check-pin-order-faults:
	python3 tests/faults/pin_order_faults.py --results $(RESULTS) --work build/checks/faults/pin_order

# Sign-off from a clean checkout: the whole flow to GDS, the ECO stage, then
# the sign-off run and the project's own checks. Every check runs even after
# a failure, and any failure fails the target.
signoff:
	$(MAKE) --no-print-directory clean-flow
	$(MAKE) --no-print-directory final
	@status=0; \
	$(MAKE) --no-print-directory eco || { echo "eco: failed, sign-off reads the flow's database"; status=1; }; \
	variant=$(SIGNOFF_VARIANT); \
	echo "sign-off reads variant $$variant"; \
	signoff run signoff/porthole_rx.toml -D variant=$$variant --record || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	for check in check-scan check-xprop check-clocks check-seeds; do \
		$(MAKE) --no-print-directory $$check \
			RESULTS=$(WORK)/results/ihp-sg13g2/porthole_rx/$$variant \
			REPORTS=$(WORK)/reports/ihp-sg13g2/porthole_rx/$$variant || status=1; \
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
