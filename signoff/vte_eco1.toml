include = "signoff/vte.limits.toml"
name = "vte_eco1"
design = "build/eco1/src/design.json"
# The timing audit traces each of the 2,461 ports alone, twice in each mode,
# about a second a trace on a quiet machine. It ran past an hour at the
# default patience, and made 1,278 traces of shift mode in 45 minutes on a
# loaded machine.
patience = 16

[vars]
build = "build"

[files]
synth = "$build/eco1/synth/vte.v"
def = "$build/eco1/pnr/final.def"
gds = "$build/eco1/pnr/vte.gds"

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

# ECO 1
# The sync spacing ECO (doc/eco-sync.rst) on the routed database of release
# 1.0. synth is the synthesis of the patched RTL, the reference for
# equivalence, and design names the patched RTL and bench.

[frozen]
start = "$build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["g_core[0].u_assembler._08450_", "g_core[1].u_assembler._06454_", "g_core[2].u_assembler._08830_",
          "g_core[2].u_assembler._08832_", "g_core[3].u_assembler._08268_"]
reason = "a functional change of the sync request threshold in the four word assemblers: the comparator cells that drove sync_request_q/D are removed and two gates a core take their place; nothing else of release 1.0 may move"

[[goal]]
figure = "cells_added"
max = 8

[[goal]]
figure = "cells_moved"
max = 0
