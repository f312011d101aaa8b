# Haddock-OBR synthesis, run by yosys inside the ORFS synth step
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Only the first Vt in ASAP7_USE_VT is mapped here. The others are left to the
# repair steps, which keeps the SLVT share down to what timing really needs.
set primary_libs {}
foreach lib $::env(LIB_FILES) {
  if { [string match *_$::env(PRIMARY_VT)_* [file tail $lib]] || [string match fakeram* [file tail $lib]] } {
    lappend primary_libs -liberty $lib
  }
}

# Scan flops come in after the floorplan.
set dont_use {}
foreach cell [concat $::env(DONT_USE_CELLS) SDF*] {
  lappend dont_use -dont_use $cell
}

# Generic synthesis, module by module
# These are the steps of yosys's synth without fsm, which would recode and
# rename state registers. Every opt runs with -keepdc, which keeps it from
# merging flops of equal input (the top Gray bit and the phase bit of a
# pointer, for example), so every register of the RTL stays.
yosys proc
opt_expr -keepdc
opt_clean
opt -nodffe -nosdff -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap
opt_clean
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap
opt -fast -keepdc
chformal -remove
delete t:\$print

# Every flop is named after the register bit that it holds in its own module
# (for example u_lane0.u_write_sync.stage1[3]_reg), so that the constraints,
# the scan swap and the equivalence check find it. This has to happen before
# flattening, which keeps only one of the names that a net has.
splitnets
yosys rename -wire -suffix _reg t:*DFF*
flatten
opt -full -purge -keepdc

# Cell mapping
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$primary_libs {*}$dont_use
opt -keepdc
setundef -zero

set constr [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constr "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constr "set_load $::env(ABC_LOAD_IN_FF)"
close $constr
abc -script $::env(SCRIPTS_DIR)/abc_area.script {*}$primary_libs {*}$dont_use \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$primary_libs
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
