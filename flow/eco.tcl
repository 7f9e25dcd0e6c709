# ECO on the routed block: repair on extracted parasitics, then legalize and reroute only what changed
source [file dirname [info script]]/setup.tcl

set script_dir [file dirname [file normalize [info script]]]
set start_time [clock seconds]
proc report_step {step} {
    puts "eco: $step, [expr {[clock seconds] - $::start_time}] s from start"
}

# Slack below these margins (ps) on extracted parasitics is repaired.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]

# extraction and timing of a database, as in the final report
proc timing_report {database name} {
    global report_dir script_dir
    set ::env(REPORT_DB) $database
    set ::env(REPORT_SPEF) [file rootname $database].spef
    set ::env(REPORT_NAME) $name
    exec openroad -no_init -no_splash -threads $::env(THREADS) -exit $script_dir/final_report.tcl >@ stdout 2>@ stderr
    set results [dict create]
    foreach {corner mode} {ss func ff func ss shift ff shift} {
        set handle [open $report_dir/${name}_${mode}_$corner.tsv]
        foreach line [split [string trimright [read $handle]] \n] {
            set fields [split $line \t]
            dict set results $corner $mode [lindex $fields 0] [lrange $fields 1 end]
        }
        close $handle
    }
    return $results
}

# misses by the repair that they need (setup, hold or limits), a line each
proc misses {results} {
    global setup_margin hold_margin
    set found {}
    dict for {corner modes} $results {
        dict for {mode fields} $modes {
            foreach {check margin} [list setup $setup_margin hold $hold_margin] {
                lassign [dict get $fields $check] wns tns count endpoint
                if {$wns < $margin} { dict lappend found $check "$check $wns ps at $corner in $mode against a margin of $margin ps, $count endpoints below 0 ps, worst $endpoint" }
            }
            foreach kind {slew capacitance} {
                lassign [dict get $fields $kind] slack count pin
                if {$count > 0} { dict lappend found limits "max $kind at $corner in $mode: $count pins, worst $pin ($slack)" }
            }
        }
    }
    return $found
}

# misses before
set before [timing_report $flow_dir/06_route.odb eco_before]
set misses_before [misses $before]
report_step "misses before the ECO reported"

# Nothing to repair: the routed database passes on as it is, byte for byte.
if {[dict size $misses_before] == 0} {
    file copy -force $flow_dir/06_route.odb $flow_dir/06_eco.odb
    file mtime $flow_dir/06_eco.odb [clock seconds]
    set handle [open $report_dir/eco_summary.txt w]
    puts $handle "# flow/eco.tcl: no change"
    puts $handle "No setup slack below $setup_margin ps, no hold slack below $hold_margin ps and no slew or capacitance violation at SS or FF in either mode on extracted parasitics (eco_before_summary.txt)."
    puts $handle "06_eco.odb is a copy of 06_route.odb, unchanged."
    close $handle
    puts "eco: nothing violates on extracted parasitics, 06_eco.odb is 06_route.odb unchanged"
    exit 0
}
dict for {repair lines} $misses_before {
    foreach line $lines { puts "eco: to repair: $line" }
}

load_views
read_db $flow_dir/06_route.odb

# The SDC picks the registers that its port delays count from by their clock
# arrival, so the SPEF is read first. This session holds both corners for the
# repair, and its port paths read up to 1.5 ps off the one-corner sessions of
# the report (R09), so the repair aims 5 ps above each margin.
foreach corner {ss ff} { read_spef -corner $corner $flow_dir/06_route.spef }
set ::clock_tree_built 1
read_constraints
set_flow_dont_use
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells

# same routing settings as the route stage, for the incremental global route
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2

set block [ord::get_db_block]

# router markers as type, layer and box, so that old and new can be matched
proc router_markers {} {
    set markers {}
    set category [[ord::get_db_block] findMarkerCategory DRC]
    if {$category eq "NULL"} { return $markers }
    foreach type [$category getMarkerCategories] {
        foreach marker [$type getMarkers] {
            set layer [$marker getTechLayer]
            set box [$marker getBBox]
            lappend markers [list [$type getName] [expr {$layer eq "NULL" ? "-" : [$layer getName]}] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $markers
}

proc net_pins {net} {
    set pins [lmap bterm [$net getBTerms] { $bterm getName }]
    foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    return [lsort $pins]
}

# The kit's threshold flavours of a cell share one layout, so a swap between
# them keeps its place and its wires.
proc layout_of {master} {
    set layout [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend layout [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    return $layout
}

set markers_before [router_markers]

# snapshot of cells and connections
remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set nets_before [$net getName] [net_pins $net] }
}

# repair, only of what misses
# The repair times the functional mode only, so a hold miss of the shift mode
# alone is reported after the ECO but not repaired.
global_route -start_incremental
if {[dict exists $misses_before limits]} {
    repair_design -slew_margin 10 -cap_margin 10
}
if {[dict exists $misses_before setup]} {
    unset_dont_use $slvt_cells
    repair_timing -setup -setup_margin [expr {$setup_margin + 5}] -skip_pin_swap
    set_dont_use $slvt_cells
}
if {[dict exists $misses_before hold]} {
    repair_timing -hold -hold_margin [expr {$hold_margin + 5}]
}
report_step "repair done"

# legalize the new and resized cells only
set changed_cells {}
set locked_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend changed_cells $name
        continue
    }
    set old_master [lindex [dict get $cells_before $name] 0]
    if {[$inst getMaster] ne $old_master && [layout_of [$inst getMaster]] ne [layout_of $old_master]} {
        lappend changed_cells $name
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked_cells $inst
    }
}
detailed_placement
foreach inst $locked_cells { $inst setPlacementStatus PLACED }
puts "eco: [llength $changed_cells] new or resized cells legalized, [llength $locked_cells] held in place"

# rip up the nets whose pins changed or moved
set moved_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    lassign [lrange [dict get $cells_before $name] 1 2] location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { lappend moved_cells $name }
}
set touched [dict create]
foreach name [concat $changed_cells $moved_cells] { dict set touched $name 1 }
set ripped_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {[dict exists $touched [[$iterm getInst] getName]]} { set changed 1 }
    }
    if {$changed} {
        lappend ripped_nets $name
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}
puts "eco: [llength $moved_cells] cells moved, [llength $ripped_nets] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/eco_groute_congestion.rpt
report_step "incremental global route done"

