# Procedures shared by the functional ECOs from release 1.4 on. Release 1.3's
# eco/clamp_eco.tcl keeps its own copies as released.
# The script that sources this file sets eco_name (the prefix of its messages),
# eco_dir, setup_target and hold_target.

proc fail {message} {
    puts "$::eco_name: FAIL $message"
    exit 1
}

proc elapsed {} { return "[expr {[clock seconds] - $::start_time}] s" }
set start_time [clock seconds]

# same routing settings as the route stage
proc routing_settings {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2 0.45
    set_global_routing_layer_adjustment M3 0.35
    set_global_routing_layer_adjustment M4-M7 0.2
}

proc fill_masters {} {
    set masters {}
    foreach vt {R L SL} {
        foreach cell {DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend masters ${cell}_ASAP7_75t_$vt }
    }
    return $masters
}

proc router_marker_count {} {
    set category [[ord::get_db_block] findMarkerCategory DRC]
    if {$category eq "NULL"} { return 0 }
    set count 0
    foreach type [$category getMarkerCategories] { incr count [llength [$type getMarkers]] }
    return $count
}

# netlist access
# The database keeps the brackets of register names escaped.
proc find_inst {name} {
    if {[string first \\ $name] < 0} { set name [string map {[ \\[ ] \\]} $name] }
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { fail "no instance $name" }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "[$inst getName] has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { fail "[$inst getName]/$pin is not connected" }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    fail "net [$net getName] has no driving cell"
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    fail "[$inst getName] drives no net"
}

proc master_of {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { fail "no master $name" }
    return $master
}

# a new cell at a location, before legalization, with its pins on nets
set new_cells {}
proc add_cell {name master x y connections} {
    set inst [odb::dbInst_create [ord::get_db_block] [master_of $master] $name]
    if {$inst eq "NULL"} { fail "cannot create $name" }
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach {pin net} $connections { connect $inst $pin $net }
    lappend ::new_cells $inst
    return $inst
}

set changed_nets [dict create]
proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "[$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set ::changed_nets [$old getName] $old
    }
    $iterm connect $net
    dict set ::changed_nets [$net getName] $net
}

# Net names end in _net: a net named like a cell makes its SPEF nodes
# (NET:N) read as that cell's pins.
proc new_net {name} {
    set name ${name}_net
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { fail "cannot create net $name" }
    dict set ::changed_nets $name $net
    return $net
}

proc location {inst} { return [$inst getLocation] }

