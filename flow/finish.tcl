# Finish: final database, netlist, DEF and reports on extracted parasitics
source [file dirname [info script]]/setup.tcl

load_views
read_db $flow_dir/06_route.odb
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

# reports at both corners on extracted parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set handle [open $report_dir/final_summary.txt w]
puts $handle "setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps, TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts $handle "hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps, TNS [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
puts $handle [report_vt_mix]
close $handle
report_design_area > $report_dir/final_area.txt
puts [read [set handle [open $report_dir/final_summary.txt]]][close $handle]
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded > $report_dir/final_setup_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded > $report_dir/final_hold_paths.txt
