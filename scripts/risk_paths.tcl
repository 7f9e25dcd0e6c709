# Known-risk paths and the worst paths of a routed database, one corner and mode a session
# DB=build/flow/07_final.odb SPEF=build/signoff/full/parasitics/SS.spef CORNER=ss MODE=func OUT=risk_paths_func_ss.txt \
#     openroad -exit -no_init -threads 2 scripts/risk_paths.tcl
# (FLOW_HOME and FLOW_DIR set as for the flow; FLOW_DIR holds the run-time reference abstract)

set session_start [clock seconds]
set script_dir [file dirname [file normalize [info script]]]
set report {}

proc say {{text ""}} {
    lappend ::report $text
    puts $text
}

# The partial report is kept as OUT.failed, so make never takes it as written.
proc fail {message} {
    say "RISK PATHS FAIL: $message"
    if {[info exists ::out]} {
        set handle [open $::out.failed w]
        puts $handle [join $::report \n]
        close $handle
        file delete $::out
    }
    exit 1
}

proc require {name {allowed {}}} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    set value $::env($name)
    if {[llength $allowed]} {
        set value [string tolower $value]
        if {$value ni $allowed} { fail "$name must be one of: [join $allowed {, }]" }
    }
    return $value
}

# session settings
set out [require OUT]
file mkdir [file dirname $out]
set corner [require CORNER {ss ff}]
set mode [require MODE {func shift}]
set database [require DB]
set spef [require SPEF]
set sdc [file normalize [file join $script_dir .. constraints jiangxi_cal_$mode.sdc]]
foreach path [list $database $spef $sdc] {
    if {![file isfile $path]} { fail "no such file: $path" }
}

# SS is read for setup and FF for hold, each corner alone.
set delay [expr {$corner eq "ss" ? "max" : "min"}]
set check [expr {$corner eq "ss" ? "setup" : "hold"}]

# views, database, parasitics, constraints
if {[catch {
    source [file join $script_dir .. flow libraries.tcl]
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    define_corners $corner
    foreach vt {LVT RVT SLVT} {
        foreach lib [cell_libs $vt [string toupper $corner]] { read_liberty -corner $corner $lib }
    }
    foreach lib $macro_libs { read_liberty -corner $corner $lib }
    read_db $database
    read_spef $spef
    set_cmd_units -time ps -capacitance fF
    # clk_cal and clk_cfg are asynchronous and bounded by maximum delays, so every
    # query would repeat the warning that they have no common period.
    suppress_message STA 1010
    set ::clock_tree_built 1
    read_sdc $sdc
} message]} {
    fail "cannot load the session: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$database holds no block" }

# every driver with a net must be annotated
# The clock tree's dummy loads drive no net, so they are left out of the count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} $annotation -> count listed partly]} {
    fail "unexpected report_parasitic_annotation output"
}
set missing 0
foreach name [split $listed \n] {
    set name [string trim $name]
    if {$name eq ""} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { fail "report_parasitic_annotation names an unknown pin $name" }
    if {[$pin net] ne "NULL"} { incr missing }
}
if {$missing || $partly} { fail "$spef leaves $missing drivers unannotated and $partly partly" }

say "risk paths: $mode mode at $corner, $check"
say "  database    $database"
say "  parasitics  $spef ($count drivers without a net left out)"
say "  constraints $sdc"
if {$mode ne "func"} { say "  sections 1 to 3 are read in the func mode only" }

# each pattern must match something
proc matched {kind patterns} {
    set found {}
    foreach pattern $patterns {
        set objects [get_$kind -quiet $pattern]
        if {![llength $objects]} { fail "$kind pattern $pattern matches nothing" }
        lappend found {*}$objects
    }
    return $found
}

