SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
export FLOW_HOME PDK_ROOT

PROJECT_DIR := $(CURDIR)
BUILD       ?= $(PROJECT_DIR)/build/flow
STAMPS      := $(BUILD)/stamps
DB          := $(BUILD)/db
VIEWS       := $(BUILD)/views
HANDOFF     := $(PROJECT_DIR)/build/views
NUM_CORES   ?= 8
# Detailed routing alone scales with threads
ROUTE_CORES ?= 12

VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))

# A derivative names its own configuration, the settings files that it adds
# to the shared ones, and its floorplan check's options
FLOW_CONFIG     ?= flow/config.mk
CONFIG_INPUTS   ?=
FLOORPLAN_FLAGS ?=

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT_DIR)/$(FLOW_CONFIG) \
	WORK_HOME=$(BUILD)/orfs FLOW_VARIANT=base \
	PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(BUILD) \
	NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(abspath $(VERILOG_FILES))"
RESULTS = $(BUILD)/orfs/results/sky130hd/pollux_prml/base
LOGS    = $(BUILD)/orfs/logs/sky130hd/pollux_prml/base

SRAM_DIR   = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_NAMES = sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEWS = $(foreach name,$(SRAM_NAMES),$(VIEWS)/$(name).lef $(VIEWS)/$(name)_TT_1p8V_25C.lib \
	$(VIEWS)/$(name)_TT_1p8V_25C_fast.lib)

SDC = flow/constraints/pollux_prml.sdc

# Inputs of each stage beyond those of the stage before it
SYNTH_INPUTS = $(VERILOG_FILES) flow/config.mk \
	$(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef $(SRAM_DIR)/lib/$(name)_TT_1p8V_25C.lib)
SIZE_INPUTS = $(SDC) flow/floorplan.mk flow/floorplan_size.tcl flow/macros.tcl flow/tapcell.tcl flow/scan_common.tcl \
	$(CONFIG_INPUTS)
FLOORPLAN_INPUTS = $(BUILD)/floorplan_size.mk flow/pins.tcl flow/scan_replace.tcl flow/regions.tcl flow/pdn.tcl \
	flow/grid_check.tcl
GLOBAL_PLACE_INPUTS = flow/place.mk flow/scan_stitch.tcl
PLACE_INPUTS = flow/padding.tcl flow/place_report.tcl
CTS_INPUTS = flow/cts.mk flow/cts_trunk.tcl flow/cts_finish.tcl flow/cts_post.tcl
ROUTE_INPUTS = flow/route.mk flow/route_setup.tcl flow/route_antenna.tcl

.PHONY: all synth floorplan global_place place cts route eco final views signoff \
	ci ci-flow check-floorplan check-floorplan-mutants picture clean FORCE
all: place

# STAMPS
# A stage runs again when the hash of its inputs changes, not their dates.
# Each hash also covers the stage before it, so a change runs every later
# stage, and is taken once that stage is done, since some inputs (the
# outline) are made by it. Each make takes its own temporary file, so that a
# trial can read a stage while the next one runs. $(call hash,NAME,UPSTREAM,FILES)
define hash
	@mkdir -p $(STAMPS)
	@new=$(STAMPS)/$(1).new.$$$$; \
	{ cat $(if $(2),$(STAMPS)/$(2).hash) /dev/null; $(if $(3),sha256sum $(3),true) | sed -e 's|$(BUILD)/||' -e 's|$(PROJECT_DIR)/||'; \
	   openroad -version; yosys -V; } | sha256sum > $$new; \
	if cmp -s $$new $(STAMPS)/$(1).hash; then rm $$new; \
	else mv $$new $(STAMPS)/$(1).hash; echo "stage $(1): inputs changed"; fi
endef

# RUN-TIME SRAM VIEWS
# Liberty without the 0.04 ns pin slew limit, which stops repair_design at the
# slow corner, and a second copy under its own library name for the fast
# corner; LEF with an antenna gate area on every input pin, which the kit's
# abstract lacks.
$(VIEWS)/%_TT_1p8V_25C.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(VIEWS)
	sed '/max_transition *: *0.04 *;/d' $< > $@

$(VIEWS)/%_TT_1p8V_25C_fast.lib: $(VIEWS)/%_TT_1p8V_25C.lib
	sed '1,5s/^library *( *\([A-Za-z0-9_]*\) *)/library (\1_fast)/' $< > $@

$(VIEWS)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(VIEWS)
	awk '/^ *PIN /{pin=1} pin && /DIRECTION INPUT/{print; print "      ANTENNAGATEAREA 0.06 ;"; next} /^ *END /{pin=0} {print}' $< > $@

