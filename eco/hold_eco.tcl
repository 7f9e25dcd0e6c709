# Release 1.1 hold ECO on the released database (07_final.odb of the 1.0 flow)
source [file dirname [info script]]/../flow/setup.tcl

set script [file normalize [info script]]
set final_report [file normalize [file dirname $script]/../flow/final_report.tcl]
set eco_dir [file normalize $report_dir/hold_eco]
file mkdir $eco_dir
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "all"}]
set hold_target $::env(ECO_HOLD_TARGET)
set setup_target $::env(ECO_SETUP_TARGET)
set guard $::env(ECO_GUARD)
set max_rounds 3

# delay cells from least to most delay, then a second cell in front of the first
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc fail {message} {
    puts "hold_eco: FAIL $message"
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

# ------------------------------------------------------------------ edit
# One session: read the database with both corners and the extracted SPEF,
# insert the delay cells, legalize them, reroute their nets and save.
if {$step eq "edit"} {
    set in_db $::env(ECO_IN_DB)
    set in_spef $::env(ECO_IN_SPEF)
    set out_db $::env(ECO_OUT_DB)
    set round $::env(ECO_ROUND)
    # endpoint, worst hold slack (ps) on extracted parasitics, a line each
    set handle [open $::env(ECO_ENDPOINTS)]
    set endpoints [lmap line [split [string trim [read $handle]] \n] { split $line \t }]
    close $handle

    # Both corners in one session read hold at the SRAM write-data pins and at
    # the flops as the one-corner sessions of the report do (run record R15), so
    # each cell is checked against setup at SS and hold at FF here.
    load_views
    read_db $in_db
    foreach corner {ss ff} { read_spef -corner $corner $in_spef }
    set ::clock_tree_built 1
    read_constraints
    routing_settings
    set block [ord::get_db_block]
    set ss ss
    set ff ff

    remove_fillers
    set placed_before [dict create]
    foreach inst [$block getInsts] {
        dict set placed_before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    global_route -start_incremental

    # by exact name: pin names hold bus brackets, which a pattern would read as a set
    proc pin_object {name} {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} { fail "no pin $name" }
        return $pin
    }
    proc pin_slack {name side corner} {
        set paths [find_timing_paths -to [pin_object $name] -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1]
        if {![llength $paths]} { return 1e30 }
        return [expr {[[lindex $paths 0] slack] * 1e12}]
    }

    set report [open $eco_dir/round${round}_cells.txt w]
    puts $report "# eco/hold_eco.tcl round $round: endpoint, hold before (ps, extracted), cells inserted, hold and setup after in this session (ps, new nets without wire)"
    set inserted {}
    set index 0
    foreach entry $endpoints {
        lassign $entry pin_name slack
        set pin [pin_object $pin_name]
        set aim [expr {$hold_target + $guard}]
        set cells {}
        # a delay cell right at the endpoint, grown until hold reaches the aim
        # or setup at SS would fall below its target plus the guard
        while {[pin_slack $pin_name min $ff] < $aim && [llength $cells] < 3} {
            incr index
            set name eco_hold_r${round}_$index
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
            insert_buffer -buffer_cell [lindex $::delay_cells 0] -load_pins $pin -buffer_name $name -net_name ${name}_net \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            # the new cell, found as the driver of the endpoint's net: the
            # command may add a number to the names that it is given
            set inst NULL
            foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
                if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
            }
            if {$inst eq "NULL" || [[$inst getMaster] getName] ne [lindex $::delay_cells 0]} { fail "no delay cell in front of $pin_name" }
            set name [$inst getName]
            lappend cells $inst
            foreach master [lrange $::delay_cells 1 end] {
                if {[pin_slack $pin_name min $ff] >= $aim} break
                set before [$inst getMaster]
                replace_cell [$inst getName] $master
                if {[pin_slack $pin_name max $ss] < $setup_target + $guard} {
                    replace_cell [$inst getName] [$before getName]
                    break
                }
            }
            if {[pin_slack $pin_name max $ss] < $setup_target + $guard} { break }
            # the next cell goes in front of this one
            set pin_name $name/A
            set pin [pin_object $pin_name]
        }
        lassign $entry pin_name
        set masters [lmap inst $cells { [$inst getMaster] getName }]
        puts $report [format "%s\t%.2f\t%s\t%.2f\t%.2f" $pin_name $slack [join $masters ,] \
            [pin_slack $pin_name min $ff] [pin_slack $pin_name max $ss]]
        lappend inserted {*}$cells
    }
    close $report
    puts "hold_eco: round $round, [llength $inserted] delay cells at [llength $endpoints] endpoints, [elapsed]"

    # legalize the new cells only: every other cell is locked in place
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $inserted $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $placed_before $name]} continue
        if {[list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne [dict get $placed_before $name]} {
            fail "$name moved or changed in legalization"
        }
    }

    # reroute the nets of the new cells: the split net and the new one
    set nets {}
    foreach inst $inserted {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} { lappend nets $net }
        }
    }
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set handle [open $eco_dir/round${round}_nets.txt w]
    puts $handle "# eco/hold_eco.tcl round $round: nets routed again"
    foreach net $nets { puts $handle [$net getName] }
    close $handle
    global_route -end_incremental -congestion_report_file $eco_dir/round${round}_congestion.rpt

    filler_placement [fill_masters]
    global_connect
    check_placement -verbose

    # The router can stop with DRT-1231 on a pin of a net that was not touched:
    # that net loses its wires too and the router runs again.
    set markers_before [router_marker_count]
    set route [list detailed_route -output_drc $eco_dir/round${round}_droute.rpt -droute_end_iter 10 -verbose 1]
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
            puts "hold_eco: $pin has no access point, net [$net getName] is routed again"
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        incr attempt
    }
    set markers_after [router_marker_count]
    if {$markers_after > $markers_before || ![design_is_routed -verbose]} {
        write_db [file rootname $out_db]_failed.odb
        fail "router markers $markers_before before and $markers_after after, or nets left unrouted"
    }
    check_antennas -report_file $eco_dir/round${round}_antennas.txt
    write_db $out_db
    puts "hold_eco: round $round saved as $out_db, [elapsed]"
    exit 0
}

