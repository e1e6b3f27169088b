# ECO 1: LOOP_FREQ READ-BACK, RELEASE 1.1
# Release 1.0's final database is the start and stays as make builds it. The
# RTL and bench patches go on a copy under build/, the copy is synthesized for
# the equivalence check, and the netlist change is a script on the start
# database, followed by the same extraction, check and repair rounds as the
# release's own ECO stage.
ECO1         = build/eco/loop_freq
ECO1_SRC     = $(ECO1)/src
ECO1_BUILD   = $(PROJECT_DIR)/$(ECO1)/flow
ECO1_STAMPS  = $(PROJECT_DIR)/$(ECO1)/stamps
ECO1_DB      = $(ECO1_BUILD)/db
ECO1_HANDOFF = $(PROJECT_DIR)/$(ECO1)/views
ECO1_RTL     = $(addprefix $(PROJECT_DIR)/$(ECO1_SRC)/rtl/,$(notdir $(VERILOG_FILES)))
ECO1_RESULTS = $(ECO1_BUILD)/orfs/results/sky130hd/pollux_prml/base
ECO1_LOGS    = $(ECO1_BUILD)/orfs/logs/sky130hd/pollux_prml/base
ECO1_RUN     = $(ECO1_RESULTS)/eco1
ECO1_PATCHES = eco/loop_freq/rtl.patch eco/loop_freq/tb.patch
ECO1_SCRIPTS = $(addprefix eco/loop_freq/,common.tcl netlist.tcl sites.py wires.py route.tcl antenna.tcl)
ECO1_VIEWS   = $(ECO1_BUILD)/views/eco
ECO1_SRAM_VIEWS = $(patsubst $(VIEWS)/%,$(ECO1_VIEWS)/%,$(SRAM_VIEWS))

ECO1_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	WORK_HOME=$(ECO1_BUILD)/orfs FLOW_VARIANT=base \
	PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(ECO1_BUILD) \
	NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(ECO1_RTL)"

.PHONY: eco1 eco1-source eco1-synth eco1-views eco1-compare-views eco1-compare-views-mutants eco1-wires-mutant

# $(call eco1_hash,NAME,UPSTREAM HASH FILES,FILES); the compact flow and CI
# groups read the patched copy at the same time, so each takes its own
# temporary file
define eco1_hash
	@mkdir -p $(ECO1_STAMPS)
	@new=$(ECO1_STAMPS)/$(1).new.$$$$; \
	{ cat $(2) /dev/null; sha256sum $(3) | sed -e 's|$(PROJECT_DIR)/||'; openroad -version; yosys -V; } \
		| sha256sum > $$new; \
	if cmp -s $$new $(ECO1_STAMPS)/$(1).hash; then rm $$new; \
	else mv $$new $(ECO1_STAMPS)/$(1).hash; echo "eco1 stage $(1): inputs changed"; fi
endef

