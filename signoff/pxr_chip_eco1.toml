include = "signoff/pxr_chip_eco1.limits.toml"
design = "build/eco1/design.json"

# the patched copy's netlist, and the metal-only change on the release 1.0 database
[files]
synth = "build/eco1/source/build/flow/results/ihp-sg13g2/pxr_chip/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/pxr_chip/eco1/6_final.odb"
gds = "build/final/pxr_chip_eco1.gds"

# a metal-only change: the cells and the grid and pad layers stay, Metal1 to Metal5 and Via1 to Via4 may change
[frozen]
start = "build/flow/results/ihp-sg13g2/pxr_chip/eco/6_final.odb"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = [
  "u_core.u_lbuf.g_bank*.u_bank.u_clock_gate.u_gate",
  "eco1_bank_*_enable_nor",
  "eco1_bank_*_shift_hold",
  "FILLER_148_1035",
  "FILLER_155_1078",
  "FILLER_228_1049",
  "decap_228_1880",
  "FILLER_237_1082",
  "FILLER_310_984",
  "FILLER_319_981",
  "decap_391_2522",
  "FILLER_391_1011",
  "FILLER_400_1016",
  "FILLER_473_1051",
  "FILLER_483_995",
  "FILLER_556_1057",
  "FILLER_565_1000",
  "FILLER_636_1057",
  "FILLER_643_992",
]
reason = "the 14 bank clock gates stay in the clock tree with the same cells, places and sinks, but their test enable moves from the test_mode tree to a spare group's tie-low net and their enable to the new gates beside them, which the clock_tree item reports as a change; the 28 new gates (eco1_bank_N_enable_nor and eco1_bank_N_shift_hold, sg13g2_nor2_1) take the place of the 16 fill and decap cells listed (two sg13g2_decap_8 among them), since the enable built from spare cells missed func setup at the slow corner (runs/eco1_metal_change.rst)"

# 28 new gates in the place of 16 fill and decap cells, no other cell added and no cell removed, moved or resized
# (the frozen figures leave fill and decap out, and the except list above names them), and no more nets routed
# again than the plan's budget: the 148 nets of the connection plan (134 whose pins change and the 14 bypassed enable
# nets, removed), and 14 held nets that the routing sessions may release (a held wire over a new pin or in a
# violation with a changed net), as many as the metal-only form of the change released for its 151 nets
[[goal]]
figure = "cells_added"
max = 28

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 162

