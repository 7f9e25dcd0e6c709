# Timing of a routed database on extracted parasitics, one corner and mode a session
source [file dirname [info script]]/setup.tcl

set script [file normalize [info script]]
set database [file normalize $::env(REPORT_DB)]
set name $::env(REPORT_NAME)
set estimate [expr {[info exists ::env(REPORT_ESTIMATE)] && $::env(REPORT_ESTIMATE) ne ""}]
set spef [expr {$estimate ? "" : [file normalize $::env(REPORT_SPEF)]}]
set step [expr {[info exists ::env(REPORT_STEP)] ? $::env(REPORT_STEP) : "all"}]
set report_dir [file normalize $report_dir]

proc fail {message} {
    puts "final_report: FAIL $message"
    exit 1
}

proc ps {seconds} { return [format %.2f [expr {$seconds * 1e12}]] }

# clock gates with an unconditional CLK to GCLK fall arc
# The kit gives that arc the condition ENA + !ENA * SE. With scan_en held at 1 in
# the shift mode the timer then disables the gates' CLK to GCLK arcs, which left
# 4,361 endpoints unconstrained and shift hold at FF 3.2 ps better than sign-off
# (R09 database). The condition holds whenever the gate passes the clock, so a
# run-time copy of the sequential views leaves it out.
proc gate_views {lib} {
    global flow_dir
    set copy $flow_dir/liberty/[file tail $lib]
    if {[file isfile $copy] && [file mtime $copy] >= [file mtime $lib]} { return $copy }
    file mkdir [file dirname $copy]
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set gates [regexp -all {clock_gating_integrated_cell} $text]
    set arcs [regsub -all {(timing_type : combinational_fall;\s*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text]
    if {$gates == 0 || $arcs != $gates} { fail "$lib: $arcs conditional fall arcs for $gates clock gates" }
    set handle [open $copy.new w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $copy.new $copy
    return $copy
}

# rows of the limit table that report_check_types prints: pin, limit, value, slack
proc limit_rows {text} {
    set rows {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} [string trim $line] -> pin limit value slack]} {
            lappend rows [list $pin $limit $value $slack]
        }
    }
    return $rows
}

proc limit_report {kind count} {
    sta::redirect_string_begin
    report_check_types -max_$kind -max_count $count
    return [limit_rows [sta::redirect_string_end]]
}

