# Yosys synthesis for both levels, with clock gates inferred ahead of flop mapping
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# units kept whole
# Only for counting cells by unit (SYNTH_KEEP_UNITS, module names as in the RTL). Nothing is optimized across a kept
# unit's boundary, so the sum differs a little from the flat netlist, and the flow must not go on from this one.
foreach unit [env_var_or_empty SYNTH_KEEP_UNITS] {
  setattr -mod -set keep_hierarchy 1 "$unit\$*"
}

# coarse and fine
# With SYNTH_KEEP_REGISTERS at 1 the registers keep the RTL's names and encoding, so that the final netlist can be
# matched to the RTL register by register: no FSM recoding (it re-encoded four state registers of the top, among them
# the MMU port's done_entry), and each word of an unpacked array stays its own register (memory_share had merged the
# eight 4-bit words of the miss queue's entry_state into one 32-bit word named entry_state[0]). The commands are
# those of the coarse part of Yosys's synth.
if {[env_var_equals SYNTH_KEEP_REGISTERS 1]} {
  synth -flatten -run :coarse {*}[env_var_or_empty SYNTH_ARGS]
  yosys proc
  check
  flatten
  opt_expr
  opt_clean
  check
  opt -nodffe -nosdff
  opt
  wreduce
  peepopt
  opt_clean
  alumacc
  share
  opt
  memory -nomap -nowiden
  opt_clean
} else {
  synth -flatten -run :fine {*}[env_var_or_empty SYNTH_ARGS]
}
synth -top $::env(DESIGN_NAME) -run fine: {*}[env_var_or_empty SYNTH_ARGS]
chformal -remove
delete t:\$print
renames -wire
opt -purge

# clock gates
# SE is tied low here and joined to scan_en by the scan script after the floorplan. An enable gets a gate only if it
# holds SYNTH_GATE_MIN registers or more (4 unless set).
set gate_min [expr {[info exists ::env(SYNTH_GATE_MIN)] ? $::env(SYNTH_GATE_MIN) : 4}]
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $gate_min
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:ICGx1_ASAP7_75t_R

# flops and latches
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# logic
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
