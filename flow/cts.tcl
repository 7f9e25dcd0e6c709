# Clock tree: SRAM clocks hung on the register tree, then repair at SS and FF
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl

load_views
read_db $flow_dir/04_place.odb
read_constraints
set_flow_dont_use
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells
set_routing_layers -signal M2-M7 -clock M4-M7

# The tree builder puts the SRAMs on a macro tree of their own, clocked well ahead
# of the flops, so their clock pins are taken off and hung on the register tree.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend macro_clocks $pin [$pin getNet]
    $pin disconnect
}

# Leaves of 16 sinks over 20 um reached 66 ps of clock slew at TT, over the 60 ps
# that sign-off allows (R07), so clusters are smaller.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 15 \
    -apply_ndr none

# each SRAM clock joins the leaf net of the nearest register on its own clock
proc center {box} { return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] }
foreach {pin root} $macro_clocks {
    lassign [center [$pin getBBox]] x y
    set best ""
    set best_distance 1e18
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match SDFH* $master]} continue
        set clock_pin [$inst findITerm CLK]
        set leaf [$clock_pin getNet]
        if {$leaf eq "NULL"} continue
        lassign [$inst getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance && [scan_domain $clock_pin] eq [[lindex [$root getBTerms] 0] getName]} {
            set best $leaf
            set best_distance $distance
        }
    }
    $pin connect $best
    puts "cts: [[$pin getInst] getName] clocked from [$best getName], [expr {$best_distance / 1000.0}] um away"
}

# port budgets now follow the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew

repair_clock_nets
detailed_placement
estimate_parasitics -placement

unset_dont_use $slvt_cells
repair_timing -setup -setup_margin 0 -skip_pin_swap
set_dont_use $slvt_cells
repair_timing -hold -hold_margin 10 -allow_setup_violations
detailed_placement
check_placement -verbose
save_stage 05_cts

# reports
estimate_parasitics -placement
report_clock_skew > $report_dir/cts_skew.txt
report_clock_latency -include_internal_latency > $report_dir/cts_latency.txt
set handle [open $report_dir/cts_summary.txt w]
puts $handle "setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps, TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts $handle "hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps, TNS [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
puts $handle [report_vt_mix]
close $handle
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded > $report_dir/cts_setup_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded > $report_dir/cts_hold_paths.txt
puts [read [set handle [open $report_dir/cts_summary.txt]]][close $handle]
