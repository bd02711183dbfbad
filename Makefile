BUILD := build
RELEASE_RTL := rtl/vte_pkg.sv $(filter-out rtl/vte_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/func.sdc constraints/shift.sdc
THREADS ?= 2

# LAYOUT
# release builds the layout of rtl/ through the whole flow. eco1 takes
# release 1.0's routed database, in RELEASE_BUILD, through ECO 1
# (doc/eco-sync.rst): its RTL and bench are copies under $(BUILD)/src with
# the patches in eco/ applied, and synthesis of that RTL is the reference
# for equivalence. eco2 takes ECO 1's routed database, in ECO1_BUILD,
# through ECO 2 (doc/eco-timing.rst), with the same RTL and bench. make
# eco1, eco2, signoff-eco1 and signoff-eco2 set this up. The two ECOs start
# from release 1.0's RTL and layout, which rtl/ no longer builds: it holds
# ECO 1's patch and the repairs made since. Their scripts and patches stay
# here, outside the build and CI, and they run at commit 635922f.
LAYOUT ?= release
ifneq ($(LAYOUT),release)
$(error LAYOUT=$(LAYOUT) starts from release 1.0's RTL, which rtl/ no longer holds: build the ECOs at commit 635922f)
endif
ifeq ($(LAYOUT),release)
RTL_DIR := rtl
DESIGN_JSON := design.json
SIGNOFF_CONFIG ?= signoff/vte.toml
SIGNOFF_NAME := vte
else ifeq ($(LAYOUT),eco1)
RELEASE_BUILD ?= build
RTL_DIR := $(BUILD)/src/rtl
DESIGN_JSON := $(BUILD)/src/design.json
SIGNOFF_CONFIG ?= signoff/vte_eco1.toml
SIGNOFF_NAME := vte_eco1
START_BUILD := $(RELEASE_BUILD)
else ifeq ($(LAYOUT),eco2)
RELEASE_BUILD ?= build
ECO1_BUILD ?= $(RELEASE_BUILD)/eco1
RTL_DIR := $(BUILD)/src/rtl
DESIGN_JSON := $(BUILD)/src/design.json
SIGNOFF_CONFIG ?= signoff/vte_eco2.toml
SIGNOFF_NAME := vte_eco2
START_BUILD := $(ECO1_BUILD)
else
$(error unknown LAYOUT $(LAYOUT), release, eco1 or eco2)
endif
RTL := $(patsubst rtl/%,$(RTL_DIR)/%,$(RELEASE_RTL))

.PHONY: all synth sdc-check clean

all: synth

include tools/tools.mk

# STAMPS
# A stamp holds the sha256 of a stage's inputs and the tool versions. It is
# rewritten only when that changes, so make redoes a stage on a change of
# content, never of a date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(TOOL_VERSIONS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SYNTH_INPUTS := $(RTL) constraints/func.sdc tools/synth.tcl tools/tools.mk

$(BUILD)/synth/inputs.sha256: $(RTL) FORCE
	$(call stamp,$(SYNTH_INPUTS))

# SYNTHESIS
synth: $(BUILD)/synth/vte.v $(BUILD)/synth/cells.txt

$(BUILD)/synth/cells.txt: $(BUILD)/synth/vte.v scripts/count_cells.py
	python3 scripts/count_cells.py --max-slvt 0.32 $< > $@.new
	mv $@.new $@
	cat $@

# CONSTRAINTS
# The early sign-off reads both modes' constraints on the synthesized netlist.
sdc-check: $(BUILD)/signoff-early/done

$(BUILD)/signoff-early/inputs.sha256: FORCE
	$(call stamp,$(SDC) $(SIGNOFF_CONFIG) signoff/vte.limits.toml $(BUILD)/synth/vte.v)

$(BUILD)/signoff-early/done: $(BUILD)/signoff-early/inputs.sha256 $(BUILD)/synth/vte.v
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/synth/vte.v --out $(BUILD)/signoff-early
	touch $@

clean:
	rm -rf $(BUILD)/synth $(BUILD)/signoff-early

FORCE:

# ECO SOURCES
# The patches of eco/ are applied to fresh copies of rtl/ and tb/ whenever
# either changes in content.
ifneq ($(LAYOUT),release)
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

$(BUILD)/src/sources.sha256: FORCE
	$(call stamp,$(ECO_PATCHES) $(RELEASE_RTL) $(sort $(wildcard tb/*)) design.json scripts/patched_design.py)

$(BUILD)/src/applied: $(BUILD)/src/sources.sha256
	rm -rf $(BUILD)/src/rtl $(BUILD)/src/tb
	cp -r rtl tb $(BUILD)/src/
	for patch in $(ECO_PATCHES); do patch -d $(BUILD)/src -p1 --quiet < $$patch || exit 1; done
	python3 scripts/patched_design.py $(BUILD)/src --out $(BUILD)/src/design.json
	touch $@

$(RTL) $(DESIGN_JSON): $(BUILD)/src/applied ;
endif

# LAYOUT
# Floorplan with scan flops, taps and supply grid, then placement. The
# picture is drawn from the routed DEF with KLayout's Python module.
PNR_DIR := $(BUILD)/pnr
export NETLIST := $(abspath $(BUILD)/synth/vte.v)
export SDC_FILE := $(abspath constraints/func.sdc)
export PNR_DIR
FLOORPLAN_INPUTS := $(BUILD)/synth/vte.v constraints/func.sdc flow/settings.tcl flow/floorplan.tcl \
	flow/scan_swap.tcl flow/pdn.tcl

.PHONY: floorplan place picture check-floorplan

floorplan: $(PNR_DIR)/1_floorplan.def
place: $(PNR_DIR)/2_place.def
picture: $(PNR_DIR)/layout.png

$(PNR_DIR)/1_floorplan.def: $(FLOORPLAN_INPUTS)
	@mkdir -p $(PNR_DIR)
	$(PNR) flow/floorplan.tcl > $(PNR_DIR)/1_floorplan.log 2>&1 || { tail -n 30 $(PNR_DIR)/1_floorplan.log; exit 1; }

PLACE_INPUTS := constraints/func.sdc flow/settings.tcl flow/place.tcl flow/scan_stitch.tcl $(PNR_HOOKS)

$(PNR_DIR)/place.sha256: $(PNR_DIR)/1_floorplan.def FORCE
	$(call stamp,$(PLACE_INPUTS) $(PNR_DIR)/1_floorplan.def)

# Placement stitches the scan chains and writes their order beside the DEF.
$(PNR_DIR)/2_place.def: $(PNR_DIR)/1_floorplan.def $(PNR_DIR)/place.sha256
	$(PNR) flow/place.tcl > $(PNR_DIR)/2_place.log 2>&1 || { tail -n 30 $(PNR_DIR)/2_place.log; exit 1; }

$(PNR_DIR)/scan_chains.txt $(PNR_DIR)/2_place.odb: $(PNR_DIR)/2_place.def

# The picture is drawn from the routed DEF, with the cells coloured by region
# and the core_clk trunk and its 13 gates on top. The legend sits below the die.
$(PNR_DIR)/layout.png: $(PNR_DIR)/final.def scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py --def $(PNR_DIR)/final.def --out $@ > $(PNR_DIR)/picture.log 2>&1 \
		|| { tail -n 30 $(PNR_DIR)/picture.log; exit 1; }

check-floorplan: $(PNR_DIR)/2_place.def $(PNR_DIR)/scan_chains.txt
	python3 scripts/check_floorplan.py --scan-chains $(PNR_DIR)/scan_chains.txt $<

# CLOCK TREE AND ROUTING
# These stages start from the placed database as it stands, and each reads
# only the database of the stage before it.
PNR_THREADS ?= 4
ROUTE_INPUTS := flow/settings.tcl flow/corners.tcl flow/clock_tree.tcl flow/route.tcl $(PNR_HOOKS)

.PHONY: cts route eco gds clock-report

cts: $(PNR_DIR)/3_cts.odb
route: $(PNR_DIR)/6_final.odb
eco: $(PNR_DIR)/final.odb
gds: $(PNR_DIR)/vte.gds
clock-report: $(PNR_DIR)/clock_report.txt

$(PNR_DIR)/3_cts.odb: $(PNR_DIR)/2_place.odb flow/settings.tcl flow/corners.tcl flow/clock_tree.tcl flow/cts.tcl $(PNR_HOOKS)
	PNR_THREADS=$(PNR_THREADS) $(PNR) flow/cts.tcl > $(PNR_DIR)/3_cts.log 2>&1 \
		|| { tail -n 30 $(PNR_DIR)/3_cts.log; exit 1; }

$(PNR_DIR)/4_global.odb: $(PNR_DIR)/3_cts.odb $(ROUTE_INPUTS)
	ROUTE_STAGE=global PNR_THREADS=$(PNR_THREADS) $(PNR) flow/route.tcl > $(PNR_DIR)/4_global.log 2>&1 \
		|| { tail -n 30 $(PNR_DIR)/4_global.log; exit 1; }

$(PNR_DIR)/5_route.odb: $(PNR_DIR)/4_global.odb $(ROUTE_INPUTS)
	ROUTE_STAGE=detail PNR_THREADS=$(PNR_THREADS) $(PNR) flow/route.tcl > $(PNR_DIR)/5_route.log 2>&1 \
		|| { tail -n 30 $(PNR_DIR)/5_route.log; exit 1; }

$(PNR_DIR)/6_final.odb: $(PNR_DIR)/5_route.odb $(ROUTE_INPUTS)
	ROUTE_STAGE=final PNR_THREADS=$(PNR_THREADS) $(PNR) flow/route.tcl > $(PNR_DIR)/6_final.log 2>&1 \
		|| { tail -n 30 $(PNR_DIR)/6_final.log; exit 1; }

# ECO
# Timing is repaired on the routed database with its extracted parasitics,
# one mode in each step (two rounds in func), and the touched nets are
# routed again. The shift step writes the final database, DEF, netlist and
# parasitics that the later targets read.
ECO_INPUTS := flow/settings.tcl flow/corners.tcl flow/eco.tcl constraints/func.sdc constraints/shift.sdc \
	$(PNR_HOOKS)

$(PNR_DIR)/7_eco_func.odb: $(PNR_DIR)/6_final.odb $(ECO_INPUTS)
	ECO_STEP=func PNR_THREADS=$(PNR_THREADS) $(PNR) flow/eco.tcl \
		> $(PNR_DIR)/7_eco_func.log 2>&1 || { tail -n 30 $(PNR_DIR)/7_eco_func.log; exit 1; }

$(PNR_DIR)/7_eco_func2.odb: $(PNR_DIR)/7_eco_func.odb $(ECO_INPUTS)
	ECO_STEP=func2 PNR_THREADS=$(PNR_THREADS) $(PNR) flow/eco.tcl \
		> $(PNR_DIR)/7_eco_func2.log 2>&1 || { tail -n 30 $(PNR_DIR)/7_eco_func2.log; exit 1; }

ifeq ($(LAYOUT),release)
$(PNR_DIR)/final.odb: $(PNR_DIR)/7_eco_func2.odb $(ECO_INPUTS)
	ECO_STEP=shift PNR_THREADS=$(PNR_THREADS) SHIFT_SDC_FILE=$(abspath constraints/shift.sdc) $(PNR) flow/eco.tcl \
		> $(PNR_DIR)/7_eco_shift.log 2>&1 || { tail -n 30 $(PNR_DIR)/7_eco_shift.log; exit 1; }
else ifeq ($(LAYOUT),eco2)
# ECO 2 starts from ECO 1's final database, which must already be built in
# ECO1_BUILD. Each of its two rounds is timed with the parasitics that
# OpenROAD's extractor, as sign-off runs it, gives the layout before it,
# and the last extraction is the final one.
ECO2_INPUTS := flow/eco_timing.tcl flow/settings.tcl flow/corners.tcl $(SDC) $(PNR_HOOKS)
EXTRACT = openroad -no_init -exit -threads $(PNR_THREADS) flow/extract.tcl

$(PNR_DIR)/7_eco2_start.spef: $(ECO1_BUILD)/pnr/final.def flow/extract.tcl flow/settings.tcl
	@mkdir -p $(PNR_DIR)
	EXTRACT_DEF=$< EXTRACT_SPEF=$@ $(EXTRACT) > $(PNR_DIR)/7_eco2_start_extract.log 2>&1 \
		|| { tail -n 30 $(PNR_DIR)/7_eco2_start_extract.log; exit 1; }

$(PNR_DIR)/7_eco2_first.odb: $(ECO1_BUILD)/pnr/final.odb $(PNR_DIR)/7_eco2_start.spef $(ECO2_INPUTS)
	ECO_ROUND=first START_DIR=$(abspath $(ECO1_BUILD)/pnr) PNR_THREADS=$(ECO_THREADS) $(PNR) flow/eco_timing.tcl \
		> $(PNR_DIR)/7_eco2_first.log 2>&1 || { tail -n 30 $(PNR_DIR)/7_eco2_first.log; exit 1; }

$(PNR_DIR)/7_eco2_first.spef: $(PNR_DIR)/7_eco2_first.odb flow/extract.tcl
	EXTRACT_DEF=$(PNR_DIR)/7_eco2_first.def EXTRACT_SPEF=$@ $(EXTRACT) > $(PNR_DIR)/7_eco2_first_extract.log 2>&1 \
		|| { tail -n 30 $(PNR_DIR)/7_eco2_first_extract.log; exit 1; }

$(PNR_DIR)/final.odb: $(PNR_DIR)/7_eco2_first.odb $(PNR_DIR)/7_eco2_first.spef flow/extract.tcl $(ECO2_INPUTS)
	ECO_ROUND=second START_DIR=$(abspath $(ECO1_BUILD)/pnr) PNR_THREADS=$(ECO_THREADS) $(PNR) flow/eco_timing.tcl \
		> $(PNR_DIR)/7_eco2_second.log 2>&1 || { tail -n 30 $(PNR_DIR)/7_eco2_second.log; exit 1; }
	EXTRACT_DEF=$(PNR_DIR)/final.def EXTRACT_SPEF=$(PNR_DIR)/final.spef $(EXTRACT) > $(PNR_DIR)/final_extract.log 2>&1 \
		|| { tail -n 30 $(PNR_DIR)/final_extract.log; exit 1; }
	ECO_ROUND=report PNR_THREADS=$(ECO_THREADS) $(PNR) flow/eco_timing.tcl \
		> $(PNR_DIR)/eco2_report.log 2>&1 || { tail -n 30 $(PNR_DIR)/eco2_report.log; exit 1; }
else
# ECO 1 starts from release 1.0's final database, which must already be
# built in RELEASE_BUILD, and writes the same files as the release flow.
$(PNR_DIR)/final.odb: $(RELEASE_BUILD)/pnr/final.odb flow/eco_sync.tcl flow/settings.tcl flow/corners.tcl \
		constraints/func.sdc
	@mkdir -p $(PNR_DIR)
	START_DIR=$(abspath $(RELEASE_BUILD)/pnr) PNR_THREADS=$(PNR_THREADS) $(PNR) flow/eco_sync.tcl \
		> $(PNR_DIR)/eco_sync.log 2>&1 || { tail -n 30 $(PNR_DIR)/eco_sync.log; exit 1; }
endif

$(PNR_DIR)/final.def $(PNR_DIR)/final.spef $(PNR_DIR)/final.v: $(PNR_DIR)/final.odb

$(PNR_DIR)/vte.gds: $(PNR_DIR)/final.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(PNR_DIR)/final.def --out $@ > $(PNR_DIR)/gds.log 2>&1 \
		|| { tail -n 30 $(PNR_DIR)/gds.log; exit 1; }

# The clock report reads the routed DEF and its parasitics in OpenROAD, one
# session for each corner. Both corners always run, and a missed target at
# either fails the target, with the report left as clock_report.txt.new.
$(PNR_DIR)/clock_report.txt: $(PNR_DIR)/final.odb scripts/clock_report.tcl
	@rm -f $@ $@.new
	@status=0; \
	for corner in ss ff; do \
		CLOCK_CORNER=$$corner CLOCK_DEF=$(PNR_DIR)/final.def CLOCK_SPEF=$(PNR_DIR)/final.spef \
		openroad -no_init -exit -threads $(PNR_THREADS) scripts/clock_report.tcl >> $@.new 2>&1 \
			|| { echo "clock report failed at $$corner"; status=1; }; \
	done; \
	grep -E '^(PASS|FAIL)|^(Clock report|Pulse width|No min_pulse_width)|^region|^(bank|bank[0-9]|slice[0-9]|packer|ungated|all) ' $@.new; \
	if [ $$status -ne 0 ]; then exit 1; fi
	mv $@.new $@

# EQUIVALENCE AND RESET X CHECKS
# Both the RTL and the netlist runs of the reset X bench always run, and
# either failing fails the target.
.PHONY: equiv reset-x

equiv: $(EQUIV_NETLIST)
	$(EQUIV_CHECK)

reset-x: $(BUILD)/synth/vte.v
	@status=0; \
	$(RESET_X) rtl $(RTL_DIR) || status=1; \
	$(RESET_X) netlist $(BUILD)/synth/vte.v || status=1; \
	exit $$status

# INTERNAL CHECKS
# The bench runs again on the RTL in the four-state simulator, with checks
# bound inside the drain (flush order, no stale word) and the word
# assemblers (fill bound). The sign-off's bench check counts a bind as
# reaching inside the design, so the checks stay out of design.json, and so
# out of the sign-off's RTL, gate-level and mutant runs; a netlist has no
# module to bind to anyway. Every run must show each check's closing line,
# and end in BENCH PASS unless signoff/pending lists it as a miss of the bench.
# The simulator's own verdict per run is printed, and the reading of the
# logs decides.
INTERNAL_CHECKS := tb/vte_internal_checks.sv

.PHONY: bench-internal
bench-internal: $(RTL) $(DESIGN_JSON)
	-BENCH_EXTRA=$(INTERNAL_CHECKS) $(BENCH_FOURSTATE)
	python3 scripts/check_internal_runs.py $(BUILD)/bench_internal --design $(DESIGN_JSON) \
		--pending signoff/pending --name $(SIGNOFF_NAME)

# LANES = 4
# The requirements ask one record per core per cycle and one address per lane
# per cycle, and the specification gives that at LANES of 2 and 4 (Data
# flow). The sign-off's bench runs at the built LANES of 2. bench-lanes4 runs
# the throughput runs, the fab_clk flush sweep and the overload run with vte
# at LANES = 4, in the four-state simulator with the internal checks bound.
# scripts/lanes4_bench.py writes a copy of the bench that builds vte at
# LANES = 4, since the sign-off forbids a bench that overrides the design's
# parameters. Each run must end in BENCH PASS, show that the bench ran at
# LANES = 4, and give the closing line of each of its five bound checks with
# no failure. In the sign-off's bench these runs are phases of the gathers,
# wrap and reset_fab_ring runs.
LANES4_RUNS := rate_gathers rate_addresses rate_stride fab_flush wrap_overload
LANES4_DIR := $(BUILD)/bench_lanes4

.PHONY: bench-lanes4
bench-lanes4: $(RTL) $(DESIGN_JSON) scripts/lanes4_bench.py
	python3 scripts/lanes4_bench.py --design $(DESIGN_JSON) --out $(LANES4_DIR)/src
	@status=0; \
	BENCH_EXTRA=$(INTERNAL_CHECKS) $(BENCH_FOURSTATE_LANES4) $(LANES4_RUNS) || status=1; \
	for run in $(LANES4_RUNS); do \
		log=$(LANES4_DIR)/$$run.log; \
		grep -q '^bench: vte at LANES 4$$' $$log || { echo "FAIL $$run: not run at LANES = 4"; status=1; }; \
		test "$$(grep -c '^CHECKS .*, 0 failures$$' $$log)" -eq 5 \
			|| { echo "FAIL $$run: the five internal checks did not all close without failure"; status=1; }; \
	done; \
	exit $$status

# FLOW CHECKS
# The final database is read once more with its parasitics at both corners,
# and every figure that misses must stand in the pending list.
.PHONY: final-checks flow-check

final-checks: $(PNR_DIR)/final_checks_func.log $(PNR_DIR)/final_checks_shift.log

$(PNR_DIR)/final_checks_%.log: $(PNR_DIR)/final.odb flow/final_checks.tcl $(SDC)
	CHECK_MODE=$* SHIFT_SDC_FILE=$(abspath constraints/shift.sdc) PNR_THREADS=$(PNR_THREADS) \
		$(PNR) flow/final_checks.tcl > $@.new 2>&1 || { tail -n 30 $@.new; exit 1; }
	mv $@.new $@

flow-check: $(PNR_DIR)/final_checks_func.log $(PNR_DIR)/final_checks_shift.log scripts/check_flow.py signoff/pending
	python3 scripts/check_flow.py $(PNR_DIR)/final_checks_func.log $(PNR_DIR)/final_checks_shift.log --pending signoff/pending \
		--name $(SIGNOFF_NAME)

# SIGN-OFF
# ci is the test command: the sign-off command's lock, design, bench and
# mutant checks, the floorplan and scan rules on the placed design, the early
# sign-off of the placed DEF, the flow through detailed routing with its
# checks, and equivalence of the routed netlist.
.PHONY: ci bench-check early-check signoff

bench-check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-ci

early-check: $(PNR_DIR)/2_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/2_place.def --out $(BUILD)/signoff-early-place

ci: bench-check bench-internal bench-lanes4 check-floorplan early-check flow-check shift-exceptions
	$(MAKE) equiv EQUIV_NETLIST=$(PNR_DIR)/final.v

# ECO 1
# eco1 builds the ECO's layout in $(BUILD)/eco1 from the release layout in
# $(BUILD); eco1-ci adds its checks for CI (the sign-off's bench, mutant
# and coverage checks on the patched RTL and bench, which the release's
# configuration cannot measure while its gathers run fails, then the bound
# checks, the flow checks, the shift exceptions and equivalence with the
# patched RTL); signoff-eco1 is make signoff on the ECO's layout.
ECO1_MAKE = $(MAKE) BUILD=$(BUILD)/eco1 LAYOUT=eco1 RELEASE_BUILD=$(BUILD)

.PHONY: eco1 eco1-ci signoff-eco1 eco1-bench-check

eco1: $(PNR_DIR)/final.odb
	$(ECO1_MAKE) synth gds

eco1-ci: eco1
	$(ECO1_MAKE) eco1-bench-check bench-internal flow-check shift-exceptions
	$(ECO1_MAKE) equiv EQUIV_NETLIST=$(BUILD)/eco1/pnr/final.v

eco1-bench-check: $(RTL) $(DESIGN_JSON)
	signoff run $(SIGNOFF_CONFIG) -D build=$(RELEASE_BUILD) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-ci

signoff-eco1: eco1
	$(ECO1_MAKE) signoff

# SYNC SPACING SEARCH
# The search must pass rtl/ within 16 words (at most 15 words between two consecutive sync items) at LANES 2 and at
# LANES 4, fail a copy of rtl/ whose request threshold is 8 instead of 4 with 18 words at LANES 2, and stop on a
# copy of rtl/ that lacks the request threshold, at each LANES.
SYNC_SEARCH_DIR := $(BUILD)/sync_search
SYNC_LANES := 2 4

.PHONY: sync-search

sync-search: scripts/sync_search.py
	@mkdir -p $(SYNC_SEARCH_DIR)
	for lanes in $(SYNC_LANES); do \
		python3 scripts/sync_search.py --rtl rtl --lanes $$lanes --limit 16 > $(SYNC_SEARCH_DIR)/lanes$$lanes.txt; \
		status=$$?; cat $(SYNC_SEARCH_DIR)/lanes$$lanes.txt; \
		test $$status -eq 0 || { echo "sync search: rtl/ at LANES = $$lanes must pass within 16 words"; exit 1; }; \
	done
	rm -rf $(SYNC_SEARCH_DIR)/threshold8
	cp -r rtl $(SYNC_SEARCH_DIR)/threshold8
	sed -i "s/sync_request_q <= since_sync_d >= 6'sd4;/sync_request_q <= since_sync_d >= 6'sd8;/" \
		$(SYNC_SEARCH_DIR)/threshold8/vte_word_assembler.sv
	grep -q "sync_request_q <= since_sync_d >= 6'sd8;" $(SYNC_SEARCH_DIR)/threshold8/vte_word_assembler.sv \
		|| { echo "sync search: the request threshold of 4 was not found in rtl/"; exit 1; }
	python3 scripts/sync_search.py --rtl $(SYNC_SEARCH_DIR)/threshold8 --lanes 2 --limit 16 \
		> $(SYNC_SEARCH_DIR)/threshold8.txt; \
		status=$$?; cat $(SYNC_SEARCH_DIR)/threshold8.txt; \
		test $$status -eq 1 && grep -q '^FAIL sync spacing: max D = 18,' $(SYNC_SEARCH_DIR)/threshold8.txt \
		|| { echo "sync search: a request threshold of 8 must fail with max D = 18"; exit 1; }
	rm -rf $(SYNC_SEARCH_DIR)/no_threshold
	cp -r rtl $(SYNC_SEARCH_DIR)/no_threshold
	sed -i '/sync_request_q <= since_sync_d/d' $(SYNC_SEARCH_DIR)/no_threshold/vte_word_assembler.sv
	for lanes in $(SYNC_LANES); do \
		python3 scripts/sync_search.py --rtl $(SYNC_SEARCH_DIR)/no_threshold --lanes $$lanes; \
		test $$? -eq 2 || { echo "sync search: a missing threshold must stop the search"; exit 1; }; \
	done

# SYNC MODEL CHECK
# The sync search's assembler model is stepped beside a simulation of the word assembler alone and must agree
# with it after every cycle, on rtl/ at LANES 2 and at LANES 4. At each LANES, the model with a request threshold
# one too high, and a copy of rtl/ whose sync count steps by two, must both fail.
SYNC_MODEL_DIR := $(BUILD)/sync_model

.PHONY: sync-model-check

sync-model-check: scripts/sync_model_check.py scripts/sync_search.py tests/sync_model/assembler_tb.sv tools/sim_unit.sh
	@mkdir -p $(SYNC_MODEL_DIR)
	for lanes in $(SYNC_LANES); do \
		python3 scripts/sync_model_check.py --simulator $(SIM_UNIT) --rtl rtl --lanes $$lanes \
			--work $(SYNC_MODEL_DIR)/lanes$$lanes || exit 1; \
	done
	for lanes in $(SYNC_LANES); do \
		WORK=$(SYNC_MODEL_DIR)/perturbed_lanes$$lanes LANES=$$lanes tests/cases/sync_model_perturbed.sh \
			> $(SYNC_MODEL_DIR)/perturbed_lanes$$lanes.txt; \
		status=$$?; tail -n 1 $(SYNC_MODEL_DIR)/perturbed_lanes$$lanes.txt; test $$status -eq 0 || exit 1; \
		WORK=$(SYNC_MODEL_DIR)/count_step_lanes$$lanes LANES=$$lanes tests/cases/sync_model_count_step.sh \
			> $(SYNC_MODEL_DIR)/count_step_lanes$$lanes.txt; \
		status=$$?; tail -n 1 $(SYNC_MODEL_DIR)/count_step_lanes$$lanes.txt; test $$status -eq 0 || exit 1; \
	done

# ECO 2
# eco2 builds the timing ECO's layout in $(BUILD)/eco2 from ECO 1's in
# $(BUILD)/eco1; eco2-ci adds its flow checks, clock report, shift
# exceptions, hand-off SDC and equivalence with the patched RTL. Its RTL and
# bench are ECO 1's, whose bench, mutant, coverage and bound checks eco1-ci
# runs.
ECO2_MAKE = $(MAKE) BUILD=$(BUILD)/eco2 LAYOUT=eco2 RELEASE_BUILD=$(BUILD)
ECO_THREADS ?= 8

.PHONY: eco2 eco2-ci signoff-eco2

eco2: eco1
	$(ECO2_MAKE) synth gds

eco2-ci: eco2
	$(ECO2_MAKE) flow-check shift-exceptions clock-report handoff-sdc
	$(ECO2_MAKE) equiv EQUIV_NETLIST=$(BUILD)/eco2/pnr/final.v

signoff-eco2: eco2
	$(ECO2_MAKE) signoff

# A probe outside CI: the cells that ECO 2's setup repair moves by itself,
# before any placement step (scripts/eco2_repair_moves.tcl), against those
# that the whole ECO moved (runs/eco-timing.rst, Cells moved).
REPAIR_MOVES_DIR = $(BUILD)/eco2/repair_moves
.PHONY: eco2-repair-moves
eco2-repair-moves: eco2 scripts/eco2_repair_moves.tcl scripts/cell_moves.py
	@mkdir -p $(REPAIR_MOVES_DIR)
	START_DIR=$(abspath $(BUILD)/eco1/pnr) START_SPEF=$(abspath $(BUILD)/eco2/pnr/7_eco2_start.spef) \
		PNR_DIR=$(abspath $(REPAIR_MOVES_DIR)) PNR_THREADS=$(ECO_THREADS) $(PNR) scripts/eco2_repair_moves.tcl \
		> $(REPAIR_MOVES_DIR)/repair.log 2>&1 || { tail -n 30 $(REPAIR_MOVES_DIR)/repair.log; exit 1; }
	python3 scripts/cell_moves.py $(BUILD)/eco1/pnr/final.def $(REPAIR_MOVES_DIR)/after_repair.def \
		| tee $(REPAIR_MOVES_DIR)/repair_moves.txt
	python3 scripts/cell_moves.py $(BUILD)/eco1/pnr/final.def $(BUILD)/eco2/pnr/final.def \
		| tee $(REPAIR_MOVES_DIR)/eco2_moves.txt

# SIGNOFF_ARGS takes --record, which writes runs/signoff.csv, or --release.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 6

# The sign-off command reads only the synthesized netlist, the routed DEF and
# the GDS, so it starts as soon as those exist, and the project's own checks
# run beside it, one after another. make fails if either fails.
PROJECT_CHECKS := bench-internal handoff readback picture clock-report reset-x scan-shift shift-exceptions flow-check
ifneq ($(LAYOUT),release)
PROJECT_CHECKS += layout-changes
endif

# What the ECO changed against the layout it started from, cell by cell and
# net by net; fill and decap cells are counted apart.
.PHONY: layout-changes
layout-changes: $(PNR_DIR)/final.def scripts/def_changes.py
	python3 scripts/def_changes.py $(START_BUILD)/pnr/final.def $(PNR_DIR)/final.def > $(PNR_DIR)/layout_changes.txt
	grep -v '^  net ' $(PNR_DIR)/layout_changes.txt

.PHONY: project-checks signoff-run
# Placement writes its database beside its DEF, and one make run does not see
# that database as new, so a run that redoes placement can take the later
# stages' old files as current. The stages after placement are therefore
# made in a run of their own, and the sign-off starts only once the GDS of
# the current placement exists.
signoff:
	$(MAKE) synth place
	$(MAKE) gds
	$(MAKE) -j2 signoff-run project-checks

project-checks:
	$(MAKE) -j1 $(PROJECT_CHECKS)
	$(MAKE) -j1 equiv EQUIV_NETLIST=$(PNR_DIR)/final.v

ifeq ($(LAYOUT),release)
SIGNOFF_BUILD := $(BUILD)
else
SIGNOFF_BUILD := $(RELEASE_BUILD)
endif

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -D build=$(SIGNOFF_BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
		--out $(BUILD)/signoff/$(SIGNOFF_NAME)

# SCAN SHIFT
# Shifts a random pattern through all chains of a netlist in shift mode and
# checks each scan_out against the chain length and polarity traced in it.
# By default the placed netlist is written from the placed database as it
# stands, and the layout is never rebuilt from here. SCAN_NETLIST selects
# another netlist (the routed one, say), and SCAN_CHAINS the order it was
# stitched with.
SCAN_PLACED_NETLIST := $(BUILD)/scan_shift/2_place.v
ifeq ($(LAYOUT),release)
SCAN_NETLIST ?= $(SCAN_PLACED_NETLIST)
else
SCAN_NETLIST ?= $(PNR_DIR)/final.v
endif
SCAN_CHAINS ?= $(PNR_DIR)/scan_chains.txt

.PHONY: scan-shift

scan-shift:
ifeq ($(SCAN_NETLIST),$(SCAN_PLACED_NETLIST))
	@test -e $(PNR_DIR)/2_place.odb || { echo "SCAN FAIL: no $(PNR_DIR)/2_place.odb"; exit 1; }
	@mkdir -p $(dir $(SCAN_PLACED_NETLIST))
	NETLIST_DB=$(PNR_DIR)/2_place.odb NETLIST_OUT=$(SCAN_PLACED_NETLIST) $(PNR) flow/write_netlist.tcl \
		> $(BUILD)/scan_shift/2_place_netlist.log 2>&1 || { tail -n 30 $(BUILD)/scan_shift/2_place_netlist.log; exit 1; }
endif
	SCAN_CHAINS=$(SCAN_CHAINS) $(SCAN_SHIFT) $(SCAN_NETLIST)

# SHIFT EXCEPTIONS
# The hold false paths of shift mode hold only if every D pin they name
# belongs to a mux-scan flop whose SE is driven from scan_en through buffers
# and inverters to 1. Checked on the routed netlist with the cell functions
# of the libraries the flow reads, and the layout is never rebuilt from here.
SHIFT_LIBERTY := $(foreach flavor,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_*.lib*)))

.PHONY: shift-exceptions

shift-exceptions:
	@test -e $(PNR_DIR)/final.v || { echo "FAIL shift exceptions: no $(PNR_DIR)/final.v"; exit 1; }
	python3 scripts/check_shift_exceptions.py $(PNR_DIR)/final.v --sdc constraints/shift.sdc \
		--liberty $(SHIFT_LIBERTY) > $(PNR_DIR)/shift_exceptions.txt; \
		status=$$?; cat $(PNR_DIR)/shift_exceptions.txt; exit $$status

# HAND-OFF VIEWS
# The LEF abstract and one Liberty model per corner, each corner in a session
# of its own, then every view that chip integration takes in one folder.
HANDOFF_DIR := $(BUILD)/handoff
VIEWS_DIR ?= $(PNR_DIR)/views
VIEW_CORNERS := SS TT FF
lower = $(shell echo $(1) | tr A-Z a-z)
upper = $(shell echo $(1) | tr a-z A-Z)

.PHONY: views handoff handoff-sdc readback

views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/vte_$(call lower,$(corner)).lib)

$(VIEWS_DIR)/vte.lef: $(VIEWS_DIR)/vte_ss.lib

$(VIEWS_DIR)/vte_%.lib: $(PNR_DIR)/final.odb flow/views.tcl constraints/func.sdc
	@mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=$(call upper,$*) VIEWS_DIR=$(VIEWS_DIR) PNR_THREADS=$(PNR_THREADS) $(PNR) flow/views.tcl \
		> $(VIEWS_DIR)/views_$*.log 2>&1 || { tail -n 30 $(VIEWS_DIR)/views_$*.log; exit 1; }

# Each mode's SDC at each corner, with the budgets that the committed
# constraints take against the mean clock arrival written as figures. Each
# is read back in a session of its own and must give the committed port
# slacks.
HANDOFF_SDC_DIR ?= $(PNR_DIR)/handoff_sdc
READBACK_DIR ?= $(BUILD)/readback
HANDOFF_MODES := func shift
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(call lower,$(corner))))

handoff-sdc: $(foreach name,$(HANDOFF_SDCS),$(HANDOFF_SDC_DIR)/$(name).check.txt)

.PRECIOUS: $(HANDOFF_SDC_DIR)/%.sdc $(READBACK_DIR)/flat_%.tsv

$(HANDOFF_SDC_DIR)/%.sdc: $(PNR_DIR)/final.odb flow/handoff_sdc.tcl $(SDC)
	@mkdir -p $(HANDOFF_SDC_DIR)
	HANDOFF_STEP=write HANDOFF_MODE=$(firstword $(subst _, ,$*)) HANDOFF_CORNER=$(lastword $(subst _, ,$*)) \
		HANDOFF_SDC_DIR=$(HANDOFF_SDC_DIR) PNR_THREADS=$(PNR_THREADS) $(PNR) flow/handoff_sdc.tcl \
		> $(HANDOFF_SDC_DIR)/$*_write.log 2>&1 || { tail -n 30 $(HANDOFF_SDC_DIR)/$*_write.log; exit 1; }

$(HANDOFF_SDC_DIR)/%.check.txt: $(HANDOFF_SDC_DIR)/%.sdc
	HANDOFF_STEP=check HANDOFF_MODE=$(firstword $(subst _, ,$*)) HANDOFF_CORNER=$(lastword $(subst _, ,$*)) \
		HANDOFF_SDC_DIR=$(HANDOFF_SDC_DIR) PNR_THREADS=$(PNR_THREADS) $(PNR) flow/handoff_sdc.tcl \
		> $(HANDOFF_SDC_DIR)/$*_check.log 2>&1 || { tail -n 30 $(HANDOFF_SDC_DIR)/$*_check.log; exit 1; }

handoff: views handoff-sdc gds
	mkdir -p $(HANDOFF_DIR)
	cp $(PNR_DIR)/vte.gds $(VIEWS_DIR)/vte.lef $(VIEWS_DIR)/vte_*.lib $(HANDOFF_DIR)/
	cp $(PNR_DIR)/final.v $(HANDOFF_DIR)/vte.v
	cp $(PNR_DIR)/final.spef $(HANDOFF_DIR)/vte.spef
	cp $(foreach name,$(HANDOFF_SDCS),$(HANDOFF_SDC_DIR)/$(name).sdc) $(HANDOFF_DIR)/
	cp $(PNR_DIR)/scan_chains.txt $(HANDOFF_DIR)/

# READ-BACK
# The views are read as a level above reads them: the LEF abstract and the
# Liberty model under a one-instance wrapper, timed with the hand-off SDC at
# SS and FF, against the flat layout with the committed constraints. The
# abstract's pins, obstructions and supply pins are checked in the same run.
READBACK_CORNERS := SS FF

readback: $(foreach corner,$(READBACK_CORNERS),$(READBACK_DIR)/readback_$(call lower,$(corner)).txt)

$(READBACK_DIR)/flat_%.tsv: $(PNR_DIR)/final.odb scripts/readback.tcl $(SDC)
	@mkdir -p $(READBACK_DIR)
	READBACK_STEP=flat READBACK_CORNER=$(call upper,$*) READBACK_DIR=$(READBACK_DIR) PNR_DIR=$(PNR_DIR) \
		openroad -no_init -exit -threads $(PNR_THREADS) scripts/readback.tcl > $(READBACK_DIR)/flat_$*.log 2>&1 \
		|| { tail -n 30 $(READBACK_DIR)/flat_$*.log; exit 1; }

$(READBACK_DIR)/readback_%.txt: $(READBACK_DIR)/flat_%.tsv $(VIEWS_DIR)/vte_%.lib $(VIEWS_DIR)/vte.lef \
		$(HANDOFF_SDC_DIR)/func_%.check.txt scripts/readback.tcl flow/pdn.tcl
	READBACK_STEP=model READBACK_CORNER=$(call upper,$*) READBACK_DIR=$(READBACK_DIR) PNR_DIR=$(PNR_DIR) \
		READBACK_LEF=$(VIEWS_DIR)/vte.lef READBACK_LIB=$(VIEWS_DIR)/vte_$*.lib READBACK_SDC=$(HANDOFF_SDC_DIR)/func_$*.sdc \
		READBACK_COMMITTED=$(HANDOFF_SDC_DIR)/func_$*.committed.tsv \
		openroad -no_init -exit -threads $(PNR_THREADS) scripts/readback.tcl > $(READBACK_DIR)/readback_$*.log 2>&1 \
		|| { tail -n 30 $(READBACK_DIR)/readback_$*.log; exit 1; }