# worst setup or hold path through a pin, or to an endpoint, at the session's
# corner: slack (ps) and endpoint
proc worst_path {option pin_name side} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} { fail "no pin $pin_name" }
    set paths [find_timing_paths $option $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { return [list 1e30 -] }
    set path [lindex $paths 0]
    return [list [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
}

# the start database in one corner at SS, functional mode, for the checks before an edit
proc load_start_ss {database spef} {
    global tech_lef cell_lefs macro_lefs macro_libs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    define_corners ss
    foreach vt {LVT RVT SLVT} { foreach lib [cell_libs $vt SS] { read_liberty -corner ss $lib } }
    foreach lib $macro_libs { read_liberty -corner ss $lib }
    read_db $database
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FUNC)
}

# Legalize the new cells only: every start cell is locked in place, and a start
# cell that moved or changed stops the ECO.
proc legalize_new_cells {} {
    set block [ord::get_db_block]
    set placed_before [dict create]
    set locked {}
    foreach inst [$block getInsts] {
        dict set placed_before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::new_cells $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    foreach inst [$block getInsts] {
        if {[lsearch -exact $::new_cells $inst] >= 0} continue
        set name [$inst getName]
        if {[list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne [dict get $placed_before $name]} {
            fail "$name moved or changed in legalization"
        }
    }
}

# Route the nets whose pins changed, and no other. The router can stop with
# DRT-1231 on a pin of a net that was not touched: that net loses its wires too
# and the router runs again.
proc route_changed_nets {} {
    set block [ord::get_db_block]
    set handle [open $::eco_dir/nets.txt w]
    puts $handle "# $::eco_script: nets routed again, their pins changed"
    dict for {name net} $::changed_nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        puts $handle $name
    }
    close $handle
    global_route -end_incremental -congestion_report_file $::eco_dir/congestion.rpt

    filler_placement [fill_masters]
    global_connect
    check_placement -verbose

    set markers_before [router_marker_count]
    set route [list detailed_route -output_drc $::eco_dir/droute.rpt -droute_end_iter 10 -verbose 1]
    set attempt 1
    while {[catch {tee -variable route_log $route} message]} {
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
        if {$pins eq "" || $attempt == 3} { fail "detailed route failed after $attempt attempts: $message" }
        foreach {- pin} $pins {
            set slash [string last / $pin]
            if {[string match PIN/* $pin]} {
                set net [[$block findBTerm [string range $pin 4 end]] getNet]
            } else {
                set net [[[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
            }
            puts "$::eco_name: $pin has no access point, net [$net getName] is routed again"
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        incr attempt
    }
    set markers_after [router_marker_count]
    if {$markers_after > $markers_before || ![design_is_routed -verbose]} {
        write_db [file rootname $::env(ECO_OUT_DB)]_failed.odb
        fail "router markers $markers_before before and $markers_after after, or nets left unrouted"
    }
    check_antennas -report_file $::eco_dir/antennas.txt
}

# A start path under the setup target after routing goes back to its 1.1
# flavours in place, cell by cell from the endpoint, which changes no wire.
proc mend_step {} {
    load_views
    read_db $::env(ECO_IN_DB)
    foreach corner {ss ff} { read_spef -corner $corner $::env(ECO_IN_SPEF) }
    set ::clock_tree_built 1
    read_constraints
    set handle [open $::env(ECO_FAST_MASTERS)]
    set fast [dict create {*}[join [lmap line [split [string trim [read $handle]] \n] { split $line \t }]]]
    close $handle
    set handle [open $::env(ECO_MISSES)]
    set misses [lmap line [split [string trim [read $handle]] \n] { split $line \t }]
    close $handle
    set report [open $::eco_dir/mend.txt w]
    puts $report "# $::eco_script: setup misses after routing, cells taken back to their 1.1 flavour"
    set count 0
    foreach miss $misses {
        lassign $miss check pin_name
        if {$check ne "setup"} { fail "a $check miss after routing cannot be mended by flavour: $miss" }
        set pin [sta::find_pin $pin_name]
        if {$pin eq "NULL"} { fail "no pin $pin_name" }
        set taken {}
        while 1 {
            set paths [find_timing_paths -to $pin -path_delay max -corner ss -group_path_count 1 -endpoint_path_count 1]
            if {![llength $paths] || [[lindex $paths 0] slack] * 1e12 >= $::setup_target + 1} break
            set changed 0
            foreach path_pin [[[lindex $paths 0] path] pins] {
                set iterm [sta::sta_to_db_pin $path_pin]
                if {$iterm eq "NULL"} continue
                set inst [$iterm getInst]
                set name [$inst getName]
                if {![dict exists $fast $name] || [dict get $fast $name] eq [[$inst getMaster] getName]} continue
                replace_cell $name [dict get $fast $name]
                lappend taken $name
                incr count
                set changed 1
                break
            }
            if {!$changed} break
        }
        puts $report [join [list $pin_name {*}$taken] \t]
    }
    close $report
    if {!$count} { fail "no cell on the missing paths has a faster 1.1 flavour" }
    write_db $::env(ECO_OUT_DB)
    file copy -force $::env(ECO_IN_SPEF) [file rootname $::env(ECO_OUT_DB)].spef
    puts "$::eco_name: $count cells taken back to their 1.1 flavour, [elapsed]"
}

proc masters_step {} {
    read_db $::env(ECO_IN_DB)
    set handle [open $::env(ECO_MASTERS_OUT) w]
    foreach inst [[ord::get_db_block] getInsts] { puts $handle "[$inst getName]\t[[$inst getMaster] getName]" }
    close $handle
}

proc finish_step {} {
    read_db $::env(ECO_IN_DB)
    set out_name $::env(ECO_OUT)
    write_db $::flow_dir/$out_name.odb
    write_def $::flow_dir/$out_name.def
    set physical_masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical_masters [$master getName] }
        }
    }
    write_verilog -remove_cells $physical_masters $::flow_dir/$out_name.v
    write_verilog $::flow_dir/${out_name}_phys.v
}

# driver
proc child {log settings} {
    set saved {}
    foreach {key value} $settings {
        lappend saved $key [expr {[info exists ::env($key)] ? [list $::env($key)] : {}}]
        set ::env($key) $value
    }
    set code [catch {exec openroad -no_init -no_splash -threads $::env(THREADS) -exit $::script >& $log} message]
    foreach {key value} $saved {
        if {[llength $value]} { set ::env($key) [lindex $value 0] } else { unset ::env($key) }
    }
    if {$code} {
        set handle [open $log]
        puts [join [lrange [split [string trimright [read $handle]] \n] end-9 end] \n]
        close $handle
        fail "session failed, see $log"
    }
}

# every endpoint and limited pin of both modes at SS and FF, on a fresh extraction
proc measure {database name} {
    set ::env(REPORT_DB) $database
    set ::env(REPORT_SPEF) [file rootname $database].spef
    set ::env(REPORT_NAME) $name
    set ::env(REPORT_ENDPOINTS) 1
    set code [catch {exec openroad -no_init -no_splash -threads $::env(THREADS) -exit $::final_report >& $::eco_dir/$name.log}]
    unset ::env(REPORT_ENDPOINTS)
    if {$code} { fail "timing report of $database failed, see $::eco_dir/$name.log" }
    set worst [dict create]
    set misses {}
    foreach corner {ss ff} {
        foreach mode {func shift} {
            set prefix $::report_dir/${name}_${mode}_$corner
            set handle [open $prefix.tsv]
            foreach line [split [string trim [read $handle]] \n] {
                set fields [split $line \t]
                dict set worst $corner $mode [lindex $fields 0] [lrange $fields 1 end]
            }
            close $handle
            set handle [open ${prefix}_endpoints.tsv]
            foreach line [split [string trim [read $handle]] \n] {
                set fields [split $line \t]
                set check [lindex $fields 0]
                switch $check {
                    setup { set miss [expr {$corner eq "ss" && [lindex $fields 2] < $::setup_target}] }
                    hold { set miss [expr {[lindex $fields 2] < $::hold_target}] }
                    slew - capacitance { set miss [expr {[lindex $fields 4] < 0}] }
                    default { fail "${prefix}_endpoints.tsv: unknown line $line" }
                }
                if {$miss} { lappend misses [list $check [lindex $fields 1] $corner $mode [lindex $fields end]] }
            }
            close $handle
        }
    }
    return [list $worst $misses]
}

proc summary_line {handle label worst misses} {
    puts $handle [format "%s: setup at ss in func %s ps, in shift %s ps; hold at ff in func %s ps, in shift %s ps, at ss in func %s ps; %d misses" \
        $label [lindex [dict get $worst ss func setup] 0] [lindex [dict get $worst ss shift setup] 0] \
        [lindex [dict get $worst ff func hold] 0] [lindex [dict get $worst ff shift hold] 0] [lindex [dict get $worst ss func hold] 0] [llength $misses]]
    flush $handle
}

# Time the edited database, and mend once if a start path misses setup. A miss
# left after the mend stops the ECO. Returns the last database and measure name.
proc measure_and_mend {current fast_masters summary} {
    set prefix [string map {_eco ""} $::eco_name]
    lassign [measure $current ${prefix}_edit] worst misses
    summary_line $summary "after the edit and route" $worst $misses
    set last ${prefix}_edit
    if {![llength $misses]} { return [list $current $last] }
    set misses_file $::eco_dir/mend_misses.txt
    set out [open $misses_file w]
    foreach miss $misses { puts $out [join $miss \t]; puts $summary "miss: [join $miss { }]" }
    close $out
    # setup misses come from the functional or shift mode; the mend session
    # times the functional mode, where every start path of the block lies
    set next $::eco_dir/mend.odb
    child $::eco_dir/mend.log [list ECO_STEP mend ECO_IN_DB $current ECO_IN_SPEF [file rootname $current].spef \
        ECO_OUT_DB $next ECO_MISSES $misses_file ECO_FAST_MASTERS $fast_masters]
    lassign [measure $next ${prefix}_mend] worst misses
    summary_line $summary "after mending" $worst $misses
    if {[llength $misses]} {
        foreach miss $misses { puts $summary "still missing: [join $miss { }]" }
        close $summary
        fail "[llength $misses] misses after mending, see $::eco_dir/summary.txt"
    }
    return [list $next ${prefix}_mend]
}
