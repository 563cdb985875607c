# pxr_chip scan shift mode

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Shift clock, north pad
# In test mode the clock muxes put clk on every register, clk_half, vid_clk and spi_sck alike.
set clk_period 40.0
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup [expr {ceil(0.03 * $clk_period * 1e4) / 1e4}] [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_input_transition 0.12 [get_ports clk]

# Mode pins
# Hold test_mode and scan_en high: the clock muxes pass clk, the resets bypass their synchronizers, and every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Hold rst_n high, since the tester keeps the reset released while it shifts.
set_case_analysis 1 [get_ports rst_n]

# Functional inputs
# The kit's scan flops give the checks on D no condition on SCE, so holding scan_en high leaves the functional paths timed.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdfrbp*"]
# Drop the checks on the functional input: with scan_en high every scan flop takes SCD, and those paths belong to func mode.
set_disable_timing -from CLK -to D $scan_flops

# SRAM read data
# The kit's SRAM views give A_DOUT a load limit of 6.4e-14 pF, which no net meets, so hold it to the 0.064 pF at which their tables end.
set sram_outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x48_c2_bm_bist"] -filter "direction == output"]
set_max_capacitance 0.064 $sram_outputs

# Board loads
set_load 10.0 [get_ports {las_r[*] las_g[*] las_b[*] las_valid las_clk}]
set_load 1.0 [get_ports spi_miso]

# Tester inputs and outputs against the shift clock
# The scan chains enter on the video pads and leave on the laser pads. The other inputs and outputs are driven
# and strobed by the tester on the same clock.
set tester_inputs [get_ports {vid_r[*] vid_g[*] vid_b[*] vid_hsync vid_vsync vid_de mir_sync}]
set tester_outputs [get_ports {las_r[*] las_g[*] las_b[*] las_valid las_clk spi_miso}]
set_input_transition 0.5 [get_ports {vid_r[*] vid_g[*] vid_b[*] vid_hsync vid_vsync vid_de vid_clk mir_sync spi_sck spi_cs_n spi_mosi}]
set_input_delay -clock clk -max 10.0 $tester_inputs
set_input_delay -clock clk -min 0.0 $tester_inputs

# Drive the SPI inputs 5 to 10 ns after the rising edge
# In test mode their registers are clocked from clk through the spi_sck tree, about 4 ns after the pin at slow. A
# change at the edge would need that much delay on the inputs, which func mode's 5 ns from the falling edge of
# spi_sck cannot spare.
set_input_delay -clock clk -min 5.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock clk -max 10.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock clk -max 10.0 $tester_outputs
set_output_delay -clock clk -min 0.0 $tester_outputs