# fill, as the route stage places it
set fill_masters {}
foreach vt {R L SL} {
    foreach cell {DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# detailed route
# On a routed block the router can stop with DRT-1231 on a pin of a net that
# the ECO did not touch. Such a net loses its wires too, and the router runs
# again. Markers that the route stage left can keep it from reaching zero, so
# the iterations are capped.
if {[llength $ripped_nets] == 0} {
    puts "eco: no net changed, detailed route skipped"
} else {
    set route [list detailed_route -output_drc $report_dir/eco_droute_violations.rpt -droute_end_iter 10 -verbose 1]
    set attempt 1
    while {[catch {tee -variable route_log $route} message]} {
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
        if {$pins eq "" || $attempt == 3} { error "eco: detailed route failed after $attempt attempts: $message" }
        foreach {line pin} $pins {
            if {[string match PIN/* $pin]} {
                set net [[$block findBTerm [string range $pin 4 end]] getNet]
            } else {
                set slash [string last / $pin]
                set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
                set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
            }
            puts "eco: $pin has no access point, net [$net getName] is routed again"
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        incr attempt
    }
    report_step "detailed route done"
}
check_antennas -report_file $report_dir/eco_antennas.txt

# router markers
# Markers that the route stage left are not the ECO's. The router patches them
# again on every run, so one can move by a few tens of nm or change its type.
# Only a higher count fails, and markers found at new positions are listed.
set markers_after [router_markers]
set added_markers [expr {[llength $markers_after] - [llength $markers_before]}]
set moved_markers [lmap marker $markers_after { if {$marker in $markers_before} continue; set marker }]
set handle [open $report_dir/eco_markers_at_new_positions.txt w]
puts $handle "# flow/eco.tcl: router markers after the ECO that match none before (type, layer, box in nm)"
foreach marker $moved_markers { puts $handle $marker }
close $handle
set unrouted [expr {![design_is_routed -verbose]}]
set failed [expr {$added_markers > 0 || $unrouted}]

save_stage [expr {$failed ? "06_eco_failed" : "06_eco"}]
if {$failed} {
    error "eco: [llength $markers_after] router markers against [llength $markers_before] before, unrouted nets: $unrouted, database kept as 06_eco_failed.odb"
}

# misses after
set after [timing_report $flow_dir/06_eco.odb eco_after]
set misses_after [misses $after]
report_step "misses after the ECO reported"

set handle [open $report_dir/eco_summary.txt w]
puts $handle "# flow/eco.tcl: the routed block before and after the ECO, on extracted parasitics (eco_before_summary.txt, eco_after_summary.txt)"
puts $handle [format "%-34s %12s %12s" "" before after]
foreach {check corner mode} {setup ss func setup ss shift hold ff func hold ff shift hold ss func hold ss shift} {
    foreach {label field} {WNS 0 TNS 1} {
        puts $handle [format "%-34s %12.2f %12.2f" "$check $label at $corner in $mode (ps)" \
            [lindex [dict get $before $corner $mode $check] $field] [lindex [dict get $after $corner $mode $check] $field]]
    }
}
foreach kind {slew capacitance} {
    foreach corner {ss ff} {
        puts $handle [format "%-34s %12d %12d" "max $kind violations at $corner" \
            [lindex [dict get $before $corner func $kind] 1] [lindex [dict get $after $corner func $kind] 1]]
    }
}
puts $handle [format "%-34s %12d %12d" "router markers" [llength $markers_before] [llength $markers_after]]
puts $handle [format "%-34s %12s %12d" "  at new positions" "" [llength $moved_markers]]
puts $handle "[llength $changed_cells] new or resized cells, [llength $ripped_nets] nets routed again"
puts $handle [report_vt_mix]
dict for {repair lines} $misses_after {
    foreach line $lines { puts $handle "still missing: $line" }
}
close $handle
puts [read [set handle [open $report_dir/eco_summary.txt]]][close $handle]