# SYNTHESIS
$(STAMPS)/synth.hash: FORCE
	$(call hash,synth,,$(SYNTH_INPUTS))

$(STAMPS)/synth.done: $(STAMPS)/synth.hash $(SRAM_VIEWS)
	@test -n "$(VERILOG_FILES)" || { echo "no RTL in rtl/"; exit 1; }
	rm -f $(RESULTS)/1_*
	$(ORFS) do-yosys-canonicalize do-yosys
	@mkdir -p $(DB)
	cp $(RESULTS)/1_2_yosys.v $(DB)/synth.v
	touch $@

synth: $(STAMPS)/synth.done

# OUTLINE
# The constraints join here, so that a change to them does not synthesize again
$(STAMPS)/size.hash: FORCE | $(STAMPS)/synth.done
	$(call hash,size,synth,$(SIZE_INPUTS))

$(STAMPS)/size.done: $(STAMPS)/size.hash $(STAMPS)/synth.done
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	cp $(RESULTS)/1_synth.odb $(DB)/synth.odb
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/floorplan_size.tcl RUN_LOG_NAME_STEM=floorplan_size
	touch $@

# FLOORPLAN
$(STAMPS)/floorplan.hash: FORCE | $(STAMPS)/size.done
	$(call hash,floorplan,size,$(FLOORPLAN_INPUTS))

# ORFS repairs setup in the floorplan step on wire-load estimates, before any
# net is buffered; the reset and scan enable nets then fail everywhere, and
# the loop runs for many minutes without gain. The margin switches it off.
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash $(STAMPS)/size.done
	rm -f $(RESULTS)/2_*
	$(ORFS) SETUP_SLACK_MARGIN=-1000 do-floorplan
	cp $(RESULTS)/2_floorplan.odb $(DB)/floorplan.odb
	touch $@

floorplan: $(STAMPS)/floorplan.done

# PLACEMENT
$(STAMPS)/global_place.hash: FORCE | $(STAMPS)/floorplan.done
	$(call hash,global_place,floorplan,$(GLOBAL_PLACE_INPUTS))

$(STAMPS)/global_place.done: $(STAMPS)/global_place.hash $(STAMPS)/floorplan.done
	rm -f $(RESULTS)/3_*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(RESULTS)/3_3_place_gp.odb $(DB)/global_place.odb
	touch $@

global_place: $(STAMPS)/global_place.done

$(STAMPS)/place.hash: FORCE | $(STAMPS)/global_place.done
	$(call hash,place,global_place,$(PLACE_INPUTS))

$(STAMPS)/place.done: $(STAMPS)/place.hash $(STAMPS)/global_place.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(RESULTS)/3_place.odb $(DB)/place.odb
	touch $@

$(BUILD)/place.png: $(STAMPS)/place.done flow/picture.tcl flow/picture.py
	ODB_FILE=$(DB)/place.odb DEF_FILE=$(BUILD)/place_picture.def \
		openroad -no_init -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1
	klayout -b -r flow/picture.py -rd def_file=$(BUILD)/place_picture.def -rd png=$@ \
		-rd lefs="$(filter %.lef,$(SRAM_VIEWS))" >> $(BUILD)/picture.log 2>&1
	test -s $@

picture: $(BUILD)/place.png

# Congestion and timing on global routes of the placed design, before the tree
.PHONY: place-groute
place-groute: $(STAMPS)/place.done
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/place_groute.tcl RUN_LOG_NAME_STEM=place_groute \
		GROUTE_DB=$(DB)/place.odb GROUTE_REPORT=$(BUILD)/place_congestion.rpt
	grep -E '^place_groute:|Total|GRT-0096|GRT-0116' $(LOGS)/place_groute.log

place: $(STAMPS)/place.done $(BUILD)/place.png
	python3 scripts/check_floorplan.py $(FLOORPLAN_FLAGS) $(DB)/place.odb

# CLOCK TREE, ROUTING AND FINISHING
$(STAMPS)/cts.hash: FORCE | $(STAMPS)/place.done
	$(call hash,cts,place,$(CTS_INPUTS))

$(STAMPS)/cts.done: $(STAMPS)/cts.hash $(STAMPS)/place.done
	rm -f $(RESULTS)/4_*
	$(ORFS) do-cts
	cp $(RESULTS)/4_cts.odb $(DB)/cts.odb
	touch $@

cts: $(STAMPS)/cts.done

$(STAMPS)/route.hash: FORCE | $(STAMPS)/cts.done
	$(call hash,route,cts,$(ROUTE_INPUTS))

$(STAMPS)/route.done: $(STAMPS)/route.hash $(STAMPS)/cts.done
	rm -f $(RESULTS)/5_*
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-route
	cp $(RESULTS)/5_route.odb $(DB)/route.odb
	touch $@

