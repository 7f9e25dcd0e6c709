# Finish: fill, final database, netlist, DEF and reports
source [file dirname [info script]]/setup.tcl

load_views
read_db $flow_dir/06_route.odb
set ::clock_tree_built 1
read_constraints

# Every row is filled; decaps go in first, plain fillers take the rest.
set fill_masters {}
foreach vt {R L SL} {
    foreach cell {DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

write_db $flow_dir/07_final.odb
write_def $flow_dir/07_final.def
write_verilog $flow_dir/07_final.v

# reports at both corners on the global estimate of the routed wires
estimate_parasitics -placement
set handle [open $report_dir/final_summary.txt w]
puts $handle "setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps, TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts $handle "hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps, TNS [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
puts $handle [report_vt_mix]
close $handle
report_design_area > $report_dir/final_area.txt
puts [read [set handle [open $report_dir/final_summary.txt]]][close $handle]