# data pins (D) of the registers whose name matches a regular expression
set register_d_pins {}
foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] eq "D"} { lappend register_d_pins $pin }
}
proc register_pins {expression {exclude {^$}}} {
    set found {}
    foreach pin $::register_d_pins {
        set name [get_full_name $pin]
        if {[regexp $expression $name] && ![regexp $exclude $name]} { lappend found $pin }
    }
    if {![llength $found]} { fail "no register data pin matches $expression" }
    return $found
}

# Worst path of a query, kept as text: a later query frees the path ends of
# an earlier one. An empty or unconstrained result fails.
proc worst {what args} {
    set ends [find_timing_paths -path_delay $::delay -sort_by_slack {*}$args]
    if {![llength $ends]} { fail "$what: no path found" }
    return [path_record $what [lindex $ends 0]]
}

proc path_record {what end} {
    set slack [get_property $end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} { fail "$what: the path is unconstrained" }
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    return [dict create slack $slack start $start end $finish excerpt [excerpt $end]]
}

proc slack {path} { return [format %+.2f [dict get $path slack]] }
proc from_to {path} { return "[dict get $path start] -> [dict get $path end]" }

# Startpoint, endpoint, the first and last points of the data path and the slack
proc excerpt {end} {
    sta::redirect_string_begin
    sta::report_path_end $end
    set lines [split [sta::redirect_string_end] \n]
    set head [lsearch -all -inline -regexp $lines {^(Startpoint|Endpoint|Path Group):}]
    set first [lsearch -regexp $lines {clock network delay|clock source latency|input external delay}]
    set last [lsearch -regexp $lines {data arrival time}]
    set points {}
    foreach line [lrange $lines $first+1 $last-1] {
        if {[regexp {[\^v] \S+} $line]} { lappend points $line }
    }
    if {[llength $points] > 7} {
        set points [concat [lrange $points 0 2] [list "       ... [expr {[llength $points] - 5}] more points"] [lrange $points end-1 end]]
    }
    set tail [lsearch -inline -regexp $lines {slack \((MET|VIOLATED)\)}]
    if {![llength $head] || $tail eq ""} { fail "unexpected path report: [lindex $lines 0]" }
    return [lmap line [concat $head $points [list $tail]] { string trimright $line }]
}

proc say_excerpt {path} {
    foreach line [dict get $path excerpt] { say "    $line" }
}