route: $(STAMPS)/route.done

# ECO on the routed database: the diodes of the last antenna repairs come
# after the last repair of slew and capacitance. Each round is judged on
# sign-off's extraction rules, maximum RC for slew, capacitance and fanout at
# ss and minimum RC for hold at ff, and rounds repeat until a check of the
# routed result finds no miss.
ECO_ROUNDS = 8
ECO_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
ECO_RUN = $(RESULTS)/5_4_eco

# The kit's SRAM Liberty limits the outputs' load on the bus group, which the
# flow's timer does not pass to the bus's pins, while sign-off judges it. The
# ECO reads copies that repeat the limit in each pin group.
ECO_VIEWS = $(VIEWS)/eco
ECO_SRAM_VIEWS = $(patsubst $(VIEWS)/%,$(ECO_VIEWS)/%,$(SRAM_VIEWS))

$(ECO_VIEWS)/%.lib: $(VIEWS)/%.lib flow/sram_bus_limits.awk
	@mkdir -p $(ECO_VIEWS)
	awk -f flow/sram_bus_limits.awk $< > $@

$(ECO_VIEWS)/%.lef: $(VIEWS)/%.lef
	@mkdir -p $(ECO_VIEWS)
	cp $< $@

$(STAMPS)/eco.hash: FORCE | $(STAMPS)/route.done
	$(call hash,eco,route,flow/eco_extract.tcl flow/eco_check.tcl flow/eco_electrical.tcl flow/eco_limits.tcl \
		flow/sram_bus_limits.awk)

# $(call eco_rounds,ORFS,RUN,LOGS,VIEWS,STEM[,FIRST]): extraction, check and
# repair rounds from RUN_FIRST.odb (RUN_0.odb by default) until the check
# finds nothing; the shell variable round then names the last one
define eco_rounds
	round=$(or $(6),0); \
	while true; do \
		for rules in max min; do \
			$(1) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=$(5)_extract_$${rules}_$$round \
				ECO_IN=$(2)_$$round.odb ECO_RULES=$(ECO_RULES).$$rules.calibre \
				ECO_SPEF=$(2)_$${round}_$$rules.spef || exit 1; \
		done; \
		$(1) VIEWS_DIR=$(4) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_check.tcl RUN_LOG_NAME_STEM=$(5)_check_$$round \
			ECO_IN=$(2)_$$round.odb ECO_SPEF=$(2)_$${round}_max.spef \
			ECO_SPEF_MIN=$(2)_$${round}_min.spef ECO_COUNT=$(2)_$$round.count || exit 1; \
		misses=$$(cat $(2)_$$round.count); \
		echo "eco: $$misses misses after round $$round"; \
		test "$$misses" -eq 0 && break; \
		test $$round -lt $$(( $(or $(6),0) + $(ECO_ROUNDS) )) || { echo "eco: misses remain after $(ECO_ROUNDS) rounds"; exit 1; }; \
		for attempt in 1 2 3 4; do \
			listed=$$(cat $(2)_$$((round + 1)).reroute 2>/dev/null | wc -l); \
			$(1) NUM_CORES=$(ROUTE_CORES) VIEWS_DIR=$(4) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_electrical.tcl \
				RUN_LOG_NAME_STEM=$(5)_$$((round + 1)) ECO_IN=$(2)_$$round.odb \
				ECO_SPEF=$(2)_$${round}_max.spef ECO_SPEF_MIN=$(2)_$${round}_min.spef \
				ECO_OUT=$(2)_$$((round + 1)).odb ECO_LOG=$(3)/$(5)_$$((round + 1)).log \
				ECO_REROUTE=$(2)_$$((round + 1)).reroute && break; \
			test $$(cat $(2)_$$((round + 1)).reroute 2>/dev/null | wc -l) -gt $$listed || exit 1; \
			test $$attempt -lt 4 || exit 1; \
		done; \
		round=$$((round + 1)); \
	done
endef

# ECO_RESUME=N takes the stage up again at round N's database, which a run
# of the stage with the same inputs left when it stopped after ECO_ROUNDS
# rounds; the rounds then go on to N + ECO_ROUNDS at most.
ECO_RESUME ?=

$(STAMPS)/eco.done: $(STAMPS)/eco.hash $(STAMPS)/route.done $(ECO_SRAM_VIEWS)
	if [ -n "$(ECO_RESUME)" ]; then \
		test -s $(ECO_RUN)_$(ECO_RESUME).odb || { echo "eco: no round $(ECO_RESUME) to resume"; exit 1; }; \
		rm -f $(RESULTS)/5_route.odb; \
	else \
		rm -f $(RESULTS)/5_route.odb $(ECO_RUN)_*; \
		cp $(DB)/route.odb $(ECO_RUN)_0.odb; \
	fi
	$(call eco_rounds,$(ORFS),$(ECO_RUN),$(LOGS),$(ECO_VIEWS),5_4_eco,$(ECO_RESUME)); \
	cp $(ECO_RUN)_$$round.odb $(RESULTS)/5_route.odb; \
	cp $(ECO_RUN)_$$round.odb $(DB)/eco.odb
	touch $@

