# Synthesis with clock gating

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Map word-level logic, flattened
# State machines keep their RTL encoding, so that each register of the netlist has a partner in the RTL.
synth -flatten -nofsm -top $::env(DESIGN_NAME) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# Map latches
techmap -map $::env(LATCH_MAP_FILE)

# Share one gate among registers with a common enable
# The test enable stays low here. The scan stage joins it to scan_en.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Map registers and logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args

# Name every register after its bit
splitnets
opt_clean -purge
yosys rename -wire -suffix _reg t:sg13g2_dfrbp* t:sg13g2_dfrbpq* t:sg13g2_dl*
yosys rename -wire -suffix _gate t:sg13g2_slgcp_1

# Tie constants and buffer feed-throughs
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
