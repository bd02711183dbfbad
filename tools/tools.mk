TOOL_VERSIONS += $(shell gatesyn --version 2>/dev/null | head -n 1)

ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

# SYNTHESIS
# Writes build/synth/vte.v, its register record and stages for the
# equivalence check, and build/synth/synth.log with the reports.
$(BUILD)/synth/vte.v: $(BUILD)/synth/inputs.sha256
	rm -rf $(BUILD)/synth/stages
	gatesyn tools/synth.tcl $(BUILD)/synth $(ASAP7_LIB_DIR) $(THREADS) $(RTL) \
		> $(BUILD)/synth/synth.log 2>&1 || { tail -n 30 $(BUILD)/synth/synth.log; exit 1; }
	touch $@

# PLACE AND ROUTE
# The layout scripts in flow/ take OpenROAD's commands; the router runs them.
PNR ?= laypnr -exit
export PNR_HOOKS := $(abspath tools/pnr_hooks.tcl)

# EQUIVALENCE
# tools/equiv.sh writes the reference and the job, and runs the check in a
# resolved folder beside its inputs. Override the netlist to check a copy.
EQUIV_NETLIST ?= $(BUILD)/synth/vte.v
EQUIV_STAGES ?= $(BUILD)/synth/stages
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_CHECK = tools/equiv.sh $(EQUIV_NETLIST) $(EQUIV_STAGES) $(EQUIV_DIR) $(ASAP7_LIB_DIR) $(THREADS) $(RTL)

# RESET X SIMULATION
RESET_X = THREADS=$(THREADS) WORK=$(BUILD)/reset_x tools/reset_x.sh

# SCAN SHIFT SIMULATION
SCAN_SHIFT = THREADS=$(THREADS) WORK=$(BUILD)/scan_shift tools/scan_shift.sh

# UNIT BENCH
# One unit's bench in the four-state simulator: WORK TOP FILE... [+PLUSARG...]
SIM_UNIT = tools/sim_unit.sh

# FOUR-STATE BENCH
# The bench on the RTL in the four-state simulator; BENCH_EXTRA adds files.
BENCH_FOURSTATE = SIM_WORK=$(BUILD)/bench_internal DESIGN_JSON=$(DESIGN_JSON) tools/sim_fourstate.sh
# The same bench with vte at LANES = 4, from the copy that
# scripts/lanes4_bench.py writes.
BENCH_FOURSTATE_LANES4 = SIM_WORK=$(BUILD)/bench_lanes4 DESIGN_JSON=$(BUILD)/bench_lanes4/src/design.json \
	BENCH_PLUSARGS=+lanes=4 tools/sim_fourstate.sh