eco: $(STAMPS)/eco.done

$(STAMPS)/final.hash: FORCE | $(STAMPS)/eco.done
	$(call hash,final,eco,)

$(STAMPS)/final.done: $(STAMPS)/final.hash $(STAMPS)/eco.done
	rm -f $(RESULTS)/6_*
	$(ORFS) do-finish
	$(ORFS) do-gds
	cp $(RESULTS)/6_final.odb $(DB)/final.odb
	cp $(RESULTS)/6_final.gds $(DB)/final.gds
	touch $@

$(BUILD)/route.png: $(STAMPS)/final.done flow/picture_routed.py
	klayout -b -r flow/picture_routed.py -rd gds=$(DB)/final.gds -rd png=$@ > $(BUILD)/picture_routed.log 2>&1
	test -s $@

final: $(STAMPS)/final.done $(BUILD)/route.png

# HAND-OFF VIEWS
# Written from the final database by the project's scripts, one corner per
# session. Parasitics are extracted as sign-off extracts them: the kit's
# max-RC rules at the slow corner and min-RC rules at the fast one.
# `make handoff-views DB=... HANDOFF=...` writes them from another database.
.PHONY: handoff-views check-views check-views-mutants
RCX_DIR   = $(PDK_ROOT)/sky130A/libs.tech/openlane
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
TECH_LEF  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
VIEW_LIBS_slow  = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(foreach name,$(SRAM_NAMES),$(VIEWS)/$(name)_TT_1p8V_25C.lib)
VIEW_LIBS_fast  = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(foreach name,$(SRAM_NAMES),$(VIEWS)/$(name)_TT_1p8V_25C_fast.lib)
VIEW_RULES_slow = $(RCX_DIR)/rules.openrcx.sky130A.max.calibre
VIEW_RULES_fast = $(RCX_DIR)/rules.openrcx.sky130A.min.calibre
VIEW_THREADS ?= 4
VIEW_LOGS    ?= $(BUILD)/views_logs
VIEW_SCRIPTS = flow/views.tcl flow/views_sdc.tcl scripts/pin_order.py scripts/check_views.py scripts/check_sdc.tcl \
	signoff/clock_report.py signoff/clock_report.tcl
VIEW_OPENROAD = openroad -no_init -no_splash -threads $(VIEW_THREADS) -exit
export VIEW_THREADS

# $(call corner_views,CORNER): SPEF, Liberty and, at slow, netlist and LEF
define corner_views
VIEW_CORNER=$(1) VIEW_DB=$(DB)/final.odb VIEW_OUT=$(HANDOFF) VIEW_SDC=$(SDC) VIEW_TECH_LEF=$(TECH_LEF) \
	VIEW_LIBS="$(VIEW_LIBS_$(1))" VIEW_RULES=$(VIEW_RULES_$(1)) \
	$(VIEW_OPENROAD) flow/views.tcl > $(VIEW_LOGS)/views_$(1).log 2>&1
endef

# $(call mode_sdc,MODE): the mode's constraints, after the slow SPEF
define mode_sdc
VIEW_MODE=$(1) VIEW_DB=$(DB)/final.odb VIEW_OUT=$(HANDOFF) VIEW_SDC=$(SDC) VIEW_LIBS="$(VIEW_LIBS_slow)" \
	VIEW_SPEF=$(HANDOFF)/pollux_prml_slow.spef PROJECT_DIR=$(PROJECT_DIR) \
	$(VIEW_OPENROAD) flow/views_sdc.tcl > $(VIEW_LOGS)/views_sdc_$(1).log 2>&1
endef

$(STAMPS)/views.done: $(STAMPS)/final.done $(SDC) $(VIEW_SCRIPTS) $(wildcard tests/cases/views_sdc_*.sed)
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory check-views-mutants
	touch $@

views: $(STAMPS)/views.done

