# Packet buffer controller, revision C: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size is about 100,000 cells; this is a ceiling at twice that
cells = 200000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 0.8
# crossings and asynchronous inputs are bounded within one core_clk period
max_delay_ns = 8.0

# functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.06, 0.24]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.06, 0.24]

# any other clock of the functional mode runs with core_clk
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.06, 0.24]

# scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.06, 0.24]

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# DDR2 PHY interface, core_clk
[[timing.port]]
name = ["dfi_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 2.8]

# packet streams and egress credits, core_clk
[[timing.port]]
name = ["s_axis_*", "m_axis_*", "credit*"]
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

# register port, reg_clk
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# test ports while the block runs its function
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

# every port during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# sustained rate under uniform traffic over all 64 queues, refresh included
[[goal]]
figure = "bench_write_cycles_per_cell"
max = 8.0

[[goal]]
figure = "bench_read_cycles_per_cell"
max = 8.0

# outline fixed at RTL freeze: 62% starting utilization at 3.5:1 gives a die of
# 5,279.5 x 1,527.1 um (8,062,000 um2); the bound leaves 0.5% for row rounding
[[goal]]
figure = "die_area_um2"
max = 8100000

# workload power of the C stepping, 25% below revision A's 143.2 mW
[[goal]]
figure = "power_mw"
max = 107
