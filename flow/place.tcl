# Placement: global, scan stitching, repair at the slow corner, legalization
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/pins.tcl

load_views
read_db $flow_dir/03_pdn.odb
read_constraints
set_flow_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

# SLVT is kept for timing repair
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells

# pins follow the logic once it has a place
global_placement -skip_io -density $::env(PLACE_DENSITY)
place_block_pins
global_placement -timing_driven -density $::env(PLACE_DENSITY)

set lengths [scan_stitch 8 DLLx1_ASAP7_75t_L $report_dir/scan_stitch.txt]
puts "place: scan chains of $lengths flops"

# scan_en is held by case analysis in the functional SDC, which hides its 9,400
# loads from buffering and repair, so the case is lifted while the net is buffered.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design
read_constraints

detailed_placement
estimate_parasitics -placement
puts "place: before timing repair, setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps"

unset_dont_use $slvt_cells
repair_timing -setup -setup_margin 0 -skip_pin_swap
set_dont_use $slvt_cells

detailed_placement
optimize_mirroring
check_placement -verbose
save_stage 04_place

# reports
estimate_parasitics -placement
set handle [open $report_dir/place_summary.txt w]
puts $handle "setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps, TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts $handle "hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps, TNS [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
puts $handle [report_vt_mix]
close $handle
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $report_dir/place_setup_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 10 > $report_dir/place_hold_paths.txt
report_design_area > $report_dir/place_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt
puts [read [set handle [open $report_dir/place_summary.txt]]][close $handle]