# ------------------------------------------------------------------ driver
proc child {log settings} {
    # the settings go into the environment for this session only, key by key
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

proc measure {database name} {
    global final_report eco_dir
    set ::env(REPORT_DB) $database
    set ::env(REPORT_SPEF) [file rootname $database].spef
    set ::env(REPORT_NAME) $name
    set ::env(REPORT_ENDPOINTS) 1
    set code [catch {exec openroad -no_init -no_splash -threads $::env(THREADS) -exit $final_report >& $eco_dir/$name.log}]
    unset ::env(REPORT_ENDPOINTS)
    if {$code} { fail "timing report of $database failed, see $eco_dir/$name.log" }
    # worst hold per endpoint over SS and FF in both modes, the mode of it, and the summaries
    set hold [dict create]
    set ::hold_mode [dict create]
    set worst [dict create]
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
                lassign [split $line \t] check pin slack
                if {$check ne "hold"} continue
                if {![dict exists $hold $pin] || $slack < [dict get $hold $pin]} {
                    dict set hold $pin $slack
                    dict set ::hold_mode $pin $mode
                }
            }
            close $handle
        }
    }
    return [list $hold $worst]
}

# setup, limits and hold against the targets; the misses, a line each
proc misses {worst hold} {
    global hold_target setup_target
    set lines {}
    foreach mode {func shift} {
        set wns [lindex [dict get $worst ss $mode setup] 0]
        if {$wns < $setup_target} { lappend lines "setup $wns ps at ss in $mode, target $setup_target ps" }
        foreach corner {ss ff} {
            foreach kind {slew capacitance} {
                set count [lindex [dict get $worst $corner $mode $kind] 1]
                if {$count > 0} { lappend lines "$count max $kind violations at $corner in $mode" }
            }
        }
    }
    dict for {pin slack} $hold {
        if {$slack < $hold_target} { lappend lines "hold $slack ps at $pin, target $hold_target ps" }
    }
    return $lines
}

