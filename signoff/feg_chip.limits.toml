# Fillmap edge generator, flat chip in its pad ring: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # ceiling: twice the planned 31,000 cells

# setup at slow with OCV, hold at slow and fast
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 3                    # 36 mV on each rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"     # grid on Metal5, TopMetal1 and TopMetal2

[decks]
density = true                     # the die is filled

# core clock, scan shift at 25 MHz on the same pad
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.695                  # 115 MHz
uncertainty_ns = [0.05, 0.26]

# port clocks, 100 MHz, and SPI at 10 MHz
[[timing.clock]]
name = ["in_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["out_board_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["out_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.30]

# input port: stable from 3.0 ns before to 1.5 ns after the rising edge of in_clk at the pads
[[timing.port]]
name = ["in_data*", "in_valid"]
modes = ["func"]
input_ns = [1.5, 7.0]
against = "pin"

# output port: changes within 1.5 ns of out_clk's falling edge at the pads
[[timing.port]]
name = ["out_data*", "out_valid"]
modes = ["func"]
output_ns = [1.5, -1.5]
against = "pin"

# board load on the output port's pads, in every mode
[[timing.port]]
name = ["out_data*", "out_valid", "out_clk"]
load_ff = 8000

# sustained rate on the dense overlapped page, and bank access without contention
[[goal]]
figure = "bench_crossings_per_cycle"
min = 2.0

[[goal]]
figure = "bench_bank_access_cycles_max"
max = 6

# outline at RTL freeze: the south pad row sets the width (3,450 um), and 52% utilization
# of the frozen netlist sets the height (2,842 um)
[[goal]]
figure = "die_area_um2"
max = 9805000
