# Sign-off limits of the bridge router chip's 150 MHz speed grade, from its specification
kind = "block"
kit = "ihp-sg13g2"
cells = 66000                      # ceiling: twice the planned 33,000 instances

# Corners: the slow corner carries every target, the fast corner hold
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Static drop of 2% per rail at 1.25 times peak power, stated at the workload's power
[limits]
ir_drop_pct = 1.6

# Signals on Metal1 to Metal5, supplies up to TopMetal2
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# The chip is filled
[decks]
density = true

# Clocks: functional and memory BIST modes
[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 6.666                # 150 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_tx"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "tx_clk_fwd"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_rx"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# Clocks: scan shift at 20 MHz on the core clock pin
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

# Lane ports against the SerDes
[[timing.port]]
name = "tx_sym*"
modes = ["func", "bist"]
output_ns = [0.0, 4.5]
against = "pin"

[[timing.port]]
name = "rx_sym*"
modes = ["func", "bist"]
input_ns = [1.0, 5.0]
against = "pin"

# Scan ports against the tester
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [20.0, 20.0]
against = "pin"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]
against = "pin"

# Throughput in the sustained workload
[[goal]]
figure = "bench_lane_clocks_per_word"
max = 4.0

[[goal]]
figure = "bench_spw_data_pct"
min = 90.0

# Outline of the grade: a square core sized for 52% utilization of the
# grade's design (63 steps of 30.24 um, 1,905.12 um) inside the same pad
# ring, 2,630.88 um a side.
[[goal]]
figure = "die_area_um2"
max = 6921530
