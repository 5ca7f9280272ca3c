kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.68

# FUNCTIONAL CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.680
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "fe_clk"
modes = ["func"]
period_ns = 32.552
uncertainty_ns = [0.05, 0.977]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# SCAN SHIFT
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORT BUDGETS
[[timing.port]]
name = "pilot_*"
modes = ["func"]
input_ns = [0.0, 14.6]
output_ns = [0.0, 14.6]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 10.0]
load_ff = 20

[[timing.port]]
name = "bist_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_2"
load_ff = 10

# THROUGHPUT AND FIXED LATENCIES
[[goal]]
figure = "bench_symbol_cycles"
max = 38400

[[goal]]
figure = "bench_writeback_cycles"
max = 5

[[goal]]
figure = "bench_extract_cycles"
max = 10

# OUTLINE
# Fixed at RTL freeze: die 2477.76 x 1772.82 um from 52% starting utilization.
[[goal]]
figure = "die_area_um2"
max = 4393000
