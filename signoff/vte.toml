include = "signoff/vte.limits.toml"
design = "design.json"

[files]
synth = "build/synth/vte.v"
def = "build/pnr/final.def"
gds = "build/pnr/vte.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SHIFT MODE PORTS
# The hand-off sheet gives no port budgets for shift. The tester is taken to
# launch and capture every pin within 2 ns of the 10 ns scan_clk edge.

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

# MACROS

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after the floorplan"

# POWER

[power]
workload = "test=workload"
