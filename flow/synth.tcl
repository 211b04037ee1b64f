yosys -import
source flow/config.tcl
file mkdir $build_dir $report_dir

set synth_libs {}
foreach vt $synth_vts { lappend synth_libs {*}[cell_libs $vt SS] }
set flop_lib [lindex [cell_libs $flop_vt SS] 3] ;# SEQ
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }

# LIBRARIES AS BLACK BOXES
foreach lib [concat $synth_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ELABORATION
read_slang -D SYNTHESIS --ignore-assertions --top gse -j $threads {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top gse

# CLOCK GATE ENABLES
# The enable flops of the gates on one enable hold the same value, and synthesis
# would merge them into one flop far from most of the gates.
setattr -set keep 1 w:*.enable_q %ci1 {t:$dff} %i

# ARRAYS
# Register arrays and case tables become flops and logic here, word by word at full
# width, so that each flop keeps the name and bit of its RTL register. Left as memories,
# optimisation drops their constant bit lanes and renumbers the rest (u_spread.c_digits
# lost lanes 24 and 26), and table outputs are folded into anonymous read registers.
# Both left the final netlist unmatched to its RTL. -nordff below keeps synthesis from
# folding registers into the read ports of the tables that it finds later.
yosys proc -norom

# REPLICATED REGISTERS
# A one-bit register named *_rep holds the same value as others, to split a select's
# loads between several drivers; synthesis would merge them back into one. Registers
# with a reset are processes until proc, so they are marked here.
setattr -set keep 1 w:*_rep %ci1 t:*dff* %i

memory_collect
memory_map
opt_clean

# GENERIC SYNTHESIS
# Booth multipliers and Kogge-Stone carry chains suit the 32x16 products at 1 GHz.
# The fine-grained abc pass is left out, so that the only mapping is the one below.
synth -top gse -flatten -booth -noabc -nordff -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete {t:$print}
opt -purge

# FLOPS
# Flops are named after the register they hold so that equivalence and the scan script
# can find them by name.
splitnets
yosys rename -wire {t:$*DFF*} {t:$*dff*}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# LOGIC
# No full-adder map is used, because the kit's FAx1 and HAxp5 are slow and ABC builds
# faster adders.
setundef -zero
set constraint_file $build_dir/abc.constr
set out [open $constraint_file w]
puts $out "set_driving_cell $abc_driver"
puts $out "set_load $abc_load_ff"
close $out
set lib_args {}
foreach lib $synth_libs { lappend lib_args -liberty $lib }
abc -script flow/abc.script {*}$lib_args {*}$dont_use_args -constr $constraint_file -D $clock_period_ps

# CLEAN-UP
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

# REPORTS
tee -o $report_dir/1_synth_check.txt check
tee -o $report_dir/1_synth_stat.txt stat {*}$lib_args -liberty $flop_lib {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
check -assert -mapped

write_verilog -noexpr -noattr -nohex -nodec $build_dir/1_synth.v
