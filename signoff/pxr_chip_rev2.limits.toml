# pxr_chip_rev2 sign-off limits (second base-layer revision), the same as pxr_chip's, from the specification

kind = "block"
kit = "ihp-sg13g2"

# twice the planned 33,000 standard cells
cells = 66000

[timing]
# one core clock period, for Gray pointers and synchronized inputs
max_delay_ns = 7.27

# func mode clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.2182]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 14.5454
uncertainty_ns = [0.05, 0.4364]

[[timing.clock]]
name = "las_clk"
modes = ["func"]
period_ns = 14.5454
uncertainty_ns = [0.05, 0.4364]

[[timing.clock]]
name = "vid_clk"
modes = ["func"]
period_ns = 30.03
uncertainty_ns = [0.05, 0.9009]

[[timing.clock]]
name = "spi_sck"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# scan shift at 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# video input, at the pins against vid_clk
[[timing.port]]
name = "vid_r*"
modes = ["func"]
input_ns = [2.0, 12.0]
against = "pin"

[[timing.port]]
name = "vid_g*"
modes = ["func"]
input_ns = [2.0, 12.0]
against = "pin"

[[timing.port]]
name = "vid_b*"
modes = ["func"]
input_ns = [2.0, 12.0]
against = "pin"

[[timing.port]]
name = "vid_hsync"
modes = ["func"]
input_ns = [2.0, 12.0]
against = "pin"

[[timing.port]]
name = "vid_vsync"
modes = ["func"]
input_ns = [2.0, 12.0]
against = "pin"

[[timing.port]]
name = "vid_de"
modes = ["func"]
input_ns = [2.0, 12.0]
against = "pin"

# laser codes, against the forwarded las_clk, 10 pF board load
[[timing.port]]
name = "las_r*"
modes = ["func"]
output_ns = [0.0, 6.5]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "las_g*"
modes = ["func"]
output_ns = [0.0, 6.5]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "las_b*"
modes = ["func"]
output_ns = [0.0, 6.5]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "las_valid"
modes = ["func"]
output_ns = [0.0, 6.5]
load_ff = 10000
against = "pin"

# SPI target, against spi_sck
[[timing.port]]
name = "spi_mosi"
modes = ["func"]
input_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = "spi_cs_n"
modes = ["func"]
input_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 20.0]
against = "pin"

[limits]
# 2% at 1.25 times the workload's power; static drop is linear in current
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# one sample every two core clocks during each line's active pulses
[[goal]]
figure = "bench_samples_per_kclk"
min = 500

[[goal]]
figure = "bench_missed_pulses"
max = 0

# outline fixed at RTL freeze: 1827 x 3705 um, 52% utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 6769035