proc location {db_object} {
    set box [$db_object getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set func_sections [expr {$mode eq "func"}]

# 1. reference read data to the multipliers
# Each reference's read data is captured in lane*_word, checked and corrected
# into the SECDED registers (reference*_i/_q, corrected*, and the uncorrectable
# flag, which synthesis names u_despread*.uncorrectable), and multiplied in
# u_despread*. The far-end pin is the read pin farthest from the lane's multiplier.
if {$func_sections} {
    say ""
    say "1. Reference read data to the multipliers ($check)"
    say [format "  %-8s %-34s %7s %11s  %s" reference hop objects "slack (ps)" "startpoint -> endpoint"]
    set read_ends {}
    foreach lane {0 1} {
        set reference u_ref$lane
        set macro u_stream.u_refmem.$reference.u_macro
        set read_pins [matched pins [list $macro/rd_out*]]
        set capture [matched cells [list u_stream.u_refmem.lane${lane}_word*]]
        set secded [matched cells [list u_stream.reference${lane}_i* u_stream.reference${lane}_q* \
            u_stream.corrected$lane* u_stream.u_despread$lane.uncorrectable\$*]]
        set multiplier [register_pins "^u_stream\\.u_despread$lane\\." "^u_stream\\.u_despread$lane\\.uncorrectable\\$"]

        set end [worst "$reference read pins" -from $read_pins]
        lappend read_ends $reference $end
        say [format "  %-8s %-34s %7d %11s  %s" $reference "read pins to capture flops" [llength $read_pins] [slack $end] [from_to $end]]

        # far-end pin, its capture flop and the next hop from that flop
        set centre_x 0.0
        set centre_y 0.0
        set cells [matched cells [list u_stream.u_despread$lane.*]]
        foreach cell $cells {
            lassign [location [sta::sta_to_db_inst $cell]] x y
            set centre_x [expr {$centre_x + $x / [llength $cells]}]
            set centre_y [expr {$centre_y + $y / [llength $cells]}]
        }
        set far_pin ""
        set far_distance -1
        foreach pin $read_pins {
            set where [location [sta::sta_to_db_pin $pin]]
            set span [distance $where [list $centre_x $centre_y]]
            if {$span > $far_distance} {
                set far_pin $pin
                set far_where $where
                set far_distance $span
            }
        }
        set end [worst "$reference far-end pin" -from $far_pin]
        set far_flop [get_cells -of_objects [get_pins [dict get $end end]]]
        set wire [distance $far_where [location [sta::sta_to_db_inst $far_flop]]]
        say [format "  %-8s %-34s %7d %11s  %s" $reference "far-end pin to its capture flop" 1 [slack $end] [from_to $end]]
        say [format "  %-8s   pin at (%.1f, %.1f) um, %.0f um from the multiplier centre, %.0f um to its flop" \
            "" {*}$far_where $far_distance $wire]
        set end [worst "$reference far-end capture flop" -from $far_flop -to $secded]
        say [format "  %-8s %-34s %7d %11s  %s" $reference "far-end flop to SECDED registers" 1 [slack $end] [from_to $end]]

        set end [worst "$reference capture flops" -from $capture -to $secded]
        say [format "  %-8s %-34s %7d %11s  %s" $reference "capture flops to SECDED registers" [llength $capture] [slack $end] [from_to $end]]
        set end [worst "$reference SECDED registers" -from $secded -to $multiplier]
        say [format "  %-8s %-34s %7d %11s  %s" $reference "SECDED registers to multiplier" [llength $secded] [slack $end] [from_to $end]]
    }
    foreach {reference end} $read_ends {
        say ""
        say "  worst path from the $reference read pins"
        say_excerpt $end
    }
}

# 2. sequencer controls to the context flops
# The element index is the sequencer's lane*_context, the subband boundary its
# lane*_copy, named after the cal_stream wires context_number* and copy*. The
# flush enable is reset || clear || arm, formed in cal_stream. Context flops are
# the registers of u_context0 and u_context1 and the enables of their clock gates.
set repeater_masters {}
proc repeater {db_inst} {
    set name [[$db_inst getMaster] getName]
    if {![dict exists $::repeater_masters $name]} {
        set cell [lindex [get_lib_cells */$name] 0]
        dict set ::repeater_masters $name [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
    }
    return [dict get $::repeater_masters $name]
}

# Walks the logic from a net to the context endpoints, stopping at registers.
# Returns {reaches buffer-levels largest-fanout} for the part that reaches one.
proc cone {net} {
    global cone_seen endpoint_keys reached
    if {[info exists cone_seen($net)]} { return $cone_seen($net) }
    set cone_seen($net) {0 0 0}
    set reaches 0
    set levels 0
    set fanout 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            if {[dict exists $endpoint_keys $iterm]} {
                dict set reached $iterm 1
                set reaches 1
            }
            continue
        }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            lassign [cone [$output getNet]] below_reaches below_levels below_fanout
            if {!$below_reaches} continue
            set reaches 1
            set levels [expr {max($levels, $below_levels + [repeater $inst])}]
            set fanout [expr {max($fanout, $below_fanout)}]
        }
    }
    if {$reaches} { set fanout [expr {max($fanout, $loads)}] }
    set cone_seen($net) [list $reaches $levels $fanout]
    return $cone_seen($net)
}

