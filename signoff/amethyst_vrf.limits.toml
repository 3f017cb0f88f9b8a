# Amethyst-VRF slice: the specification's limits for sign-off
kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; this ceiling is twice that,
# because synthesis settings alone move the count by half.
cells = 100000

[limits]
# Static IR drop: 3% per rail for block and chip grid together, whose drops
# add; the block keeps 2.5% and leaves 0.5% to the chip.
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 8.0
macro_mw.fakeregfile_64x64 = 2.0

# Clocks: core 1.067 GHz, ring 100 MHz, scan shift 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# West: writeback and read requests, one block from the scheduler and result bus
[[timing.port]]
name = "wb*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "rd*"
modes = ["func"]
input_ns = [0.0, 0.420]

# East: operands to the abutting collectors
[[timing.port]]
name = "op*"
modes = ["func"]
output_ns = [0.0, 0.375]

# North: ring and scan
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]

# Drivers and loads on every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Throughput and latency from the workload run
[[goal]]
figure = "bench_read_operands_per_cycle"
min = 4.0

[[goal]]
figure = "bench_compressed_writes_per_cycle"
min = 2.0

[[goal]]
figure = "bench_read_latency_cycles"
max = 7

# Outline frozen with the RTL: core 146.772 x 220.320 um (height 1.5 times
# the width, 50% starting utilization), die 159.732 x 233.280 um.
[[goal]]
figure = "die_area_um2"
max = 37263
