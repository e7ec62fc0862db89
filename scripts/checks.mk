# Project checks beside sign-off: scan shift, four-state reset, clock tree,
# reset release and bench seeds on the routed netlist. None of them builds
# the flow; each reads its results.

RESULTS ?= build/orfs/results/ihp-sg13g2/porthole_rx/base
REPORTS ?= build/orfs/reports/ihp-sg13g2/porthole_rx/base
CHECKS_WORK ?= build/checks

# The newest database of the flow, unless DB is given
DB ?= $(firstword $(shell ls -t $(wildcard $(addprefix $(RESULTS)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb))))

.PHONY: check-scan check-xprop check-clocks check-clocks-dry check-seeds \
	check-faults check-scan-faults check-xprop-faults check-clocks-faults

check-scan:
	python3 scripts/check_scan.py --results $(RESULTS) --reports $(REPORTS) --work $(CHECKS_WORK)/scan

check-xprop:
	python3 scripts/check_xprop.py --results $(RESULTS) --work $(CHECKS_WORK)/xprop

# A grade's clk_dsp period for the SDC (CLOCKS_PERIOD), empty for 140 MHz,
# and the clocks whose SRAM clock pins count in their skew (CLOCKS_MACROS,
# clk_dsp in the 160 MHz grade; release 1.3 reports them beside)
CLOCKS_PERIOD ?=
CLOCKS_MACROS ?=
check-clocks:
	python3 scripts/check_clocks.py --db "$(DB)" --work $(CHECKS_WORK)/clocks \
		$(if $(CLOCKS_PERIOD),--period $(CLOCKS_PERIOD)) $(if $(CLOCKS_MACROS),--macros-in-skew $(CLOCKS_MACROS))

# Reports the figures without judging them, also before the tree
check-clocks-dry:
	python3 scripts/check_clocks.py --db "$(DB)" --work $(CHECKS_WORK)/clocks --dry-run

# The stop_restart run on the routed netlist with more stimulus seeds than
# the sign-off's seed 1. BENCH_ROOT can point at a checkout of the netlist's
# commit once the bench has moved on.
# SEEDS_DESIGN gives the runs' clk_dsp period: a grade's design file.
SEEDS ?= 2 3
BENCH_ROOT ?= .
SEEDS_DESIGN ?= design.json
check-seeds:
	python3 scripts/check_seeds.py --results $(RESULTS) --work $(CHECKS_WORK)/seeds --seeds $(SEEDS) \
		--bench-root $(BENCH_ROOT) --design $(SEEDS_DESIGN)

# Planted faults: each check must fail on every one of them
check-faults: check-scan-faults check-xprop-faults check-clocks-faults check-pin-order-faults check-eco-faults

check-scan-faults:
	python3 tests/faults/scan_faults.py --results $(RESULTS) --reports $(REPORTS) \
		--work $(CHECKS_WORK)/faults/scan

check-xprop-faults:
	python3 tests/faults/xprop_faults.py --results $(RESULTS) --work $(CHECKS_WORK)/faults/xprop

check-clocks-faults:
	python3 tests/faults/clocks_faults.py --results $(RESULTS) --work $(CHECKS_WORK)/faults/clocks

# The drop flag's directed run (+test=drop_flag) on release 1.3's RTL and on
# the metal ECO's routed netlist, where it must pass, and on release 1.2's
# RTL and routed netlist, where it must fail, with a record whose drop flag
# is missing among its errors (the revision fails there too). The drop_write
# run sweeps a drop across a record's write and runs on release 1.3 only.
# The sign-off's bench has no room for either run.
DROP_FLAG_WORK = $(CHECKS_WORK)/drop_flag
.PHONY: check-drop-flag
check-drop-flag:
	@mkdir -p $(DROP_FLAG_WORK)
	@python3 scripts/check_seeds.py --rtl $(sort $(wildcard rtl/*.sv)) --test drop_flag drop_write --seeds 1 \
		--work $(DROP_FLAG_WORK)/rtl_1_3 > $(DROP_FLAG_WORK)/rtl_1_3.log 2>&1 & \
	python3 scripts/check_seeds.py --results $(METAL_RESULTS) --test drop_flag drop_write --seeds 1 \
		--work $(DROP_FLAG_WORK)/netlist_1_3 > $(DROP_FLAG_WORK)/netlist_1_3.log 2>&1 & \
	python3 scripts/check_seeds.py --rtl $(BASE_VERILOG) --test drop_flag --seeds 1 \
		--work $(DROP_FLAG_WORK)/rtl_1_2 > $(DROP_FLAG_WORK)/rtl_1_2.log 2>&1 & \
	python3 scripts/check_seeds.py --results $(ECO_RESULTS) --test drop_flag --seeds 1 \
		--work $(DROP_FLAG_WORK)/netlist_1_2 > $(DROP_FLAG_WORK)/netlist_1_2.log 2>&1 & \
	wait; \
	status=0; \
	for run in rtl_1_3 netlist_1_3; do \
		grep -E "^seeds:|drop_flag:|drop_write:|BENCH" $(DROP_FLAG_WORK)/$$run.log | tail -n 14; \
		tail -n 1 $(DROP_FLAG_WORK)/$$run.log | grep -qx "SEEDS PASS" || \
			{ echo "drop flag: release 1.3's $$run fails"; status=1; }; \
	done; \
	for run in rtl_1_2 netlist_1_2; do \
		grep -E "drop_flag:|BENCH FAIL" $(DROP_FLAG_WORK)/$$run.log | grep -v revision | head -n 6; \
		if grep -q "does not end in BENCH PASS" $(DROP_FLAG_WORK)/$$run.log && \
			grep -q "has drop flag 0, 1 expected" $(DROP_FLAG_WORK)/$$run.log; then \
			echo "drop flag: release 1.2's $$run fails the run, as it should"; \
		else \
			echo "drop flag: the run did not fail on release 1.2's $$run as it should"; status=1; \
		fi; \
	done; \
	exit $$status
