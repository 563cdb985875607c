# Synthesis with clock gates

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Elaborate and flatten
synth -flatten -run :fine

# Map with Kogge-Stone carry chains
# The extra map takes effect in the fine step's techmap. Given only to the first call, which stops before that
# step, it was never used, and the adders took Yosys's Brent-Kung default.
synth -top $::env(DESIGN_NAME) -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# Name registers after their wires
# Yosys's rename comes in as renames, beside the Tcl command of that name.
renames -wire

# Map latches
techmap -map $::env(LATCH_MAP_FILE)

# Gate the clock of each register group that shares an enable
# The test enable is tied low here; the floorplan connects it to test_mode, so that shift clocks pass.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_REGISTERS)

# Map registers and logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
