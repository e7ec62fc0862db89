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

check-clocks:
	python3 scripts/check_clocks.py --db "$(DB)" --work $(CHECKS_WORK)/clocks

# Reports the figures without judging them, also before the tree
check-clocks-dry:
	python3 scripts/check_clocks.py --db "$(DB)" --work $(CHECKS_WORK)/clocks --dry-run

# The stop_restart run on the routed netlist with more stimulus seeds than
# the sign-off's seed 1. BENCH_ROOT can point at a checkout of the netlist's
# commit once the bench has moved on.
SEEDS ?= 2 3
BENCH_ROOT ?= .
check-seeds:
	python3 scripts/check_seeds.py --results $(RESULTS) --work $(CHECKS_WORK)/seeds --seeds $(SEEDS) \
		--bench-root $(BENCH_ROOT)

# Planted faults: each check must fail on every one of them
check-faults: check-scan-faults check-xprop-faults check-clocks-faults check-pin-order-faults check-eco-faults

check-scan-faults:
	python3 tests/faults/scan_faults.py --results $(RESULTS) --reports $(REPORTS) \
		--work $(CHECKS_WORK)/faults/scan

check-xprop-faults:
	python3 tests/faults/xprop_faults.py --results $(RESULTS) --work $(CHECKS_WORK)/faults/xprop

check-clocks-faults:
	python3 tests/faults/clocks_faults.py --results $(RESULTS) --work $(CHECKS_WORK)/faults/clocks
