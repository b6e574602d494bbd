kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 1.6

[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 10.0

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "out_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "out_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "sck"
modes = ["func", "shift", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.3]

# boundary test, optional until the mode exists
[[timing.clock]]
name = "clk"
modes = ["extest"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]
optional = true

[[timing.clock]]
name = "sck"
modes = ["extest"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]
optional = true

[[timing.clock]]
name = "tck"
modes = ["extest"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.3]
optional = true

[[timing.port]]
name = ["in_i", "in_q", "in_valid"]
modes = ["func", "bist", "shift"]
input_ns = [1.0, 4.5]

[[timing.port]]
name = ["out_soft", "out_valid"]
modes = ["func", "bist", "shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["spi_cs_n", "spi_mosi", "spi_miso"]
modes = ["func", "bist", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "bist", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# boundary test: the boundary-scan register drives every system output on TCK; the system inputs are
# asynchronous in this mode
[[timing.port]]
name = ["out_soft", "out_valid", "out_clk", "spi_miso", "irq"]
modes = ["extest"]
output_pct = [0.0, 40.0]
optional = true

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["extest"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
optional = true

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 8000.0

# burst interval and latency with two lanes: the two refinement passes take 4,096 cycles,
# 2,048 more than with four, so 4,608 + 2,048 and 2,250 + 2,048
[[goal]]
figure = "bench_burst_interval_cycles"
max = 6656

[[goal]]
figure = "bench_latency_cycles"
max = 4298

# the outline that 52% utilization of the core gives with two lanes, inside the pad ring and seal ring
[[goal]]
figure = "die_area_um2"
max = 5500000
