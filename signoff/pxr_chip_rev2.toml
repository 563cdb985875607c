include = "signoff/pxr_chip_rev2.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/pxr_chip/rev2/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/pxr_chip/rev2_eco/6_final.odb"
gds = "build/final/pxr_chip_rev2.gds"

[[mode]]
name = "func"
sdc = ["flow/rev2/pxr_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rev2/pxr_chip_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/rev2/pxr_chip_capture.sdc"]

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

# the tester's window for scan_en around capture, at the pins
[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [5.0, 10.0]

# the tester's window for the SPI inputs in test mode, whose registers clk reaches late
[[timing.port]]
name = "spi_mosi"
modes = ["shift", "capture"]
input_ns = [5.0, 10.0]

[[timing.port]]
name = "spi_cs_n"
modes = ["shift", "capture"]
input_ns = [5.0, 10.0]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan chains, scan enables and the clock gates' test enables are connected by the flow after synthesis"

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

# SPI frame state and request synchronizer
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_regs.u_target.bit_count", "u_core.u_spi_regs.u_target.shift", "u_core.u_spi_regs.u_target.miso_shift", "spi_miso_core", "u_core.u_spi_regs.u_request_sync.stage1", "u_core.u_spi_regs.request_synced"]
modes = ["func"]
reason = "the frame state is also held in reset while spi_cs_n is high; a release inside a frame can only flip bit_count[0] and shift[0] at the next edge, and the shortened frame writes nothing. The request synchronizer is cleared by rst_n alone so that it samples while the clk domain is in reset; the request toggle is 0 whenever rst_n rises, held there by rst_spi_n for two more spi_sck edges, so the release catches no change"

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