# The clock targets are judged at sign-off. Here the capture view must be
# written and the clock script must have run to its verdict, which is shown.
handoff-views: $(SRAM_VIEWS)
	rm -rf $(HANDOFF) $(VIEW_LOGS)
	mkdir -p $(HANDOFF) $(VIEW_LOGS)
	cp $(DB)/final.gds $(HANDOFF)/pollux_prml.gds
	$(call corner_views,slow)
	$(call corner_views,fast)
	$(call mode_sdc,func)
	$(call mode_sdc,shift)
	python3 scripts/pin_order.py $(DB)/final.odb --out $(HANDOFF)
	python3 signoff/clock_report.py $(DB)/final.odb --views $(VIEWS) --spef-ss $(HANDOFF)/pollux_prml_slow.spef \
		--spef-ff $(HANDOFF)/pollux_prml_fast.spef --view $(HANDOFF)/pollux_prml_capture.rpt \
		--log-dir $(VIEW_LOGS)/clock_report > $(VIEW_LOGS)/clock_report.log 2>&1 || true
	grep -E '^CLOCKS (PASS|FAIL)' $(VIEW_LOGS)/clock_report.log
	VIEW_LOGS=$(VIEW_LOGS) python3 scripts/check_views.py $(HANDOFF)

check-views:
	VIEW_LOGS=$(VIEW_LOGS) python3 scripts/check_views.py $(HANDOFF)

# The constraint check must fail on a copy of the func SDC broken in each way
# that it looks for
check-views-mutants:
	@test -s $(HANDOFF)/pollux_prml_func.sdc || { echo "no $(HANDOFF)/pollux_prml_func.sdc: make views first"; exit 1; }
	@mkdir -p $(VIEW_LOGS)/mutants
	@for case in tests/cases/views_sdc_*.sed; do \
		name=$$(basename $$case .sed); \
		sed -f $$case $(HANDOFF)/pollux_prml_func.sdc > $(VIEW_LOGS)/mutants/$$name.sdc; \
		if cmp -s $(HANDOFF)/pollux_prml_func.sdc $(VIEW_LOGS)/mutants/$$name.sdc; then \
			echo "mutant $$name: the case changes nothing"; exit 1; \
		fi; \
		if VIEW_LOGS=$(VIEW_LOGS)/mutants python3 scripts/check_views.py $(HANDOFF) --sdc $(VIEW_LOGS)/mutants/$$name.sdc func \
			> $(VIEW_LOGS)/mutants/$$name.log 2>&1; then \
			echo "mutant $$name: not caught"; exit 1; \
		else \
			echo "mutant $$name: caught: $$(grep -m1 '^FAIL' $(VIEW_LOGS)/mutants/$$name.log)"; \
		fi; \
	done

# CHECKS
# The flow through global placement stops on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an open supply pin.
ci-flow: $(STAMPS)/global_place.done
	for mode in flow func shift; do \
		SIGNOFF_MODE=$$mode $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/check_placed.tcl \
			RUN_LOG_NAME_STEM=check_placed_$$mode CHECK_DB=$(DB)/global_place.odb || exit 1; \
		! grep -E '^\[(WARNING|ERROR) (STA|ORD|ODB)-' $(LOGS)/check_placed_$$mode.log \
			|| { echo "ci-flow: constraints of mode $$mode do not read cleanly"; exit 1; }; \
	done
	python3 scripts/check_floorplan.py $(FLOORPLAN_FLAGS) $(DB)/global_place.odb

check-floorplan: $(STAMPS)/global_place.done
	python3 scripts/check_floorplan.py $(FLOORPLAN_FLAGS) $(DB)/global_place.odb

# The floorplan check must fail on a database that breaks each rule
check-floorplan-mutants: $(STAMPS)/global_place.done
	for mutation in $$(python3 scripts/check_floorplan.py $(FLOORPLAN_FLAGS) --list-mutations); do \
		if python3 scripts/check_floorplan.py $(FLOORPLAN_FLAGS) --mutate $$mutation $(DB)/global_place.odb > $(BUILD)/mutant_$$mutation.log 2>&1; then \
			echo "mutant $$mutation: not caught"; exit 1; \
		else \
			echo "mutant $$mutation: caught: $$(grep FAIL $(BUILD)/mutant_$$mutation.log | head -1)"; \
		fi; \
	done

# BENCH
# The released bench takes the bench patches of ECO 1, of the detector
# change and of the rate-step mend, then the project's bench additions in
# tests/bench and the REF_SHIFT change run, in a copy under build/, which
# both sign-off configurations read.
# The files in tb/ are the locked bench and are never edited. The
# compact flow and the CI groups read the copy at the same time, so it is
# made before they start, and each make takes its own temporary hash file.
BENCH_SRC     = build/bench
BENCH_PATCHES = eco/loop_freq/tb.patch eco/detector/tb.patch eco/rate_step/tb.patch tests/bench/core_resets.patch \
                eco/ref_shift/tb.patch

