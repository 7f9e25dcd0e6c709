# Routing: global route with repair on its parasitics, then detailed route on M2 to M7
source [file dirname [info script]]/setup.tcl

load_views
read_db $flow_dir/05_cts.odb
set ::clock_tree_built 1
read_constraints
set_flow_dont_use
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells

# M8 and M9 belong to the chip's grid, so nothing routes above M7.
set_routing_layers -signal M2-M7 -clock M4-M7

# M2 and M3 carry the cells' pin access, so they keep more room than the upper layers.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2

global_route -congestion_iterations 50 -congestion_report_file $report_dir/groute_congestion.rpt -verbose
estimate_parasitics -global_routing

# The SDC picks the register that each port delay counts from by its clock
# arrival, so it is read again once the wires have a load. Read ahead of them,
# port paths moved by up to 16 ps against extraction (R09).
read_constraints
estimate_parasitics -global_routing
puts "route: after global route, setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps"

# repair on the global routes, then route the changed nets again
# The margins come from the R09 database, timed at every endpoint on this
# estimate and on its extracted parasitics, one corner a session (R11).
# Setup at SS: of the 715 endpoints within 50 ps of zero, extraction took at
# most 3.5 ps, except at six register read-back endpoints that lost up to
# 24 ps, so 10 ps, and the ECO stage repairs what is left.
# Hold at FF: of the 8,300 endpoints within 30 ps of zero, extraction took
# 6.4 ps at the worst 1% and 15.6 ps at the worst one. A margin of 8 ps covers
# the 1%, and the ECO stage repairs the tail on extracted parasitics, which
# costs far fewer cells than a margin for the worst endpoint. Hold repair may
# not break setup here: with leave to do so, 221 delay cells at this margin took
# setup from +10 to -28.6 ps (R12), so such endpoints are left to the ECO stage.
# Slew: extraction added up to 27% of the limit, and R07 saw slews 31% over the
# limit without a margin. Capacitance: extraction added at most 10%.
repair_design -slew_margin 30 -cap_margin 20
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin 10 -skip_pin_swap
set_dont_use $slvt_cells
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 8
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report_dir/groute_congestion_repair.rpt
estimate_parasitics -global_routing

set handle [open $report_dir/groute_summary.txt w]
puts $handle "setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps, TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts $handle "hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps, TNS [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
puts $handle [report_vt_mix]
close $handle
puts [read [set handle [open $report_dir/groute_summary.txt]]][close $handle]

# fill
# Decaps and fillers go in before detailed routing, so the router sees their M1
# shapes. ASAP7's technology LEF has no antenna rules, so there is no antenna repair.
set fill_masters {}
foreach vt {R L SL} {
    foreach cell {DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_masters
global_connect
check_placement -verbose
save_stage 06_groute

detailed_route -output_drc $report_dir/droute_violations.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $report_dir/antennas.txt
save_stage 06_route
