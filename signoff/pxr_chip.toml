include = "signoff/pxr_chip.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/pxr_chip/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/pxr_chip/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/pxr_chip/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/pxr_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/pxr_chip_shift.sdc"]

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
modes = ["func", "shift"]
load_ff = 10000

[[timing.port]]
name = "spi_miso"
modes = ["func", "shift"]
load_ff = 1000

# tester budgets in scan shift, at 25 MHz
[[timing.port]]
name = "las_*"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 10000

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan chains, scan enables and the clock gates' test enables are connected by the flow after synthesis"