set signals {
    "element index"    {u_stream.context_number0* u_stream.context_number1*}
    "subband boundary" {u_stream.copy0$* u_stream.copy1$*}
    "flush enable"     {reset$* clear$* arm$*}
}
if {$func_sections} {
    say ""
    say "2. Sequencer controls to the context flops ($check)"
    say [format "  %-17s %4s %5s %10s %6s %7s %11s  %s" signal lane roots reached levels fanout "slack (ps)" "startpoint -> endpoint"]
    set signal_ends {}
    foreach lane {0 1} {
        set context_pins [concat [register_pins "^u_stream\\.u_context$lane\\."] \
            [matched pins [list u_stream.u_context$lane.*u_icg/ENA]]]
        set context_keys($lane) {}
        foreach pin $context_pins { dict set context_keys($lane) [sta::sta_to_db_pin $pin] 1 }
        set context_endpoints($lane) $context_pins
    }
    foreach {signal patterns} $signals {
        set roots [matched cells $patterns]
        foreach lane {0 1} {
            array unset cone_seen
            set endpoint_keys $context_keys($lane)
            set reached {}
            set levels 0
            set fanout 0
            foreach root $roots {
                foreach iterm [[sta::sta_to_db_inst $root] getITerms] {
                    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                    lassign [cone [$iterm getNet]] root_reaches root_levels root_fanout
                    if {!$root_reaches} continue
                    set levels [expr {max($levels, $root_levels)}]
                    set fanout [expr {max($fanout, $root_fanout)}]
                }
            }
            if {![dict size $reached]} { fail "$signal reaches no context flop of lane $lane" }
            set end [worst "$signal to lane $lane" -from $roots -to $context_endpoints($lane)]
            lappend signal_ends "$signal, lane $lane" $end
            say [format "  %-17s %4d %5d %4d of %-4d %6d %7d %11s  %s" $signal $lane [llength $roots] \
                [dict size $reached] [llength $context_endpoints($lane)] $levels $fanout [slack $end] [from_to $end]]
        }
    }
    say "  reached: context endpoints in the same cycle; levels: buffers and inverters on the way; fanout: largest net on the way"
    set worst_signal ""
    foreach {name end} $signal_ends {
        if {$worst_signal eq "" || [dict get $end slack] < [dict get $worst_end slack]} {
            set worst_signal $name
            set worst_end $end
        }
    }
    say ""
    say "  worst path, $worst_signal"
    say_excerpt $worst_end
}

# 3. rotator stages
# A stage is found by the sum nets of its x, y and z adders. Stage 0 keeps no z
# adder after synthesis (z starts at 0 or 0x8000), and stage 15 has no y adder.
if {$func_sections} {
    say ""
    say "3. Rotator stages ($check)"
    say [format "  %-5s %4s %11s  %s" stage nets "slack (ps)" "startpoint -> endpoint"]
    set worst_stage ""
    for {set stage 0} {$stage < 16} {incr stage} {
        set adders u_x_adder
        if {$stage < 15} { lappend adders rotate_y.u_y_adder }
        if {$stage > 0} { lappend adders u_z_adder }
        set nets [matched nets [lmap adder $adders { string cat "u_estimate.u_cordic.stage\[$stage\].$adder.sum*" }]]
        set end [worst "rotator stage $stage" -through $nets]
        say [format "  %-5d %4d %11s  %s" $stage [llength $nets] [slack $end] [from_to $end]]
        if {$worst_stage eq "" || [dict get $end slack] < [dict get $stage_end slack]} {
            set worst_stage $stage
            set stage_end $end
        }
    }
    say ""
    say "  worst path, stage $worst_stage"
    say_excerpt $stage_end
}

# 4. worst paths of the session
set ends [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} { fail "no $check path found" }
set paths [lmap end [lrange $ends 0 9] { path_record "worst $check" $end }]
say ""
say "4. Ten worst $check paths"
say [format "  worst %s slack %s ps, %d paths below" $check [slack [lindex $paths 0]] [llength $paths]]
set rank 0
foreach path $paths {
    incr rank
    say ""
    say "  $rank. [slack $path] ps"
    say_excerpt $path
}

say ""
say "session time [expr {[clock seconds] - $session_start}] s"

set handle [open $out w]
puts $handle [join $report \n]
close $handle
file delete $out.failed
puts "RISK PATHS PASS: $out"
exit 0
