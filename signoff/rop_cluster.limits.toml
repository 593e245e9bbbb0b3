# Chickweed-ROP cluster top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 60000   # the top's own logic: twice the estimate of 30,000 cells

[limits]
ir_drop_pct = 2.0   # 2.5% at 1.25 times peak power, the top's share of 3%

[timing]
max_delay_ns = 0.7407

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 1.4815
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# fragment ports, west, shader next door
[[timing.port]]
name = ["frag0_*", "frag1_*"]
modes = ["func"]
input_ns = [0.0, 0.335]
output_ns = [0.0, 0.335]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# request port, west
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# resolved-pixel port, east, crossbar farther off
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# AXI4-Lite, south
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# clocks, resets and test ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_fragments_per_cycle"
min = 1.49

# outline at RTL freeze: two rows of three slice outlines, 8.064 um channels
# and a 58.86 um spine give a 366.066 x 384.480 um die
[[goal]]
figure = "die_area_um2"
max = 140750
