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

# clock entry
# The port's own driver reached the tree's first buffers over 150 um of wire
# (168 ps at SS, R09), so a large buffer right under each clock pin now drives
# that trunk. The tree below is unchanged, and every sink moves by the same delay.
proc clock_entry {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    set trunk [odb::dbNet_create $block ${port}_trunk]
    $trunk setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $trunk
    }
    set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $master ${port}_entry]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $trunk
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
    $buffer setLocation $x [expr {[[$block getCoreArea] yMax] - [$master getHeight]}]
    $buffer setPlacementStatus PLACED
    return [$buffer getName]
}
foreach clock {clk_cal clk_cfg} {
    puts "cts: [clock_entry $clock] drives ${clock}_trunk"
}
global_connect

# Port budgets now follow the tree. The SDC picks the register that each port
# delay counts from by its clock arrival, so it is read again once the wires
# have a load.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement

report_clock_skew

repair_clock_nets
detailed_placement
estimate_parasitics -placement

# mean clock arrival at the registers behind fft_* and ahead of est_*
proc port_register_mean {} {
    set clock_pins {}
    foreach path [find_timing_paths -from [get_ports fft_*] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set register [get_cells -of_objects [get_property $path endpoint]]
        lappend clock_pins [get_pins -of_objects $register -filter "lib_pin_name==CLK"]
    }
    foreach path [find_timing_paths -to [get_ports est_*] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set register [get_cells -of_objects [get_property $path startpoint]]
        lappend clock_pins [get_pins -of_objects $register -filter "lib_pin_name==CLK"]
    }
    set total 0.0
    foreach pin $clock_pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
    puts "cts: [llength $clock_pins] port registers on fft_* and est_*"
    return [expr {$total / max(1, [llength $clock_pins])}]
}
set target [port_register_mean]
puts "cts: port registers' mean clock arrival [format %.1f $target] ps (SS, late)"
puts "cts: scan chains reordered by leaf, [scan_reorder $report_dir/scan_stitch.txt $report_dir/scan_chains.txt $target]"
estimate_parasitics -placement

unset_dont_use $slvt_cells
repair_timing -setup -setup_margin 0 -skip_pin_swap
set_dont_use $slvt_cells

# The kit's delay cells give the most hold delay for their area, but the
# platform's list bars them with every *xp* cell, so they are allowed here only.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 0 -allow_setup_violations
set_dont_use $delay_cells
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