# PATCHED COPY
$(ECO1_STAMPS)/source.hash: FORCE
	$(call eco1_hash,source,,$(VERILOG_FILES) $(wildcard tb/*.sv tb/models/*.v) $(ECO1_PATCHES))

$(ECO1_STAMPS)/source.done: $(ECO1_STAMPS)/source.hash
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

eco1-source: $(ECO1_STAMPS)/source.done

# The patched RTL, synthesized as release 1.0 was, is what the ECO's
# equivalence check proves the changed netlist against
eco1-synth: $(ECO1_STAMPS)/source.done
	$(MAKE) --no-print-directory synth BUILD=$(ECO1_BUILD) VERILOG_FILES="$(ECO1_RTL)"

# NETLIST CHANGE AND ROUNDS
$(ECO1_VIEWS)/%.lib: $(VIEWS)/%.lib flow/sram_bus_limits.awk
	@mkdir -p $(ECO1_VIEWS)
	awk -f flow/sram_bus_limits.awk $< > $@

$(ECO1_VIEWS)/%.lef: $(VIEWS)/%.lef
	@mkdir -p $(ECO1_VIEWS)
	cp $< $@

$(ECO1_STAMPS)/eco.hash: FORCE | $(STAMPS)/final.done
	$(call eco1_hash,eco,$(STAMPS)/final.hash,$(ECO1_SCRIPTS) flow/eco_extract.tcl flow/eco_check.tcl \
		flow/eco_electrical.tcl flow/eco_limits.tcl flow/sram_bus_limits.awk)

# The copy's synthesis also writes the SRAM views that the flow reads from the ECO's build
$(ECO1_STAMPS)/eco.done: $(ECO1_STAMPS)/eco.hash $(STAMPS)/final.done $(ECO1_BUILD)/stamps/synth.done $(ECO1_SRAM_VIEWS)
	rm -rf $(ECO1_RESULTS)
	mkdir -p $(ECO1_RESULTS) $(ECO1_DB)
	$(ECO1_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/eco/loop_freq/netlist.tcl RUN_LOG_NAME_STEM=eco1_netlist \
		ECO_START=$(DB)/final.odb ECO_OUT=$(ECO1_RUN)_placed_1.odb ECO_NETS=$(ECO1_RUN)_netlist.nets
	pass=1; \
	while true; do \
		openroad -python -no_splash -exit eco/loop_freq/wires.py fix $(ECO1_RUN)_placed_$$pass.odb \
			$(ECO1_RUN)_fixed_$$pass.odb $(ECO1_RUN)_netlist.nets $(ECO1_RUN)_fixed_$$pass.nets || exit 1; \
		$(ECO1_ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(PROJECT_DIR)/eco/loop_freq/route.tcl RUN_LOG_NAME_STEM=eco1_route_$$pass \
			ECO_IN=$(ECO1_RUN)_fixed_$$pass.odb ECO_OUT=$(ECO1_RUN)_routed_$$pass.odb \
			ECO_NETS=$(ECO1_RUN)_netlist.nets ECO_ANTENNA=$(ECO1_RUN)_antenna_$$pass.pins || exit 1; \
		openroad -python -no_splash -exit eco/loop_freq/wires.py release $(ECO1_RUN)_routed_$$pass.odb \
			$(ECO1_RUN)_released_$$pass.odb $(ECO1_RUN)_netlist.nets $(ECO1_RUN)_fixed_$$pass.nets || exit 1; \
		test -s $(ECO1_RUN)_antenna_$$pass.pins || break; \
		test $$pass -lt 3 || { echo "eco1: antenna misses remain after 3 passes"; exit 1; }; \
		$(ECO1_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/eco/loop_freq/antenna.tcl RUN_LOG_NAME_STEM=eco1_antenna_$$pass \
			ECO_IN=$(ECO1_RUN)_released_$$pass.odb ECO_OUT=$(ECO1_RUN)_placed_$$((pass + 1)).odb \
			ECO_NETS=$(ECO1_RUN)_netlist.nets ECO_ANTENNA=$(ECO1_RUN)_antenna_$$pass.pins || exit 1; \
		pass=$$((pass + 1)); \
	done; \
	cp $(ECO1_RUN)_released_$$pass.odb $(ECO1_RUN)_0.odb
	$(call eco_rounds,$(ECO1_ORFS),$(ECO1_RUN),$(ECO1_LOGS),$(ECO1_VIEWS),eco1); \
	cp $(ECO1_RUN)_$$round.odb $(ECO1_RESULTS)/5_route.odb; \
	cp $(ECO1_RUN)_$$round.odb $(ECO1_DB)/eco.odb
	cp $(RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc
	touch $@

# FINISHING
$(ECO1_STAMPS)/final.hash: FORCE | $(ECO1_STAMPS)/eco.done
	$(call eco1_hash,final,$(ECO1_STAMPS)/eco.hash,)

$(ECO1_STAMPS)/final.done: $(ECO1_STAMPS)/final.hash $(ECO1_STAMPS)/eco.done
	rm -f $(ECO1_RESULTS)/6_*
	$(ECO1_ORFS) do-finish
	$(ECO1_ORFS) do-gds
	cp $(ECO1_RESULTS)/6_final.odb $(ECO1_DB)/final.odb
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_DB)/final.gds
	touch $@

$(PROJECT_DIR)/$(ECO1)/route.png: $(ECO1_STAMPS)/final.done flow/picture_routed.py
	klayout -b -r flow/picture_routed.py -rd gds=$(ECO1_DB)/final.gds -rd png=$@ > $(PROJECT_DIR)/$(ECO1)/picture_routed.log 2>&1
	test -s $@

# The ECO's cells marked on the routed layout around the change
$(PROJECT_DIR)/$(ECO1)/change.png: $(ECO1_STAMPS)/final.done eco/loop_freq/picture.py eco/loop_freq/picture_cells.tcl
	PICTURE_DB=$(ECO1_DB)/final.odb PICTURE_CELLS=$(ECO1)/cells.txt \
		openroad -no_init -no_splash -exit eco/loop_freq/picture_cells.tcl > $(ECO1)/picture_change.log 2>&1
	klayout -b -r eco/loop_freq/picture.py -rd gds=$(ECO1_DB)/final.gds -rd cells=$(ECO1)/cells.txt -rd png=$@ \
		>> $(ECO1)/picture_change.log 2>&1
	test -s $@

# HAND-OFF VIEWS
# Written by release 1.0's recipe from the ECO's database. Pins and their order
# must not move, so the LEF and the pin-order tables are compared with release
# 1.0's.
$(ECO1_STAMPS)/views.done: $(ECO1_STAMPS)/final.done $(STAMPS)/views.done $(SDC) $(VIEW_SCRIPTS) scripts/compare_views.py
	$(MAKE) --no-print-directory handoff-views BUILD=$(ECO1_BUILD) HANDOFF=$(ECO1_HANDOFF)
	$(MAKE) --no-print-directory eco1-compare-views
	$(MAKE) --no-print-directory eco1-compare-views-mutants
	touch $@

eco1-views: $(ECO1_STAMPS)/views.done

eco1-compare-views:
	python3 scripts/compare_views.py $(HANDOFF) $(ECO1_HANDOFF)

# The comparison must fail on copies of the ECO's views broken in each way
# that it looks for
eco1-compare-views-mutants:
	@for case in tests/cases/compare_views_*.sed; do \
		name=$$(basename $$case .sed); \
		rm -rf build/eco/mutants/$$name; mkdir -p build/eco/mutants/$$name; \
		cp $(ECO1_HANDOFF)/pollux_prml.lef $(ECO1_HANDOFF)/pollux_prml_pins_*.csv build/eco/mutants/$$name/; \
		target=build/eco/mutants/$$name/$$(sed -n 's/^# file: *//p' $$case); \
		sed -f $$case $(ECO1_HANDOFF)/$$(basename $$target) > $$target; \
		if cmp -s $$target $(ECO1_HANDOFF)/$$(basename $$target); then \
			echo "mutant $$name: the case changes nothing"; exit 1; \
		fi; \
		if python3 scripts/compare_views.py $(HANDOFF) build/eco/mutants/$$name > build/eco/mutants/$$name.log 2>&1; then \
			echo "mutant $$name: not caught"; exit 1; \
		else \
			echo "mutant $$name: caught: $$(grep -m1 '^FAIL' build/eco/mutants/$$name.log)"; \
		fi; \
	done

# wires.py's check that a wire keeps its shape when its type is set must stop
# on a wire that comes back moved (tests/wires_shape_mutant.py)
eco1-wires-mutant: $(ECO1_STAMPS)/final.done
	openroad -python -no_splash -exit tests/wires_shape_mutant.py $(ECO1_DB)/final.odb build/eco/mutants/wires

eco1: eco1-synth eco1-views $(PROJECT_DIR)/$(ECO1)/route.png $(PROJECT_DIR)/$(ECO1)/change.png
