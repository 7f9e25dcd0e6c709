# Release 1.4 functional ECO on the 1.3 database: the stream fault in the idle
# condition, and ID version 3
source [file dirname [info script]]/../flow/setup.tcl

set script [file normalize [info script]]
set eco_script eco/window_eco.tcl
set eco_name window_eco
set final_report [file normalize [file dirname $script]/../flow/final_report.tcl]
set eco_dir [file normalize $report_dir/window_eco]
file mkdir $eco_dir
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "all"}]
set hold_target $::env(ECO_HOLD_TARGET)
set setup_target $::env(ECO_SETUP_TARGET)
source [file dirname $script]/eco_common.tcl

# Delay of the AND2 that brings the stream fault into the idle condition, taken
# high for a short wire at SS, as for 1.3's gates. Every path that the edit
# lengthens or loads must keep this much above the setup target before any
# edit. ECO_GATE_ALLOWANCE overrides it, to see the check fail.
set gate_allowance [expr {[info exists ::env(ECO_GATE_ALLOWANCE)] ? $::env(ECO_GATE_ALLOWANCE) : 25}]
set idle_gate_master AND2x2_ASAP7_75t_R

# The rewire of bit 8 adds no gate. It puts one more pin (about 0.4 fF against
# the 5 to 6 fF of the net) on the ID select, so bit 8 and the select's other
# endpoints are held to a smaller allowance for that load.
set rewire_allowance 5

# registers that the edit starts from
set fault_register {stream_fault$_SDFF_PP0_}
set stream_busy_register {u_stream.u_sumbank.drain_active$_SDFFE_PP0P_}
set estimate_busy_register {u_estimate.fit_busy$_SDFFE_PP0P_}
set select_id_register {u_control.u_regs.select_id$_DFFE_PP_}
set bit8_register {u_control.response_rdata[8]$_DFFE_PP_}
set bit8_tie eco_clamp_rdata8_high

# nets in the combinational fanout of a register
proc fanout_cone {register} {
    set cone [dict create]
    set queue [list [output_net [find_inst $register]]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $cone [$net getName]]} continue
        dict set cone [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] || [$master isBlock]} continue
            lappend queue [output_net [$iterm getInst]]
        }
    }
    return $cone
}

# The idle condition is the one place where a stream-busy and an
# estimate-busy register meet. Synthesis formed it more than once (once as
# idle, once inverted for the arm), so every first gate whose output depends on
# both is a place of the edit. Each must be an AND, so that a term added at
# any of its inputs adds to the idle product.
proc idle_gates {} {
    set stream [fanout_cone $::stream_busy_register]
    set estimate [fanout_cone $::estimate_busy_register]
    set gates {}
    dict for {name net} $stream {
        if {![dict exists $estimate $name]} continue
        set inst [[driver $net] getInst]
        set first 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $stream [[$iterm getNet] getName]]
                && [dict exists $estimate [[$iterm getNet] getName]]} { set first 0 }
        }
        if {!$first} continue
        if {![regexp {^AND[2-5]x} [[$inst getMaster] getName]]} {
            fail "the busy terms meet at [$inst getName] ([[$inst getMaster] getName]), an AND expected"
        }
        lappend gates $inst
    }
    if {![llength $gates]} { fail "no gate takes both a stream-busy and an estimate-busy register" }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
}

# the input of an idle gate that the new term goes in front of: the one with
# the most setup slack, so the AND2 lengthens the paths with room for it
proc idle_input {inst} {
    set best {}
    set best_slack -1e30
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        set slack [lindex [worst_path -through $pin max] 0]
        if {$slack > $best_slack} { set best [[$iterm getMTerm] getName]; set best_slack $slack }
    }
    return $best
}

# registers whose D pins a net reaches through gates
proc endpoints_behind {net} {
    set endpoints [dict create]
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                dict set endpoints [$inst getName]/[[$iterm getMTerm] getName] 1
                continue
            }
            lappend queue [output_net $inst]
        }
    }
    return [lsort [dict keys $endpoints]]
}

