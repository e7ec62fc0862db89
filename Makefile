# porthole_rx build

FLOW_HOME ?= /opt/orfs/flow
VARIANT ?= base
WORK = build/orfs
RESULTS = $(WORK)/results/ihp-sg13g2/porthole_rx/$(VARIANT)
REPORTS = $(WORK)/reports/ihp-sg13g2/porthole_rx/$(VARIANT)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT)

.PHONY: synth floorplan place check-place report-place picture check-floorplan \
	check-floorplan-fault ci-flow clean-flow

# Flow stages
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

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
