kind = "block"
kit = "ihp-sg13g2"
cells = 49000                      # twice the estimate of 24,500, viterbi_acs being a macro here

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.333
[[timing.clock]]
name = ["smp_clk"]
modes = ["func"]
period_ns = 31.25
[[timing.clock]]
name = ["spi_sclk"]
modes = ["func"]
period_ns = 100.0
[[timing.clock]]
name = ["out_clk"]
modes = ["func"]
period_ns = 33.333
[[timing.clock]]
name = ["clk_div4*"]
modes = ["func"]
period_ns = 33.333
optional = true
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

# BOARD TIMING AT THE PINS
[[timing.port]]
name = ["smp_*"]                   # 6 ns setup, 2 ns hold to smp_clk rising
modes = ["func"]
input_ns = [2.0, 25.25]
against = "pin"
[[timing.port]]
name = ["out_*"]                   # valid 10 ns before to 10 ns after out_clk rising
modes = ["func"]
output_ns = [-10.0, 10.0]
against = "pin"
[[timing.port]]
name = ["spi_miso"]                # valid 35 ns after SCLK falls, captured on the next rise at 10 MHz
modes = ["func"]
output_ns = [0.0, 15.0]
against = "pin"
[[timing.port]]
name = ["*"]
load_ff = 10000.0

[limits]
ir_drop_pct = 2.0                  # 3% per rail, less 1.0% inside viterbi_acs

# Signals stay on Metal1 to Metal5. The check counts ports too, and the chip's
# ports are the pads' bond pads on TopMetal2, so only the supply layer is held here.
[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

# THROUGHPUT IN THE SUSTAINED WORKLOAD
[[goal]]
figure = "bench_slot_cycles"       # longest stage time of any channel-symbol, in core cycles
max = 1800
[[goal]]
figure = "bench_overruns"          # sequencer overruns
max = 0
[[goal]]
figure = "bench_read_latency"      # cycles from a requester's address register to its data register, every bank
max = 6

# OUTLINE AT RTL FREEZE
[[goal]]
figure = "die_area_um2"            # the 2,633 um square die around the 1,905 um core at 53%
max = 6932700