set start_db [file normalize $::env(ECO_START)]
set out_name $::env(ECO_OUT)
set current $eco_dir/round0.odb
file copy -force $start_db $current

set handle [open $eco_dir/summary.txt w]
puts $handle "# eco/hold_eco.tcl: hold ECO on [file tail $start_db], hold target $hold_target ps, aim $hold_target + $guard ps, setup target $setup_target ps"
set round 0
while 1 {
    lassign [measure $current round$round] hold worst
    set lines [misses $worst $hold]
    set setup_worst [lindex [dict get $worst ss func setup] 0]
    set hold_worst [lindex [lsort -real [dict values $hold]] 0]
    puts $handle [format "round %d: setup at ss in func %s ps, in shift %s ps; hold worst %s ps over ss and ff in both modes, %d endpoints below %s ps" \
        $round $setup_worst [lindex [dict get $worst ss shift setup] 0] $hold_worst \
        [dict size [dict filter $hold script {pin slack} { expr {$slack < $hold_target}}]] $hold_target]
    flush $handle
    puts "hold_eco: round $round measured, [llength $lines] misses, [elapsed]"
    if {![llength $lines]} break
    if {$round == $max_rounds} {
        foreach line $lines { puts $handle "still missing: $line" }
        close $handle
        fail "[llength $lines] misses after $max_rounds rounds, see $eco_dir/summary.txt"
    }
    # every endpoint below the aim, worst first
    set aim [expr {$hold_target + $guard}]
    set chosen [lsort -real -index 1 [lmap {pin slack} [dict get [dict filter $hold script {pin slack} { expr {$slack < $aim} }]] { list $pin $slack }]]
    if {![llength $chosen]} {
        close $handle
        fail "setup or limits miss with no hold endpoint to repair: [join $lines {; }]"
    }
    incr round
    # An edit session times one mode. A round takes the endpoints whose worst
    # hold is in the functional mode, or if there are none those of the shift
    # mode, so that each edit starts from a measured database.
    set mode func
    if {![llength [lmap entry $chosen { if {[dict get $hold_mode [lindex $entry 0]] ne "func"} continue; set entry }]]} { set mode shift }
    set chosen [lmap entry $chosen { if {[dict get $hold_mode [lindex $entry 0]] ne $mode} continue; set entry }]
    set endpoints_file $eco_dir/round${round}_endpoints.txt
    set out [open $endpoints_file w]
    foreach entry $chosen {
        puts $out [join $entry \t]
        puts $handle "round $round, $mode mode: [lindex $entry 0] at [lindex $entry 1] ps"
    }
    close $out
    set next $eco_dir/round$round.odb
    child $eco_dir/round${round}_edit.log [list ECO_STEP edit ECO_IN_DB $current ECO_IN_SPEF [file rootname $current].spef \
        ECO_OUT_DB $next ECO_ROUND $round ECO_ENDPOINTS $endpoints_file SDC_FUNC $::env([string toupper SDC_$mode])]
    puts $handle [string trim [read [set cells [open $eco_dir/round${round}_cells.txt]]]][close $cells]
    flush $handle
    set current $next
}
close $handle

# the result, with its DEF and netlists
load_views
read_db $current
set block [ord::get_db_block]
write_db $flow_dir/$out_name.odb
write_def $flow_dir/$out_name.def
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical_masters [$master getName] }
    }
}
write_verilog -remove_cells $physical_masters $flow_dir/$out_name.v
write_verilog $flow_dir/${out_name}_phys.v
file copy -force [file rootname $current].spef $flow_dir/$out_name.spef
# name of the last measurement, for the comparison with sign-off
set out [open $eco_dir/last_measure w]
puts $out round$round
close $out
puts [read [set handle [open $eco_dir/summary.txt]]][close $handle]
puts "hold_eco: done after $round rounds, [elapsed]"
