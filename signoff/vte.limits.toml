kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.5

# CLOCKS

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.680
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# PORTS

[[timing.port]]
name = "cpu*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.310]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "drain_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

# THROUGHPUT AND LATENCY

[[goal]]
figure = "bench_records_per_cycle"
min = 4.0

[[goal]]
figure = "bench_addresses_per_lane_cycle"
min = 1.0

[[goal]]
figure = "bench_record_latency_cycles"
max = 12

# OUTLINE
# Frozen at RTL freeze: 352.35 x 181.98 um, the die that 62% utilization gives.

[[goal]]
figure = "die_area_um2"
max = 64200
