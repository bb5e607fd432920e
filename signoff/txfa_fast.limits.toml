# Yarra-TXFA sign-off limits of the 1.12 GHz grade, from the specification's
# targets with every chip-side delay scaled by 893/962

kind = "block"
kit  = "asap7"

# The specification's estimate of 50,000 cells; the size check allows 1.5 times it
cells = 50000

[limits]
ir_drop_pct = 3

# Crossings and asynchronous inputs are bounded by one core period
[timing]
max_delay_ns = 0.893

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# Static IR drop takes these macro powers, scaled with the clock
[power]
macro_mw.fakeram7_2048x39 = 4.31
macro_mw.fakeram7_128x64  = 1.62

# Clocks: core at 1.12 GHz, register ring at 100 MHz, scan shift at 100 MHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.893
uncertainty_ns = [0.008, 0.029]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.029]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.029]

# Encoder lanes, west edge
[[timing.port]]
name      = ["enc_*"]
modes     = ["func"]
input_ns  = [0.0, 0.402]
output_ns = [0.0, 0.402]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Descriptor port, north edge
[[timing.port]]
name      = ["desc_*"]
modes     = ["func"]
input_ns  = [0.0, 0.357]
output_ns = [0.0, 0.357]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Register ring, north edge
[[timing.port]]
name      = ["ring_in*", "ring_out*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Spatial mapper, east edge
[[timing.port]]
name      = ["map_*"]
modes     = ["func"]
input_ns  = [0.0, 0.580]
output_ns = [0.0, 0.580]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Symbol fill and tone read latency, the largest over every bench run
# that prints them
[[goal]]
figure = "bench_max_fill_cycles"
max    = 2600

[[goal]]
figure = "bench_max_read_latency"
max    = 5

# The outline of the 1.04 GHz grade, so that the block drops into the
# same place in the chip
[[goal]]
figure = "die_area_um2"
min    = 71738
max    = 71739
