include = "signoff/vte.limits.toml"
name = "vte_eco2"
design = "build/eco2/src/design.json"
# The timing audit traces each of the 2,461 ports alone, twice in each mode,
# about a second a trace on a quiet machine. It ran past an hour at the
# default patience, and made 1,278 traces of shift mode in 45 minutes on a
# loaded machine.
patience = 16

[vars]
build = "build"

[files]
synth = "$build/eco2/synth/vte.v"
def = "$build/eco2/pnr/final.def"
gds = "$build/eco2/pnr/vte.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN PORTS IN FUNC
# Nothing samples the chains in func; each scan port is held to one period
# less a 50 ps allowance outside the block.

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.050]
output_ns = [0.0, 0.050]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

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

# LOCKUP LATCHES

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold a chain's bit where it passes between clock trees; they are transparent in func, where scan_en is 0 and nothing reads them"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clock_ctrl.u_core_rst_sync.meta"]
reason = "asynchronous reset pin, synchronized on both edges before it reaches any logic"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_clock_ctrl.u_fab_rst_sync.meta"]
reason = "asynchronous reset pin, synchronized on both edges before it reaches any logic"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_clock_ctrl.u_ring_rst_sync.meta"]
reason = "asynchronous reset pin, synchronized on both edges before it reaches any logic"

[[crossing]]
scheme = "synchroniser"
from = ["u_drain.core_acknowledge_q", "u_drain.core_request_q", "u_drain.fab_request_q", "u_drain.read_gray_q", "u_drain.write_gray_q", "u_ring_node.copy_ask_q", "u_ring_node.copy_request_q", "u_ring_node.copy_seen_q", "u_ring_node.status_request_q", "u_ring_node.status_seen_q"]
reason = "Gray-coded FIFO pointers, the FIFO flush handshake, and the toggle requests and acknowledges of the CONTROL and status copies, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_drain.memory"]
to = ["u_drain.drain_data"]
reason = "FIFO words, read only once the synchronized Gray write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.copy_data_q"]
to = ["u_ring_node.cfg_halt", "u_ring_node.cfg_stop"]
reason = "CONTROL copy held stable from its request toggle until the acknowledge returns; taken when the synchronized request changes"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.status_data_q"]
to = ["u_ring_node.status_q"]
reason = "status copy held stable from its request toggle until the acknowledge returns; taken when the synchronized request changes"

# POWER

[power]
workload = "test=workload"

# ECO 2
# The timing ECO (doc/eco-timing.rst) on the routed database of release
# 1.1 (ECO 1). Its RTL and bench are release 1.1's, so synth is the
# synthesis of the same patched RTL, the reference for equivalence.

[frozen]
start = "$build/eco1/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic"]
reason = "a timing ECO with sizes and buffers only: drain memory registers take their clock through added buffers, and setup and hold repair resize cells and add buffers; only new and resized cells are placed"

# TARGETS OF ECO 2
# Release 1.2's margins at the same clock, in sign-off's reading.

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.020

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.005

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005
