# Finish: final database, netlist and DEF, then timing on extracted parasitics
source [file dirname [info script]]/setup.tcl

load_views
read_db $flow_dir/06_eco.odb
set ::clock_tree_built 1
read_constraints

global_connect
check_placement -verbose

write_db $flow_dir/07_final.odb
write_def $flow_dir/07_final.def
# The plain netlist leaves out taps, decaps and fill, which carry no logic.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical_masters [$master getName] }
    }
}
write_verilog -remove_cells $physical_masters $flow_dir/07_final.v
write_verilog $flow_dir/07_final_phys.v

report_design_area > $report_dir/final_area.txt
set handle [open $report_dir/final_cells.txt w]
puts $handle [report_vt_mix]
close $handle

# extraction and timing at SS and FF in both modes, in sessions of their own
set ::env(REPORT_DB) $flow_dir/07_final.odb
set ::env(REPORT_SPEF) $flow_dir/07_final.spef
set ::env(REPORT_NAME) final
exec openroad -no_init -no_splash -threads $::env(THREADS) -exit [file dirname [info script]]/final_report.tcl >@ stdout 2>@ stderr
