source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# registers under their RTL names
# Sign-off's rtl check pairs registers by name, and widened arrays, merged copies and recoded
# state machines left 4,110 of the top's registers unpaired (P8). The tile passes without this.
set fsm_args {}
if {[info exists ::env(SYNTH_KEEP_REGISTERS)] && $::env(SYNTH_KEEP_REGISTERS)} {
  yosys proc
  memory_collect
  memory_map
  setattr -set keep 1 t:\$dff t:\$adff t:\$aldff t:\$dffsr t:\$dlatch
  set fsm_args -nofsm
}

# coarse and fine generic synthesis
set synth_args [concat $::env(SYNTH_ARGS) {*}$fsm_args \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# clock gates for register enables
# SE is tied low here and moved to test_mode by the scan script after floorplan.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# flops keep their register names
yosys rename -wire t:*DFF*
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# cell mapping for delay
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args

# Vt share
# SLVT may hold at most 32% of the cells, so a netlist above that stops here.
set counts [dict create L 0 R 0 SL 0]
set stat [open $::env(REPORTS_DIR)/synth_stat.txt]
foreach line [split [read $stat] "\n"] {
  if {[regexp {^\s+(\d+)\s+\S+\s+\S+_ASAP7_75t_(L|R|SL)$} $line -> count vt]} {
    dict incr counts $vt $count
  }
}
close $stat
set cells [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]
set vt_report [open $::env(REPORTS_DIR)/synth_vt.txt w]
dict for {vt count} $counts {
  puts $vt_report [format "%-3s %7d cells %5.1f%%" $vt $count [expr {100.0 * $count / max($cells, 1)}]]
}
close $vt_report
if {$cells == 0 || $share > 32.0} {
  error [format "SLVT share %.1f%% of %d cells is above 32%%" $share $cells]
}
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