# ------------------------------------------------------------------ check
# On the start database at SS in the functional mode: every endpoint behind
# each idle gate's chosen input, bit 8 of the read data, and every endpoint of
# the ID select, against the delay that the edit adds to each.
if {$step eq "check"} {
    load_start_ss $::env(ECO_IN_DB) $::env(ECO_IN_SPEF)
    set handle [open $eco_dir/endpoints_before.txt w]
    puts $handle "# $eco_script: endpoints that the edit lengthens or loads, on [file tail $::env(ECO_IN_DB)] at ss in func, extracted (ps); allowance $gate_allowance ps for the added gate, $rewire_allowance ps for the rewired select, target $setup_target ps"
    puts $handle "edited pin\tendpoint\tendpoint slack\tslack through the edited pin\tleft after the allowance"
    set short 0
    set rows 0
    proc check_row {handle pin endpoint through allowance} {
        set endpoint_slack [lindex [worst_path -to $endpoint max] 0]
        set left [expr {$through - $allowance}]
        puts $handle [format "%s\t%s\t%.2f\t%.2f\t%.2f" $pin $endpoint $endpoint_slack $through $left]
        incr ::rows
        if {$left < $::setup_target} { incr ::short }
    }
    foreach inst [idle_gates] {
        set input [idle_input $inst]
        set pin [$inst getName]/$input
        foreach endpoint [endpoints_behind [output_net $inst]] {
            set paths [find_timing_paths -through [sta::find_pin $pin] -to [sta::find_pin $endpoint] -path_delay max \
                -group_path_count 1 -endpoint_path_count 1]
            set through [expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e12 : 1e30}]
            check_row $handle $pin $endpoint $through $gate_allowance
        }
    }

    # Bit 8 gets its ID select back and the select gains a load. The restored
    # path cannot be timed while its pin is tied, so it is first timed after the
    # route with every other endpoint.
    set tie [find_inst $bit8_tie]
    set tied [lindex [lmap iterm [[pin_net $tie H] getITerms] { if {[$iterm getInst] eq $tie} continue; set iterm }] 0]
    set tied_pin [[$tied getInst] getName]/[[$tied getMTerm] getName]
    set bit8_endpoint [[find_inst $bit8_register] getName]/D
    check_row $handle $tied_pin $bit8_endpoint [lindex [worst_path -to $bit8_endpoint max] 0] $rewire_allowance
    set select_qn [[find_inst $select_id_register] getName]/QN
    foreach endpoint [endpoints_behind [pin_net [find_inst $select_id_register] QN]] {
        set paths [find_timing_paths -through [sta::find_pin $select_qn] -to [sta::find_pin $endpoint] -path_delay max \
            -group_path_count 1 -endpoint_path_count 1]
        set through [expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e12 : 1e30}]
        check_row $handle $select_qn $endpoint $through $rewire_allowance
    }
    close $handle
    puts "$eco_name: $rows endpoints checked, $short short"
    if {$short} { fail "$short endpoints leave less than $setup_target ps once the gate is added, see $eco_dir/endpoints_before.txt" }
    exit 0
}

