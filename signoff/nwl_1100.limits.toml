# Caura-NWL: the specification's limits for the block nwl at its 1.1 GHz speed grade
# (nwl_1100): the limits of nwl with the core clock at 1.1 GHz

kind = "block"
kit  = "asap7"

# Ceiling on synthesized cells: twice the 95,000 estimated at 1.1 GHz
cells = 190000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Macro power for the static drop analysis
[power.macro_mw]
fakeram7_2048x39   = 1.5
fakeregfile_128x64 = 0.6
fakeregfile_64x64  = 0.6
fakeram_256x64     = 0.6

# Clocks in functional mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.008, 0.030]

# Clocks in scan shift mode
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Front-end stream, from the adjacent block
[[timing.port]]
name      = "s_axis_fe_*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Host streams, across the die
[[timing.port]]
name      = ["s_axis_host_*", "m_axis_host_*"]
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Configuration ring
[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Ports that the specification gives no budget: core reset, scan, and every port in shift mode
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Three-root search of one half-frame, from the bench's FIGURE search_cycles line
[[goal]]
figure = "bench_search_cycles"
max    = 30000

# The outline of nwl, fixed at RTL freeze (die 380.592 x 257.040 um)
[[goal]]
figure = "die_area_um2"
max    = 97828
