# Clock figures of a routed database at one corner: insertion, skew, port-register spread, pin slew
# DB=build/flow/07_final.odb SPEF=build/signoff/full/parasitics/SS.spef CORNER=ss OUT=clocks_ss.txt \
#     openroad -exit -no_init -threads 2 scripts/clock_report.tcl

set script_dir [file dirname [file normalize [info script]]]
set lines {}

proc say {{text ""}} {
    lappend ::lines $text
    puts $text
}

proc fail {message} {
    puts "CLOCK REPORT FAIL: $message"
    if {[info exists ::env(OUT)]} { file delete $::env(OUT) }
    exit 1
}

foreach name {DB SPEF CORNER OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set corner [string tolower $::env(CORNER)]
if {$corner ni {ss tt ff}} { fail "CORNER must be ss, tt or ff" }
foreach path [list $::env(DB) $::env(SPEF)] {
    if {![file isfile $path]} { fail "no such file: $path" }
}

# one corner a session, as sign-off times them
if {[catch {
    source [file join $script_dir .. flow libraries.tcl]
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    define_corners $corner
    foreach vt {LVT RVT SLVT} {
        foreach lib [cell_libs $vt [string toupper $corner]] { read_liberty -corner $corner $lib }
    }
    foreach lib $macro_libs { read_liberty -corner $corner $lib }
    read_db $::env(DB)
    read_spef $::env(SPEF)
    set_cmd_units -time ps -capacitance fF
    suppress_message STA 1010
    set ::clock_tree_built 1
    read_sdc [file join $script_dir .. constraints jiangxi_cal_func.sdc]
} message]} {
    fail "cannot load the session: $message"
}

say "clock figures at [string toupper $corner], func mode"
say "  database   $::env(DB)"
say "  parasitics $::env(SPEF)"

# Arrivals carry the 5% derate, early and late, so the nominal arrival is taken
# as the mean of the two with the derate taken out.
proc nominal_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} { fail "no clock arrival at [get_full_name $pin]" }
    return [expr {($early / 0.95 + $late / 1.05) / 2}]
}

# insertion, skew and slew at the flops
foreach clock {clk_cal clk_cfg} {
    set arrivals {}
    set worst_slew {0 -}
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "direction==input"] {
        if {![get_property $pin is_clock]} continue
        lappend arrivals [nominal_arrival $pin]
        set slew [get_property $pin slew_max]
        if {$slew > [lindex $worst_slew 0]} { set worst_slew [list $slew [get_full_name $pin]] }
    }
    if {![llength $arrivals]} { fail "no register clocked by $clock" }
    set sorted [lsort -real $arrivals]
    say [format "  %-8s insertion %.1f to %.1f ps over %d register clock pins, spread %.1f ps, worst slew %.1f ps at %s" $clock \
        [lindex $sorted 0] [lindex $sorted end] [llength $sorted] [expr {[lindex $sorted end] - [lindex $sorted 0]}] {*}$worst_slew]
}
sta::redirect_string_begin
report_clock_skew
set skew [sta::redirect_string_end]
if {![regexp {setup skew} $skew]} { fail "report_clock_skew gave no setup skew" }
foreach line [split [string trim $skew] \n] { say "    $line" }

# registers on the clk_cal ports, against their mean arrival
set registers {}
set inputs [get_ports {fft_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set registers [get_cells -of_objects [get_property $path endpoint]] 1
}
set outputs [get_ports {est_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} continue
    dict set registers [get_cells -of_objects $start] 1
}
if {[dict size $registers] < 100} { fail "only [dict size $registers] port registers found" }
set arrivals {}
foreach register [dict keys $registers] {
    set pin [get_pins -of_objects $register -filter "lib_pin_name==CLK"]
    if {$pin eq ""} continue
    lappend arrivals [list [nominal_arrival $pin] [get_full_name $register]]
}
set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 0 }]] / [llength $arrivals]}]
set sorted [lsort -real -index 0 $arrivals]
lassign [lindex $sorted 0] early early_name
lassign [lindex $sorted end] late late_name
say [format "  port registers on clk_cal: %d, mean %.1f ps, earliest %.1f (%s), latest %.1f (%s), largest distance from the mean %.1f ps" \
    [llength $arrivals] $mean $early $early_name $late $late_name [expr {max($mean - $early, $late - $mean)}]]

# slew at the clock pins and the entry buffers' inputs
foreach clock {clk_cal clk_cfg} {
    set port [get_ports $clock]
    set entry [get_pins -quiet ${clock}_entry/A]
    set text [format "  %-8s pin slew %.1f ps" $clock [get_property $port slew_max]]
    if {$entry ne ""} { append text [format ", entry buffer input %.1f ps" [get_property $entry slew_max]] }
    say $text
}

# leaves named in LEAVES (a net a line, '#' lines skipped): sinks, slew and spread of arrival
if {[info exists ::env(LEAVES)] && $::env(LEAVES) ne ""} {
    set handle [open $::env(LEAVES)]
    set names [lsearch -all -inline -not -regexp [split [string trim [read $handle]] \n] {^(#|leaf\t)}]
    close $handle
    if {![llength $names]} { fail "$::env(LEAVES) names no leaf" }
    foreach line $names {
        set name [lindex [split $line \t] 0]
        set net [get_nets -quiet $name]
        if {$net eq ""} { fail "no clock net $name" }
        set slews {}
        set arrivals {}
        foreach pin [get_pins -of_objects $net -filter "direction==input"] {
            lappend slews [get_property $pin slew_max]
            lappend arrivals [nominal_arrival $pin]
        }
        if {![llength $slews]} { fail "clock net $name has no sink" }
        set arrivals [lsort -real $arrivals]
        say [format "  leaf %s: %d sinks, worst slew %.1f ps, arrival %.1f to %.1f ps" $name [llength $slews] \
            [tcl::mathfunc::max {*}$slews] [lindex $arrivals 0] [lindex $arrivals end]]
    }
}

set handle [open $::env(OUT) w]
puts $handle [join $lines \n]
close $handle