switch $step {
    extract {
        # extraction session
        # Extraction rewrites the wires that it measures, so it runs on its own
        # and nothing is saved from this session. The kit's technology LEF gives
        # the cuts no resistance, so they take the via figures of the platform's
        # setRC.tcl (kilohm there, ohm in the database).
        read_db $database
        set handle [open $platform_dir/setRC.tcl]
        set cuts [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)$} [read $handle]]
        close $handle
        if {[llength $cuts] < 21} { fail "$platform_dir/setRC.tcl gives [expr {[llength $cuts] / 3}] cut resistances, V1 to V7 expected" }
        foreach {- layer kilohm} $cuts {
            [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohm * 1000.0}]
        }
        puts "final_report: cut resistances (ohm) [join [lmap {- layer kilohm} $cuts { format %s=%g $layer [expr {$kilohm * 1000.0}] }]]"

        # The rules hold one process corner, so SS and FF read the same SPEF.
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $spef
        exit 0
    }

    timing {
        set corner $::env(REPORT_CORNER)
        set mode $::env(REPORT_MODE)
        set sdc [file normalize $::env([string toupper SDC_$mode])]
        set prefix $report_dir/${name}_${mode}_$corner

        # This corner's cell views only. With both corners in one session the
        # SDC's port reference pins are picked against both corners' arrivals,
        # which left port-path hold at FF 1.5 ps better than sign-off (R09).
        read_lef $tech_lef
        foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
        define_corners $corner
        foreach vt {LVT RVT SLVT} {
            foreach lib [cell_libs $vt [string toupper $corner]] {
                if {[string match *_SEQ_* [file tail $lib]]} { set lib [gate_views $lib] }
                read_liberty -corner $corner $lib
            }
        }
        foreach lib $macro_libs { read_liberty -corner $corner $lib }
        read_db $database

        # The SDC picks the registers that its port delays count from by their
        # clock arrival, so the parasitics go in first. Read after the SDC, the
        # SPEF left port-path hold at FF 11 ps worse than sign-off (R09).
        if {$estimate} {
            # The route stage's global routes do not survive in its database.
            # Rebuilt from the stored guides they left over a thousand pins
            # without a route (EST-0026), so the block is routed again here with
            # the route stage's settings.
            source $platform_dir/setRC.tcl
            set_wire_rc -clock -layer M5
            set_routing_layers -signal M2-M7 -clock M4-M7
            set_global_routing_layer_adjustment M2 0.45
            set_global_routing_layer_adjustment M3 0.35
            set_global_routing_layer_adjustment M4-M7 0.2
            global_route -congestion_iterations 50
            estimate_parasitics -global_routing
            set source "global-route estimate"
        } else {
            if {![file isfile $spef]} { fail "no SPEF $spef" }
            read_spef $spef
            set source $spef
        }
        set ::clock_tree_built 1
        read_sdc $sdc

        # every driver on a net annotated; the tree's dummy loads drive none
        if {!$estimate} {
            sta::redirect_string_begin
            report_parasitic_annotation -report_unannotated
            set annotation [sta::redirect_string_end]
            if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} $annotation -> count listed partly]} {
                fail "report_parasitic_annotation gave no driver counts"
            }
            set missing {}
            foreach pin_name [split $listed \n] {
                set pin_name [string trim $pin_name]
                if {$pin_name eq ""} continue
                set pin [sta::find_pin $pin_name]
                if {$pin eq "NULL"} { fail "report_parasitic_annotation names an unknown pin $pin_name" }
                if {[$pin net] ne "NULL"} { lappend missing $pin_name }
            }
            if {[llength $missing] || $partly} {
                fail "$spef leaves [llength $missing] drivers unannotated and $partly partly, for example [lindex $missing 0]"
            }
        }

        set handle [open $prefix.tsv w]
        puts $handle [join [list database $database] \t]
        puts $handle [join [list parasitics $source] \t]
        puts $handle [join [list corner $corner] \t]
        puts $handle [join [list mode $mode] \t]

        # worst setup and hold, with their endpoints
        foreach {check side} {setup max hold min} {
            set worst [sta::worst_slack_cmd $side]
            set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
            if {![llength $ends]} { fail "no $check path at $corner in $mode" }
            # A search frees the paths of the one before, so they are read at once.
            set end [lindex $ends 0]
            if {abs([$end slack] - $worst) > 1e-15} { fail "worst $check path at [ps [$end slack]] ps, worst slack [ps $worst] ps" }
            set endpoint [get_full_name [$end pin]]
            set startpoint [get_full_name [get_property $end startpoint]]
            set failing [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
            set failing [lsort -unique [lmap path $failing { if {[$path slack] >= 0} continue; get_full_name [$path pin] }]]
            puts $handle [join [list $check [ps $worst] [ps [sta::total_negative_slack_cmd $side]] [llength $failing] $endpoint $startpoint] \t]
        }

        # slew and capacitance, pin with the least slack
        foreach kind {slew capacitance} {
            set rows [limit_report $kind 1]
            if {[llength $rows] != 1} { fail "report_check_types -max_$kind gave [llength $rows] rows" }
            lassign [lindex $rows 0] pin limit value slack
            set violations [sta::max_${kind}_violation_count]
            if {abs($slack - [sta::max_${kind}_check_slack]) > 0.01} { fail "max $kind slack read as $slack, the timer has [sta::max_${kind}_check_slack]" }
            puts $handle [join [list $kind $slack $violations $pin $limit $value] \t]
        }
        puts $handle end
        close $handle

        report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > ${prefix}_setup_paths.txt
        report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > ${prefix}_hold_paths.txt

        # every endpoint and limited pin, for comparing parasitics
        if {[info exists ::env(REPORT_ENDPOINTS)] && $::env(REPORT_ENDPOINTS)} {
            set handle [open ${prefix}_endpoints.tsv w]
            foreach {check side} {setup max hold min} {
                set slacks [dict create]
                foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
                    set pin [get_full_name [$path pin]]
                    if {![dict exists $slacks $pin] || [$path slack] < [dict get $slacks $pin]} { dict set slacks $pin [$path slack] }
                }
                dict for {pin slack} $slacks { puts $handle [join [list $check $pin [ps $slack]] \t] }
            }
            foreach kind {slew capacitance} {
                foreach row [limit_report $kind 10000000] { puts $handle [join [list $kind {*}$row] \t] }
            }
            close $handle
        }
        exit 0
    }

    all {}
    default { fail "REPORT_STEP must be extract, timing or all" }
}