[[mode]]
name = "func"
sdc = ["build/eco1/source/flow/sdc/pxr_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco1/source/flow/sdc/pxr_chip_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["build/eco1/source/flow/sdc/pxr_chip_capture.sdc"]

# scan capture at the shift rate, every register on clk
[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# the kit's corners, with the pad ring's Liberty beside the cells'
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# the east pads' outside pins carry the 10 pF board load
[[timing.macro_pin]]
name = [
  "u_pad_las_r_0/pad",
  "u_pad_las_r_1/pad",
  "u_pad_las_r_2/pad",
  "u_pad_las_r_3/pad",
  "u_pad_las_r_4/pad",
  "u_pad_las_r_5/pad",
  "u_pad_las_r_6/pad",
  "u_pad_las_r_7/pad",
  "u_pad_las_r_8/pad",
  "u_pad_las_r_9/pad",
  "u_pad_las_g_0/pad",
  "u_pad_las_g_1/pad",
  "u_pad_las_g_2/pad",
  "u_pad_las_g_3/pad",
  "u_pad_las_g_4/pad",
  "u_pad_las_g_5/pad",
  "u_pad_las_g_6/pad",
  "u_pad_las_g_7/pad",
  "u_pad_las_g_8/pad",
  "u_pad_las_g_9/pad",
  "u_pad_las_b_0/pad",
  "u_pad_las_b_1/pad",
  "u_pad_las_b_2/pad",
  "u_pad_las_b_3/pad",
  "u_pad_las_b_4/pad",
  "u_pad_las_b_5/pad",
  "u_pad_las_b_6/pad",
  "u_pad_las_b_7/pad",
  "u_pad_las_b_8/pad",
  "u_pad_las_b_9/pad",
  "u_pad_las_valid/pad",
  "u_pad_las_clk/pad",
]
reason = "the 10 pF board load on each laser pad exceeds the 30 mA pad's own 2.6 pF limit, within its tables' range"

[[timing.macro_pin]]
name = ["u_pad_spi_miso/pad"]
reason = "the 1 pF board load on MISO exceeds the 4 mA pad's own 0.66 pF limit, within its tables' range"

# the SRAM views give A_DOUT a load limit of 6.4e-14 in a picofarad library
[[timing.macro_pin]]
name = ["u_core.u_lbuf.g_bank*.u_bank.u_memory.u_macro/A_DOUT*"]
reason = "the kit's SRAM views give A_DOUT a load limit of 6.4e-14 pF, a farad figure in a picofarad library; the SDC holds these pins to 0.064 pF, where the tables end"

# board loads that the specification's port budgets leave open
[[timing.port]]
name = "las_clk"
modes = ["func", "shift", "capture"]
load_ff = 10000

[[timing.port]]
name = "spi_miso"
modes = ["func", "shift", "capture"]
load_ff = 1000

# tester budgets in scan shift and capture, at 25 MHz
[[timing.port]]
name = "las_*"
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]
load_ff = 10000

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan chains and scan enables are connected by the flow after synthesis, and the synthesized clock gates' test enables by the flow and the ECO"

# clock-domain crossings and asynchronous inputs

# mirror sync pin
[[crossing]]
scheme = "synchroniser"
from = ["mir_sync"]
reason = "asynchronous pin, held 2 clk periods or more, into cdc_sync and an edge flop"

# SPI request toggle
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_regs.request_toggle"]
reason = "toggles once per request and holds for at least 8 spi_sck periods"

# SPI acknowledge toggle
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_regs.acknowledge_toggle"]
reason = "toggles once per request and holds until the next request"

# FIFO overflow toggle
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_vid_in.overflow_toggle"]
reason = "toggles once per dropped pair, at most every second vid_clk edge"

# FIFO write pointer
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_vid_in.u_fifo.u_write_pointer_sync.d"]
reason = "Gray write pointer register, one bit changes per push"

# FIFO read pointer
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_vid_in.u_fifo.read_gray", "u_core.u_vid_in.u_fifo.read_binary[4]"]
reason = "Gray read pointer register, one bit changes per pop; synthesis shares its top bit with read_binary[4]"

# SPI frame state
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_regs.u_target.bit_count", "u_core.u_spi_regs.u_target.shift", "u_core.u_spi_regs.u_target.miso_shift", "spi_miso_core"]
modes = ["func"]
reason = "also held in reset while spi_cs_n is high; a release inside a frame can only flip bit_count[0] and shift[0] at the next edge, and the shortened frame writes nothing"

# reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "reset_sync in each domain"

# video soft reset
[[crossing]]
scheme = "reset"
from = ["u_core.u_spi_regs.video_reset"]
modes = ["func"]
reason = "CTRL.VID_RESET into the vid_clk reset_sync"

# video resets combined
[[crossing]]
scheme = "reset"
from = ["u_core.u_rst_video.stage2", "u_core.u_rst_video_pix.stage2"]
modes = ["func"]
reason = "each side's video reset into the other side's second reset_sync"

# SPI request fields
[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.request_address", "u_core.u_spi_regs.request_read", "u_core.u_spi_regs.request_data", "u_core.u_spi_regs.amplitude_clamped[9]", "u_core.u_spi_regs.lag_clamped[6]"]
reason = "held from the request toggle until the next frame's edge 8 at the earliest, taken on the toggle's synchronized change; request_data bits 9 and 6 carry the clamp names"

# SPI read data
[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.read_data"]
reason = "captured with the acknowledge toggle and held until the next read, loaded at edge 16 only once the toggle has crossed"

# FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_core.u_vid_in.u_fifo.storage"]
reason = "a word is popped only after the synchronized write pointer has passed it"
