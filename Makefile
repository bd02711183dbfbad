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

$(PNR_DIR)/2_place.def: $(PNR_DIR)/1_floorplan.def flow/place.tcl
	$(PNR) flow/place.tcl > $(PNR_DIR)/2_place.log 2>&1 || { tail -n 30 $(PNR_DIR)/2_place.log; exit 1; }

$(PNR_DIR)/layout.png: $(PNR_DIR)/2_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
		|| { tail -n 30 $(PNR_DIR)/picture.log; exit 1; }

check-floorplan: $(PNR_DIR)/2_place.def
	python3 scripts/check_floorplan.py $<