# One child session extracts and one times each corner and mode. A child that
# fails stops the report, and its log names the cause.
proc child {step log args} {
    foreach {key value} [concat REPORT_STEP $step $args] { set ::env($key) $value }
    set started [clock seconds]
    if {[catch {exec openroad -no_init -no_splash -threads $::env(THREADS) -exit $::script >& $log}]} {
        set handle [open $log]
        set lines [lrange [split [string trimright [read $handle]] \n] end-9 end]
        close $handle
        puts [join $lines \n]
        fail "$step session failed, see $log"
    }
    puts "final_report: $step [join $args { }] took [expr {[clock seconds] - $started}] s"
}

if {!$estimate} {
    file delete $spef
    child extract $report_dir/${name}_extract.log
    if {![file isfile $spef]} { fail "extraction wrote no $spef" }
}

set sessions {ss func ff func ss shift ff shift}
foreach {corner mode} $sessions {
    set prefix $report_dir/${name}_${mode}_$corner
    file delete $prefix.tsv
    child timing $prefix.log REPORT_CORNER $corner REPORT_MODE $mode
}

# summary
# A section file ends with "end", so one cut short by a crash is caught here.
set results [dict create]
foreach {corner mode} $sessions {
    set path $report_dir/${name}_${mode}_$corner.tsv
    if {![file isfile $path]} { fail "$path was not written" }
    set handle [open $path]
    set lines [split [string trimright [read $handle]] \n]
    close $handle
    if {[lindex $lines end] ne "end"} { fail "$path is cut short" }
    foreach line [lrange $lines 0 end-1] {
        set fields [split $line \t]
        dict set results $corner $mode [lindex $fields 0] [lrange $fields 1 end]
    }
    foreach key {setup hold slew capacitance} {
        if {![dict exists $results $corner $mode $key]} { fail "$path has no $key line" }
    }
}

set handle [open $report_dir/${name}_summary.txt w]
puts $handle "# flow/final_report.tcl: $database"
puts $handle "# parasitics from [lindex [dict get $results ss func parasitics] 0], a session for each corner and mode with that corner's views only"
puts $handle [format "%-6s %-6s %-5s %10s %12s %6s  %s" check corner mode "WNS (ps)" "TNS (ps)" misses "worst endpoint"]
foreach {check corners} {setup {ss ff} hold {ff ss}} {
    foreach corner $corners {
        foreach mode {func shift} {
            lassign [dict get $results $corner $mode $check] wns tns count endpoint
            puts $handle [format "%-6s %-6s %-5s %10s %12s %6d  %s" $check $corner $mode $wns $tns $count $endpoint]
        }
    }
}
puts $handle [format "%-12s %-6s %-5s %10s %10s %10s %6s  %s" limit corner mode limit value slack misses pin]
foreach kind {slew capacitance} {
    foreach corner {ss ff} {
        foreach mode {func shift} {
            lassign [dict get $results $corner $mode $kind] slack violations pin limit value
            puts $handle [format "%-12s %-6s %-5s %10s %10s %10s %6d  %s" $kind $corner $mode $limit $value $slack $violations $pin]
        }
    }
}
close $handle
puts [read [set handle [open $report_dir/${name}_summary.txt]]][close $handle]
