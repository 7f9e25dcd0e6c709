# Synthesis of jiangxi_cal at the slow corner, flat, registers keeping their RTL names
yosys -import
source [file dirname [info script]]/libraries.tcl

set netlist $::env(SYNTH_NETLIST)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir [file dirname $netlist]

# LVT gives the flops, LVT and RVT the logic; SLVT is left to placement repair
set logic_libs [concat [cell_libs LVT SS] [cell_libs RVT SS]]
set flop_lib [lindex [cell_libs LVT SS] end]

# DFFHQx4 has no scan twin, and the scan swap needs every flop to have one
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }

# kit cells and the SRAMs stay black boxes
foreach lib [concat $logic_libs $macro_libs] {
    read_liberty -lib -ignore_miss_func $lib
}

read_slang {*}$::env(SYNTH_RTL) --top jiangxi_cal
hierarchy -check -top jiangxi_cal

synth -flatten -top jiangxi_cal -noabc
opt_clean -purge

# name each flop after the register that it holds
splitnets
yosys rename -wire t:*DFF*

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt -purge

set constraint_file [file join [file dirname $netlist] abc.constr]
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle

set liberty_args {}
foreach lib $logic_libs { lappend liberty_args -liberty $lib }
# ABC's delay target leaves out clock-to-output, setup, uncertainty and derate (about
# 210 ps at SS), and its default script folds prefix adders back into ripple chains.
# With the default script at 813.8 ps the netlist missed by 148 ps before placement;
# this script at 600 ps met with 62 ps to spare, for 3% more area.
set abc_target_ps [expr {round($::env(SYNTH_PERIOD_PS) - 214)}]
set abc_script [file join [file dirname $netlist] abc.script]
set handle [open $abc_script w]
puts $handle "strash; &get -n; &dch; &nf -D $abc_target_ps; &put; buffer; upsize -D $abc_target_ps; dnsize -D $abc_target_ps; stime -p"
close $handle

abc -script $abc_script -constr $constraint_file {*}$liberty_args {*}$dont_use_args

setundef -zero
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args -liberty $flop_lib
write_verilog -noattr -noexpr -nohex -nodec $netlist
