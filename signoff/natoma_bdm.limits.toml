# Natoma-BDM sign-off limits, from the specification
kind = "block"
kit  = "ihp-sg13g2"
cells = 64000                  # ceiling: twice the planned 32,000 standard cells

[limits]
ir_drop_pct = 2.0              # static drop per rail

[routing]
top_layer        = "TopMetal1"   # Metal1 to Metal5 and TopMetal1; TopMetal2 is the chip's grid
top_supply_layer = "TopMetal1"

# Clocks: slow 1.08 V 125 C and fast corners, 5% OCV

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 7.5             # 133.3 MHz
uncertainty_ns = [0.05, 0.20]

[[timing.clock]]
name           = ["clk_cfg"]
modes          = ["func"]
period_ns      = 15.0            # 66.7 MHz, divided by two from the clk_core source, edge-aligned
uncertainty_ns = [0.05, 0.45]

[[timing.clock]]
name           = ["clk_fec"]
modes          = ["func"]
period_ns      = 10.0            # 100 MHz, asynchronous
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["scan_shift"]
period_ns      = 40.0            # 25 MHz, scan shift only
uncertainty_ns = [0.05, 1.20]

# Port budgets, counted from the mean clock arrival at the port registers

[[timing.port]]
name      = ["s_axis_*"]         # channelizer AXI4-Stream, west edge, clk_core
modes     = ["func"]
input_ns  = [0.0, 4.9]
output_ns = [0.0, 4.9]

[[timing.port]]
name      = ["m_axis_*"]         # decoder AXI4-Stream, east edge, clk_fec
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["s_axil_*"]         # AXI4-Lite, north edge, clk_cfg
modes     = ["func"]
input_ns  = [0.0, 6.75]
output_ns = [0.0, 6.75]

# Throughput: one symbol per 16/N clk_core cycles; N = 2 ACS units, so eight
# cycles, 16.7 Msymbol/s less 1% for burst overhead

[[goal]]
figure = "bench_symbol_rate_msps"
min    = 16.5

# Outline fixed at RTL freeze: 4:3 at 52% starting utilization of the N = 2
# synthesis, die 2123.52 x 1592.64 um

[[goal]]
figure = "die_area_um2"
max    = 3382003
