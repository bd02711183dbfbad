BUILD := build
RTL := rtl/vte_pkg.sv $(filter-out rtl/vte_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/func.sdc constraints/shift.sdc
THREADS ?= 2

SIGNOFF_CONFIG ?= signoff/vte.toml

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

$(BUILD)/synth/inputs.sha256: FORCE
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

# LAYOUT
# Floorplan with scan flops, taps and supply grid, then placement. Pictures use
# OpenROAD, which reads the DEF (it can't read the router's database).
PNR_DIR := $(BUILD)/pnr
FLOORPLAN_INPUTS := $(BUILD)/synth/vte.v constraints/func.sdc flow/settings.tcl flow/floorplan.tcl \
	flow/scan_swap.tcl flow/pdn.tcl

.PHONY: floorplan place picture check-floorplan

floorplan: $(PNR_DIR)/1_floorplan.def
place: $(PNR_DIR)/2_place.def
picture: $(PNR_DIR)/layout.png

$(PNR_DIR)/1_floorplan.def: $(FLOORPLAN_INPUTS)
	@mkdir -p $(PNR_DIR)
	$(PNR) flow/floorplan.tcl > $(PNR_DIR)/1_floorplan.log 2>&1 || { tail -n 30 $(PNR_DIR)/1_floorplan.log; exit 1; }

PLACE_INPUTS := constraints/func.sdc flow/settings.tcl flow/place.tcl flow/scan_stitch.tcl

$(PNR_DIR)/place.sha256: $(PNR_DIR)/1_floorplan.def FORCE
	$(call stamp,$(PLACE_INPUTS) $(PNR_DIR)/1_floorplan.def)

# Placement stitches the scan chains and writes their order beside the DEF.
$(PNR_DIR)/2_place.def: $(PNR_DIR)/1_floorplan.def $(PNR_DIR)/place.sha256
	$(PNR) flow/place.tcl > $(PNR_DIR)/2_place.log 2>&1 || { tail -n 30 $(PNR_DIR)/2_place.log; exit 1; }

$(PNR_DIR)/scan_chains.txt: $(PNR_DIR)/2_place.def

$(PNR_DIR)/layout.png: $(PNR_DIR)/2_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
		|| { tail -n 30 $(PNR_DIR)/picture.log; exit 1; }

check-floorplan: $(PNR_DIR)/2_place.def $(PNR_DIR)/scan_chains.txt
	python3 scripts/check_floorplan.py --scan-chains $(PNR_DIR)/scan_chains.txt $<

# CLOCK TREE AND ROUTING
# These stages start from the placed database as it stands, and each reads
# only the database of the stage before it.
PNR_THREADS ?= 4
ROUTE_INPUTS := flow/settings.tcl flow/corners.tcl flow/route.tcl

.PHONY: cts route gds clock-report

cts: $(PNR_DIR)/3_cts.odb
route: $(PNR_DIR)/final.odb
gds: $(PNR_DIR)/vte.gds
clock-report: $(PNR_DIR)/clock_report.txt

$(PNR_DIR)/3_cts.odb: $(PNR_DIR)/2_place.odb flow/settings.tcl flow/corners.tcl flow/cts.tcl
	PNR_THREADS=$(PNR_THREADS) $(PNR) flow/cts.tcl > $(PNR_DIR)/3_cts.log 2>&1 \
		|| { tail -n 30 $(PNR_DIR)/3_cts.log; exit 1; }

$(PNR_DIR)/4_global.odb: $(PNR_DIR)/3_cts.odb $(ROUTE_INPUTS)
	ROUTE_STAGE=global PNR_THREADS=$(PNR_THREADS) $(PNR) flow/route.tcl > $(PNR_DIR)/4_global.log 2>&1 \
		|| { tail -n 30 $(PNR_DIR)/4_global.log; exit 1; }

$(PNR_DIR)/5_route.odb: $(PNR_DIR)/4_global.odb $(ROUTE_INPUTS)
	ROUTE_STAGE=detail PNR_THREADS=$(PNR_THREADS) $(PNR) flow/route.tcl > $(PNR_DIR)/5_route.log 2>&1 \
		|| { tail -n 30 $(PNR_DIR)/5_route.log; exit 1; }

$(PNR_DIR)/final.odb: $(PNR_DIR)/5_route.odb $(ROUTE_INPUTS)
	ROUTE_STAGE=final PNR_THREADS=$(PNR_THREADS) $(PNR) flow/route.tcl > $(PNR_DIR)/6_final.log 2>&1 \
		|| { tail -n 30 $(PNR_DIR)/6_final.log; exit 1; }

$(PNR_DIR)/vte.gds: $(PNR_DIR)/final.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(PNR_DIR)/final.def --out $@ > $(PNR_DIR)/gds.log 2>&1 \
		|| { tail -n 30 $(PNR_DIR)/gds.log; exit 1; }

# The clock report reads the routed DEF and its parasitics in OpenROAD, one
# session for each corner, and fails on any missed target.
$(PNR_DIR)/clock_report.txt: $(PNR_DIR)/final.odb scripts/clock_report.tcl
	@rm -f $@
	for corner in ss ff; do \
		CLOCK_CORNER=$$corner CLOCK_DEF=$(PNR_DIR)/final.def CLOCK_SPEF=$(PNR_DIR)/final.spef \
		openroad -no_init -exit -threads $(PNR_THREADS) scripts/clock_report.tcl >> $@.new 2>&1 \
			|| { cat $@.new; exit 1; }; \
	done
	mv $@.new $@
	grep -E 'PASS|FAIL' $@

# EQUIVALENCE AND RESET X CHECKS
# Both the RTL and the netlist runs of the reset X bench always run, and
# either failing fails the target.
.PHONY: equiv reset-x

equiv: $(EQUIV_NETLIST)
	$(EQUIV_CHECK)

reset-x: $(BUILD)/synth/vte.v
	@status=0; \
	$(RESET_X) rtl || status=1; \
	$(RESET_X) netlist $(BUILD)/synth/vte.v || status=1; \
	exit $$status
