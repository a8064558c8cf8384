#==============================================================================
# synth.tcl    Yosys synthesis of occ with inferred clock gates
#==============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]

#------------------------------------------------------------------------------
# Generic synthesis
#------------------------------------------------------------------------------
synth -flatten -run :fine {*}$synth_args

# Stop here if the RTL describes a memory that should be a macro
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
yosys rename -wire t:\$_*DFF*
opt -purge

#------------------------------------------------------------------------------
# Clock gates
#------------------------------------------------------------------------------
# Inferred gates are SLVT. Their enable setup time at SS is about 34 ps
# against 57 ps for the RVT gate of the wrapper, and the enables of the
# fill entry, input and verdict gates were the worst paths at global route.
clockgate -pos ICGx1_ASAP7_75t_SL ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Every gate, inferred or instantiated, takes its test enable from scan_en.
yosys cd $::env(DESIGN_NAME)
foreach gate [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_*] {
  connect -port [lindex [split $gate /] end] SE scan_en
}
yosys cd ..

#------------------------------------------------------------------------------
# Mapping
#------------------------------------------------------------------------------
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}

set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}
set liberty_args {}
foreach lib $::env(LIB_FILES) {
  lappend liberty_args -liberty $lib
}

dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero

set constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints

set clock_period [string trim [exec cat $::env(SDC_FILE_CLOCK_PERIOD)]]
abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $clock_period

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

#------------------------------------------------------------------------------
# Checks and netlist
#------------------------------------------------------------------------------
yosys cd $::env(DESIGN_NAME)
set gates [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_*]
foreach gate $gates {
  connect -assert -port [lindex [split $gate /] end] SE scan_en
}
yosys cd ..
puts "Clock gates with SE on scan_en: [llength $gates]"

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$liberty_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
