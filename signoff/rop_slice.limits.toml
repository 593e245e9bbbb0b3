# Chickweed-ROP slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 90000   # twice the estimate of 45,000 cells

[limits]
ir_drop_pct = 0.4   # 0.5% at 1.25 times peak power, the slice's share of 3%

[timing]
max_delay_ns = 0.7407

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 3.5, fakeregfile_128x64 = 3.0 }

# outline at RTL freeze: 63% starting utilization of the frozen netlist at
# 1.4:1 gives a 108.864 x 153.360 um core and a 113.184 x 157.680 um die
[[goal]]
figure = "die_area_um2"
max = 17850
