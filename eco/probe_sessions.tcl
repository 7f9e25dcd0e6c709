# Scratch timing of one endpoint, as the release 1.1 run record shows it
#
# SESSION=one    this corner's views only, SPEF before SDC (as flow/final_report.tcl)
# SESSION=two    both corners loaded, one SPEF read for each (as flow/eco.tcl of 1.0)
# SESSION=repair as two, then the 1.0 ECO stage's hold repair, and the path again
#                with the repair's own parasitics on the nets that it split
# Environment: DB, SPEF, PIN, CORNER (ss or ff), FLOW_DIR, REPORT_DIR, THREADS,
# SDC_FUNC. Nothing is saved.
source [file dirname [info script]]/../flow/setup.tcl

set corner $::env(CORNER)
set pin $::env(PIN)
proc path_report {label} {
    global pin corner
    puts "=== $label"
    report_checks -path_delay min -to [sta::find_pin $pin] -corner $corner -format full_clock_expanded \
        -fields {slew cap input_pin} -digits 3
    puts "=== $label: worst hold over the loaded corners [format %.3f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
}

if {$::env(SESSION) eq "one"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    define_corners $corner
    foreach vt {LVT RVT SLVT} {
        foreach lib [cell_libs $vt [string toupper $corner]] { read_liberty -corner $corner $lib }
    }
    foreach lib $macro_libs { read_liberty -corner $corner $lib }
    read_db $::env(DB)
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FUNC)
    path_report "one corner"
    exit 0
}

load_views
read_db $::env(DB)
foreach loaded {ss ff} { read_spef -corner $loaded $::env(SPEF) }
set ::clock_tree_built 1
read_constraints
path_report "two corners"
if {$::env(SESSION) eq "repair"} {
    set_flow_dont_use
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2 0.45
    set_global_routing_layer_adjustment M3 0.35
    set_global_routing_layer_adjustment M4-M7 0.2
    remove_fillers
    global_route -start_incremental
    repair_timing -hold -hold_margin 10
    path_report "after the repair, as the repair sees it"
}
