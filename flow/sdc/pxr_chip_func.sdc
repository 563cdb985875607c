# pxr_chip functional mode

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Setup uncertainty: 3 percent of a period, rounded up to 0.1 ps
proc setup_uncertainty {period} {
  return [expr {ceil(0.03 * $period * 1e4) / 1e4}]
}

# Core clock, north pad
set clk_period 7.2727
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup [setup_uncertainty $clk_period] [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_input_transition 0.12 [get_ports clk]

# Half-cycle paths between the SRAM port registers and the macros lose the board's duty-cycle tolerance (45 to 55 percent) on either phase.
# Before the tree the clock is ideal, so the clk pad's own loss (its fall is 0.55 ns slower than its rise at slow) is added to the low phase too.
set duty_loss [expr {0.05 * $clk_period}]
set pad_loss [expr {$::clock_tree_built ? 0.0 : 0.55}]
set_clock_uncertainty -setup [expr {[setup_uncertainty $clk_period] + $duty_loss}] -rise_from [get_clocks clk] -fall_to [get_clocks clk]
set_clock_uncertainty -setup [expr {[setup_uncertainty $clk_period] + $duty_loss + $pad_loss}] -fall_from [get_clocks clk] -rise_to [get_clocks clk]

# Find the test clock mux after the divider
# It is the clock_mux cell whose clk0 input comes straight from a register, the pulse_phase divider.
set register_outputs {}
foreach pin [all_registers -output_pins] {
  lappend register_outputs [get_full_name $pin]
}
foreach mux [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_2" *u_mux] {
  set name [get_full_name $mux]
  set source [get_pins -of_objects [get_nets -of_objects [get_pins $name/A0]] -filter "direction == output"]
  if {[llength $source] == 1 && [get_full_name $source] in $register_outputs} {
    set half_clock_pin [get_pins $name/X]
  }
}

# Half-rate clock for the laser-code registers, defined on the mux output since the divider's own output stops the tree builder
create_generated_clock -name clk_half -source [get_ports clk] -master_clock [get_clocks clk] -divide_by 2 $half_clock_pin
set_clock_uncertainty -setup [setup_uncertainty [expr {2 * $clk_period}]] [get_clocks clk_half]
set_clock_uncertainty -hold 0.05 [get_clocks clk_half]

# Forwarded laser clock, a copy of clk_half at its pin
create_generated_clock -name las_clk -source $half_clock_pin -master_clock [get_clocks clk_half] -divide_by 1 [get_ports las_clk]
set_clock_uncertainty -setup [setup_uncertainty [expr {2 * $clk_period}]] [get_clocks las_clk]
set_clock_uncertainty -hold 0.05 [get_clocks las_clk]

# Pixel clock, west pad
set vid_period 30.03
create_clock -name vid_clk -period $vid_period [get_ports vid_clk]
set_clock_uncertainty -setup [setup_uncertainty $vid_period] [get_clocks vid_clk]
set_clock_uncertainty -hold 0.05 [get_clocks vid_clk]
set_input_transition 0.5 [get_ports vid_clk]

# SPI clock, south pad
set spi_period 50.0
create_clock -name spi_sck -period $spi_period [get_ports spi_sck]
set_clock_uncertainty -setup [setup_uncertainty $spi_period] [get_clocks spi_sck]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sck]
set_input_transition 0.5 [get_ports spi_sck]

# Mode pins
# Hold test_mode low: the clock muxes pass the functional clocks and the resets come from their synchronizers.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low: every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# Scan inputs
# The kit's scan flops give the checks on SCD no condition on SCE, so holding scan_en low leaves the scan paths timed.
# Before the flow swaps the flops in, there are no scan flops to name.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_sdfrbp*"]
if {[llength $scan_flops]} {
  # Drop the checks on the scan input: with scan_en low every scan flop takes D, and the scan paths belong to shift mode.
  set_disable_timing -from CLK -to SCD $scan_flops
}

# SRAM read data
# The kit's SRAM views give A_DOUT a load limit of 6.4e-14 pF, which no net meets, so hold it to the 0.064 pF at which their tables end.
set sram_outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x48_c2_bm_bist"] -filter "direction == output"]
set_max_capacitance 0.064 $sram_outputs

# Crossings between the asynchronous clocks
set crossing_delay 7.27
foreach {from to} {vid_clk clk clk vid_clk spi_sck clk clk spi_sck} {
  # Bound the crossing (Gray pointers, synchronizer inputs and the data they qualify) to one core clock period.
  set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  # Drop its hold check, because the two clocks have no phase relation.
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# Control inputs, north
# rst_n and mir_sync change at any time. Each gets a nominal arrival at the clk edge, so that its synchronizer input is an endpoint.
set asynchronous_inputs [get_ports {rst_n mir_sync}]
set_input_transition 0.5 $asynchronous_inputs
set_input_delay -clock [get_clocks clk] 0.0 $asynchronous_inputs
# Bound rst_n and mir_sync to their synchronizers by one clock period, like a crossing.
set_max_delay $crossing_delay -ignore_clock_latency -from $asynchronous_inputs
# Drop their hold check, because they have no phase relation to clk.
set_false_path -hold -from $asynchronous_inputs

# Video input, west
set video_inputs [get_ports {vid_r[*] vid_g[*] vid_b[*] vid_hsync vid_vsync vid_de}]
set_input_transition 0.5 $video_inputs
set_input_delay -clock [get_clocks vid_clk] -max 12.0 $video_inputs
set_input_delay -clock [get_clocks vid_clk] -min 2.0 $video_inputs

# Laser output, east
set laser_outputs [get_ports {las_r[*] las_g[*] las_b[*] las_valid}]
set_load 10.0 [get_ports {las_r[*] las_g[*] las_b[*] las_valid las_clk}]
set_output_delay -clock [get_clocks las_clk] -max 6.5 $laser_outputs
set_output_delay -clock [get_clocks las_clk] -min 0.0 $laser_outputs

# Bound the forwarded clock's own delay to one core clock period after the clk pin's edge
set_output_delay -clock [get_clocks clk] 0.0 [get_ports las_clk]

# SPI target, south
# MISO is launched on the rising edge after the master has sampled, and taken at the next rising edge.
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_transition 0.5 $spi_inputs
# MOSI and CS_N change after the master's falling edge, which leaves 5 ns to the next rising edge.
set_input_delay -clock [get_clocks spi_sck] -clock_fall -max 20.0 $spi_inputs
set_input_delay -clock [get_clocks spi_sck] -clock_fall -min 0.0 $spi_inputs
set_load 1.0 [get_ports spi_miso]
set_output_delay -clock [get_clocks spi_sck] -max 20.0 [get_ports spi_miso]
set_output_delay -clock [get_clocks spi_sck] -min 0.0 [get_ports spi_miso]
