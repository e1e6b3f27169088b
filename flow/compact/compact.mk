# COMPACT DERIVATIVE
# The same RTL as the full-size block, built by the release flow in its own
# build folder with the compact floorplan.
COMPACT         = build/compact
COMPACT_BUILD   = $(PROJECT_DIR)/$(COMPACT)/flow
COMPACT_DB      = $(COMPACT_BUILD)/db
COMPACT_HANDOFF = $(PROJECT_DIR)/$(COMPACT)/views
COMPACT_FLAGS   = --settings flow/compact/floorplan.mk --limits signoff/pollux_prml_compact.limits.toml
COMPACT_CORES       ?= 7
COMPACT_ROUTE_CORES ?= 7
COMPACT_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT_BUILD) HANDOFF=$(COMPACT_HANDOFF) \
	FLOW_CONFIG=flow/compact/config.mk CONFIG_INPUTS="flow/compact/config.mk flow/compact/floorplan.mk" \
	FLOORPLAN_FLAGS="$(COMPACT_FLAGS)" \
	NUM_CORES=$(COMPACT_CORES) ROUTE_CORES=$(COMPACT_ROUTE_CORES)

.PHONY: compact compact-compare-orders compact-compare-orders-mutants

# Any stage of the release flow on the derivative: compact-place, compact-views
compact-%: $(SRAM_VIEWS)
	$(COMPACT_MAKE) $*

compact: compact-views compact-final

# Pins keep release 1.0's sides and order and move with the edges, so only the
# order columns of the pin tables are compared, with release 1.0's views
# (make views)
compact-compare-orders:
	python3 scripts/compare_views.py --orders $(HANDOFF) $(COMPACT_HANDOFF)

compact-compare-orders-mutants:
	@for case in tests/cases/compare_views_order_changed.sed; do \
		name=$$(basename $$case .sed); \
		rm -rf build/compact/mutants/$$name; mkdir -p build/compact/mutants/$$name; \
		cp $(COMPACT_HANDOFF)/pollux_prml_pins_*.csv build/compact/mutants/$$name/; \
		target=build/compact/mutants/$$name/$$(sed -n 's/^# file: *//p' $$case); \
		sed -f $$case $(COMPACT_HANDOFF)/$$(basename $$target) > $$target; \
		if cmp -s $$target $(COMPACT_HANDOFF)/$$(basename $$target); then \
			echo "mutant $$name: the case changes nothing"; exit 1; \
		fi; \
		if python3 scripts/compare_views.py --orders $(HANDOFF) build/compact/mutants/$$name > build/compact/mutants/$$name.log 2>&1; then \
			echo "mutant $$name: not caught"; exit 1; \
		else \
			echo "mutant $$name: caught: $$(grep -m1 '^FAIL' build/compact/mutants/$$name.log)"; \
		fi; \
	done