$(BENCH_SRC)/source.hash: FORCE
	@mkdir -p $(BENCH_SRC)
	@new=$(BENCH_SRC)/source.new.$$$$; \
	sha256sum $(wildcard tb/*.sv tb/models/*.v) $(BENCH_PATCHES) | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "bench copy: inputs changed"; fi

$(BENCH_SRC)/source.done: $(BENCH_SRC)/source.hash
	rm -rf $(BENCH_SRC)/tb
	cp -r tb $(BENCH_SRC)/
	for patch in $(BENCH_PATCHES); do patch -d $(BENCH_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

.PHONY: bench-source
bench-source: $(BENCH_SRC)/source.done

include flow/compact/compact.mk

# SIGN-OFF
# The command judges both releases, and the project's own scripts cover the
# targets that it does not measure. Every step runs, and the last line counts.
SIGNOFF_OUT = build/signoff/pollux_prml
# --record renews runs/signoff.csv
SIGNOFF_FLAGS ?=
# --record rewrites runs/signoff.csv, so sign-off runs take a lock in turn
SIGNOFF_LOCK = flock build/signoff.lock
SIGNOFF_STEPS = \
	"$(SIGNOFF_LOCK) signoff run signoff/pollux_prml.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)" \
	"python3 signoff/scan_shift.py $(DB)/final.odb --work build/ownchecks/scan_shift_final" \
	"python3 signoff/four_state.py" \
	"python3 signoff/clock_report.py $(DB)/final.odb --spef-ss $(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef \
		--spef-ff $(SIGNOFF_OUT)/parasitics/ff_n40C_1v95.spef --view $(HANDOFF)/pollux_prml_capture.rpt \
		--log-dir build/ownchecks/clock_report" \
	"python3 scripts/check_floorplan.py $(DB)/place.odb" \
	"$(MAKE) --no-print-directory loop-bench" \
	"$(MAKE) --no-print-directory loop-bench-mutants" \
	"$(MAKE) --no-print-directory ref-adapt-check" \
	"$(MAKE) --no-print-directory ref-adapt-check-mutants"
COMPACT_SIGNOFF_OUT = build/signoff/pollux_prml_compact
COMPACT_SIGNOFF_RUN = signoff run signoff/pollux_prml_compact.toml -j $(COMPACT_CORES) --out $(COMPACT_SIGNOFF_OUT) \
	$(SIGNOFF_FLAGS)
COMPACT_SIGNOFF_STEPS = \
	"cat build/compact_signoff.log && test \"\$$(cat build/compact_signoff.status)\" = 0" \
	"python3 signoff/scan_shift.py $(COMPACT_DB)/final.odb --work build/ownchecks/scan_shift_compact" \
	"python3 signoff/four_state.py --work build/ownchecks/four_state_compact" \
	"python3 signoff/clock_report.py $(COMPACT_DB)/final.odb --views $(COMPACT_BUILD)/views \
		--spef-ss $(COMPACT_SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef \
		--spef-ff $(COMPACT_SIGNOFF_OUT)/parasitics/ff_n40C_1v95.spef --view $(COMPACT_HANDOFF)/pollux_prml_capture.rpt \
		--log-dir build/ownchecks/clock_report_compact" \
	"python3 scripts/check_floorplan.py $(COMPACT_FLAGS) $(COMPACT_DB)/place.odb" \
	"$(MAKE) --no-print-directory compact-compare-orders" \
	"$(MAKE) --no-print-directory compact-compare-orders-mutants"

# The derivative builds beside the full-size block with its own thread
# counts, and its sign-off run starts once it is built. Its flow and sign-off
# logs go to build/. The full-size block's steps run as soon as it is built,
# and the derivative's steps, which show its sign-off log and then run its
# own checks, once it is done. The bench copy and the SRAM views that both
# read are made first. A failed build of the derivative leaves its steps to
# fail.
signoff:
	@mkdir -p build; rm -f build/compact_signoff.log build/compact_signoff.status; \
	$(MAKE) --no-print-directory bench-source $(SRAM_VIEWS) || exit 1; \
	( $(MAKE) --no-print-directory compact > build/compact_flow.log 2>&1 || exit 1; \
	  $(SIGNOFF_LOCK) $(COMPACT_SIGNOFF_RUN) > build/compact_signoff.log 2>&1; \
	  echo $$? > build/compact_signoff.status ) & compact=$$!; \
	$(MAKE) --no-print-directory views || { wait $$compact; exit 1; }; \
	passed=0; failed=0; \
	run_steps() { \
		for step in "$$@"; do \
			echo "=== $$step"; \
			if eval $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "=== failed: $$step"; fi; \
		done; \
	}; \
	run_steps $(SIGNOFF_STEPS); \
	wait $$compact; compact_built=$$?; \
	echo "=== compact flow ended with status $$compact_built (build/compact_flow.log)"; \
	test $$compact_built -eq 0 || { failed=$$((failed + 1)); echo "=== failed: the compact flow"; }; \
	run_steps $(COMPACT_SIGNOFF_STEPS); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# LOOP PROBE RUNS
# The loop filter and loop latency runs read inside the design, so they build
# apart from the listed bench runs, with LOOP_PROBES defined. Each broken loop
# filter in tests/cases must fail them.
LOOP_BENCH = build/loop_bench
.PHONY: loop-bench loop-bench-mutants
loop-bench:
	scripts/loop_bench.sh $(LOOP_BENCH)/base

loop-bench-mutants:
	@for case in tests/cases/loop_filter_*.sed; do \
		name=$$(basename $$case .sed); \
		mkdir -p $(LOOP_BENCH)/$$name; \
		sed -f $$case rtl/loop_filter.sv > $(LOOP_BENCH)/$$name/loop_filter.sv; \
		if cmp -s rtl/loop_filter.sv $(LOOP_BENCH)/$$name/loop_filter.sv; then \
			echo "mutant $$name: the case changes nothing"; exit 1; \
		fi; \
		if scripts/loop_bench.sh $(LOOP_BENCH)/$$name $(LOOP_BENCH)/$$name/loop_filter.sv > $(LOOP_BENCH)/$$name.log 2>&1; then \
			echo "mutant $$name: not caught"; exit 1; \
		else \
			echo "mutant $$name: caught: $$(grep -m1 '^FAIL' $(LOOP_BENCH)/$$name.log)"; \
		fi; \
	done

# REFERENCE LEVEL CHECK
# ref_adapt against the model's pair update on random decided pairs, with
# every level compared after every edge. Each broken copy in tests/cases must
# fail it.
REF_ADAPT_CHECK = build/ref_adapt
.PHONY: ref-adapt-check ref-adapt-check-mutants
ref-adapt-check:
	python3 tests/ref_adapt/check.py --work $(REF_ADAPT_CHECK)/base

ref-adapt-check-mutants:
	@for case in tests/cases/ref_adapt_*.sed; do \
		name=$$(basename $$case .sed); \
		mkdir -p $(REF_ADAPT_CHECK)/$$name; \
		sed -f $$case rtl/ref_adapt.sv > $(REF_ADAPT_CHECK)/$$name/ref_adapt.sv; \
		if cmp -s rtl/ref_adapt.sv $(REF_ADAPT_CHECK)/$$name/ref_adapt.sv; then \
			echo "mutant $$name: the case changes nothing"; exit 1; \
		fi; \
		if python3 tests/ref_adapt/check.py --rtl $(REF_ADAPT_CHECK)/$$name/ref_adapt.sv \
				--work $(REF_ADAPT_CHECK)/$$name > $(REF_ADAPT_CHECK)/$$name.log 2>&1; then \
			echo "mutant $$name: not caught"; exit 1; \
		else \
			echo "mutant $$name: caught: $$(grep -m1 '^FAIL' $(REF_ADAPT_CHECK)/$$name.log)"; \
		fi; \
	done

# LOST RESETS
# Each case in FOUR_STATE_CASES must make the four-state check see an unknown
# output; a check that fails without one, as when the case does not apply,
# fails the target. Each CASE:TEST in BENCH_CASES must fail the bench's
# +test=TEST: the lost reset fails the resets run, whose core resets in
# mid-run read every LEVEL back, and REF_SHIFT taken late fails refchange.
FOUR_STATE_CASES = tests/cases/four_state_aligned_reset_removed.patch tests/cases/reset_lost_ref_adapt_update1.patch
BENCH_CASES = tests/cases/reset_lost_ref_adapt_update1.patch:resets tests/cases/ref_shift_taken_at_step.patch:refchange
.PHONY: four-state-mutants bench-case-mutants
four-state-mutants:
	@mkdir -p build/ownchecks; \
	for case in $(FOUR_STATE_CASES); do \
		name=$$(basename $$case .patch); \
		log=build/ownchecks/four_state_$$name.log; \
		if python3 signoff/four_state.py --patch $$case --work build/ownchecks/four_state_$$name > $$log 2>&1; then \
			echo "mutant $$name: not caught"; exit 1; \
		elif grep -q '^UNKNOWN' $$log; then \
			echo "mutant $$name: caught: $$(grep -m1 '^UNKNOWN' $$log)"; \
		else \
			echo "mutant $$name: the check failed without an unknown output, see $$log"; exit 1; \
		fi; \
	done

bench-case-mutants: bench-source
	@for pair in $(BENCH_CASES); do \
		case=$${pair%%:*}; test_name=$${pair##*:}; \
		name=$$(basename $$case .patch); \
		result=$$(scripts/bench_case.sh build/bench_case/$$name $$case $$test_name); status=$$?; \
		echo "mutant $$name: $$result"; \
		test $$status -eq 0 || exit 1; \
	done

# CONTINUOUS INTEGRATION
# The function checks run beside the flow, each group in order. Every step
# runs even when an earlier one failed, and the last line counts them.
CI_LOG = build/ci
CI_FUNCTION_STEPS = \
	"sh scripts/lint.sh" \
	"$(MAKE) --no-print-directory bench-source" \
	"signoff run signoff/pollux_prml.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci_function" \
	"$(MAKE) --no-print-directory loop-bench" \
	"$(MAKE) --no-print-directory ref-adapt-check" \
	"$(MAKE) --no-print-directory ref-adapt-check-mutants" \
	"python3 signoff/four_state.py --work build/ownchecks/four_state_ci" \
	"$(MAKE) --no-print-directory four-state-mutants" \
	"$(MAKE) --no-print-directory bench-case-mutants"
CI_FLOW_STEPS = \
	"$(MAKE) --no-print-directory ci-flow" \
	"$(MAKE) --no-print-directory check-floorplan-mutants" \
	"signoff run signoff/pollux_prml.toml --early $(DB)/global_place.odb -j 4 --out build/signoff/ci_early"
CI_COMPACT_STEPS = \
	"$(MAKE) --no-print-directory compact-ci-flow" \
	"$(MAKE) --no-print-directory compact-check-floorplan-mutants" \
	"signoff run signoff/pollux_prml_compact.toml --early $(COMPACT_DB)/global_place.odb -j 4 --out build/signoff/ci_compact_early"

define ci_group
	passed=0; failed=0; \
	for step in $(2); do \
		echo "=== $$step"; \
		if eval $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "=== failed: $$step"; fi; \
	done; \
	echo "$$passed $$failed" > $(CI_LOG)/$(1).count
endef

# The bench copy and the SRAM views are shared by the groups, so they are
# made before the groups start; a failure shows again in the function group.
ci:
	@rm -rf $(CI_LOG); mkdir -p $(CI_LOG); \
	$(MAKE) --no-print-directory bench-source $(SRAM_VIEWS) > $(CI_LOG)/shared.log 2>&1; \
	( $(call ci_group,function,$(CI_FUNCTION_STEPS)) ) > $(CI_LOG)/function.log 2>&1 & \
	( $(call ci_group,compact,$(CI_COMPACT_STEPS)) ) > $(CI_LOG)/compact.log 2>&1 & \
	( $(call ci_group,flow,$(CI_FLOW_STEPS)) ) 2>&1 | tee $(CI_LOG)/flow.log; \
	wait; \
	cat $(CI_LOG)/function.log $(CI_LOG)/compact.log; \
	passed=0; failed=0; \
	for group in function compact flow; do \
		test -s $(CI_LOG)/$$group.count || { echo "=== group $$group left no count"; failed=$$((failed + 1)); continue; }; \
		read group_passed group_failed < $(CI_LOG)/$$group.count; \
		passed=$$((passed + group_passed)); failed=$$((failed + group_failed)); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)/orfs $(STAMPS) $(DB) $(VIEWS) $(HANDOFF)

# OWN SCAN AND FOUR-STATE CHECKS
# Chains are flushed on the placed database unless SCAN_DB names another
SCAN_DB ?= $(DB)/place.odb
.PHONY: scan-shift four-state
scan-shift:
	python3 signoff/scan_shift.py $(SCAN_DB)

four-state:
	python3 signoff/four_state.py

# CLOCK TARGETS
# Insertion, skew and lane capture skew on the built tree; CLOCK_DB names a later database
CLOCK_DB ?= $(DB)/cts.odb
.PHONY: clock-report
clock-report:
	python3 signoff/clock_report.py $(CLOCK_DB)

# Tree paths of the latest and earliest clk_core sinks, branches and gates;
# CLOCK_SPEF empty for the placement estimate
CLOCK_SPEF ?=
.PHONY: clock-paths
clock-paths:
	@mkdir -p build/clock_paths
	CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=ss CLOCK_VIEWS=$(VIEWS) CLOCK_PATHS=20 CLOCK_BRANCH_PATHS= \
		CLOCK_SDC=$(SDC) CLOCK_SPEF=$(CLOCK_SPEF) \
		openroad -no_init -no_splash -threads 4 -exit flow/clock_paths.tcl > build/clock_paths/paths.log 2>&1
	grep -E '^(FIGURE|DONE)' build/clock_paths/paths.log
	grep -q '^DONE' build/clock_paths/paths.log