# ------------------------------------------------------------------ edit
if {$step eq "edit"} {
    load_views
    read_db $::env(ECO_IN_DB)
    foreach corner {ss ff} { read_spef -corner $corner $::env(ECO_IN_SPEF) }
    set ::clock_tree_built 1
    read_constraints
    routing_settings
    set block [ord::get_db_block]

    remove_fillers
    global_route -start_incremental

    # the idle term: the stream fault's inverse ANDed into one input of each
    # idle gate, placed beside that gate
    set fault_qn [pin_net [find_inst $fault_register] QN]
    set rewired {}
    set index 0
    set places [lmap inst [idle_gates] { list $inst [idle_input $inst] }]
    foreach place $places {
        lassign $place inst input
        set term [pin_net $inst $input]
        lassign [location $inst] x y
        set name eco_window_idle_$index
        set net [new_net $name]
        add_cell $name $idle_gate_master $x $y [list A $term B $fault_qn Y $net]
        connect $inst $input $net
        lappend rewired $inst $input
        incr index
    }

    # ID version 3: the ID select goes back to the input of bit 8's gate that
    # 1.3 tied high, and the tie cell, which then drives nothing, is removed
    set tie [find_inst $bit8_tie]
    set tie_net [pin_net $tie H]
    set loads [lmap iterm [$tie_net getITerms] { if {[$iterm getInst] eq $tie} continue; set iterm }]
    if {[llength $loads] != 1} { fail "$bit8_tie drives [llength $loads] pins, one expected" }
    set tied [lindex $loads 0]
    set tied_gate [$tied getInst]
    set tied_pin [[$tied getMTerm] getName]
    if {![regexp {^OA211x} [[$tied_gate getMaster] getName]]} { fail "$bit8_tie drives [$tied_gate getName] ([[$tied_gate getMaster] getName]), an OA211 expected" }
    if {[lsearch -exact [endpoints_behind [output_net $tied_gate]] [[find_inst $bit8_register] getName]/D] < 0} {
        fail "[$tied_gate getName] is not in the cone of $bit8_register"
    }
    connect $tied_gate $tied_pin [pin_net [find_inst $select_id_register] QN]
    lappend rewired $tied_gate $tied_pin
    [$tie findITerm H] disconnect
    dict unset changed_nets [$tie_net getName]
    odb::dbNet_destroy $tie_net
    odb::dbInst_destroy $tie
    set removed [list $bit8_tie TIEHIx1_ASAP7_75t_R]

    puts "$eco_name: [llength $new_cells] cells added, 1 removed, [dict size $changed_nets] nets change pins, [elapsed]"
    legalize_new_cells

    # every new, changed or removed cell with its place and nets
    set handle [open $eco_dir/cells.txt w]
    puts $handle "# $eco_script: cells added (x and y in um, lower left), start cells whose pins moved to another net, and cells removed"
    foreach inst $new_cells {
        lassign [location $inst] x y
        set pins [lmap iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
            format %s=%s [[$iterm getMTerm] getName] [[$iterm getNet] getName]
        }]
        puts $handle [format "added\t%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] [[$inst getMaster] getName] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [join $pins " "]]
    }
    foreach {gate pin} $rewired {
        lassign [location $gate] x y
        puts $handle [format "rewired\t%s\t%s\t%.3f\t%.3f\t%s=%s" [$gate getName] [[$gate getMaster] getName] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $pin [[pin_net $gate $pin] getName]]
    }
    puts $handle [format "removed\t%s\t%s" {*}$removed]
    close $handle

    # The scan chains are those of 1.3: the edit adds no register.
    file copy -force $::env(ECO_CHAINS_IN) $::env(ECO_CHAINS_OUT)

    route_changed_nets
    write_db $::env(ECO_OUT_DB)
    puts "$eco_name: saved as $::env(ECO_OUT_DB), [elapsed]"
    exit 0
}

if {$step eq "mend"} { mend_step; exit 0 }
if {$step eq "masters"} { masters_step; exit 0 }
if {$step eq "finish"} { finish_step; exit 0 }

# ------------------------------------------------------------------ driver
set start_db [file normalize $::env(ECO_START)]
set out_name $::env(ECO_OUT)
set handle [open $eco_dir/summary.txt w]
puts $handle "# $eco_script: stream fault in the idle condition and ID version 3 on [file tail $start_db], setup target $setup_target ps at ss, hold target $hold_target ps at ss and ff"

child $eco_dir/check.log [list ECO_STEP check ECO_IN_DB $start_db ECO_IN_SPEF [file rootname $start_db].spef]
puts $handle "endpoints checked before the edit: [llength [lrange [split [string trim [read [set file [open $eco_dir/endpoints_before.txt]]]] \n] 2 end]][close $file]"

# the 1.1 flavours of the start cells, for mending
set fast_masters $eco_dir/fast_masters.txt
child $eco_dir/fast_masters.log [list ECO_STEP masters ECO_IN_DB [file normalize $::env(ECO_FAST)] ECO_MASTERS_OUT $fast_masters]

set current $eco_dir/edit.odb
child $eco_dir/edit.log [list ECO_STEP edit ECO_IN_DB $start_db ECO_IN_SPEF [file rootname $start_db].spef \
    ECO_OUT_DB $current ECO_CHAINS_IN [file normalize $::env(ECO_CHAINS_IN)] ECO_CHAINS_OUT [file normalize $::env(ECO_CHAINS_OUT)]]
lassign [measure_and_mend $current $fast_masters $handle] current last
close $handle

child $eco_dir/finish.log [list ECO_STEP finish ECO_IN_DB $current ECO_OUT $out_name]
file copy -force [file rootname $current].spef $flow_dir/$out_name.spef
set out [open $eco_dir/last_measure w]
puts $out $last
close $out
puts [read [set handle [open $eco_dir/summary.txt]]][close $handle]
puts "$eco_name: done, [elapsed]"
