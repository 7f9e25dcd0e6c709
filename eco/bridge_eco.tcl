# Release 1.5 functional ECO on the 1.4 database: the bridge's clk_cal half
# starts no access while rst_cfg_n is low
source [file dirname [info script]]/../flow/setup.tcl

set script [file normalize [info script]]
set eco_script eco/bridge_eco.tcl
set eco_name bridge_eco
set final_report [file normalize [file dirname $script]/../flow/final_report.tcl]
set eco_dir [file normalize $report_dir/bridge_eco]
file mkdir $eco_dir
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "all"}]
set hold_target $::env(ECO_HOLD_TARGET)
set setup_target $::env(ECO_SETUP_TARGET)
source [file dirname $script]/eco_common.tcl

# Delay of a new gate in front of a start input, taken high for a short wire at
# SS, as in the earlier ECOs. The reset pin's inverter net gains a pin and a
# wire to the new first stage, and is held to the same allowance.
# ECO_GATE_ALLOWANCE overrides it, to see the check fail.
set gate_allowance [expr {[info exists ::env(ECO_GATE_ALLOWANCE)] ? $::env(ECO_GATE_ALLOWANCE) : 25}]
set and_master AND2x2_ASAP7_75t_R
set nand_master NAND2x1_ASAP7_75t_R
set inverter_master INVx1_ASAP7_75t_R

# registers that the edit starts from, and the two that it adds under the
# names that synthesis gives them in the patched copy
set request_register {u_control.u_target.request_sync$_DFF_P_}
set acknowledge_register {u_control.acknowledge$_SDFFE_PN0P_}
set active_register {u_control.u_target.active$_SDFFE_PP0P_}
set port_sync_register {u_control.u_reset_cfg_sync.stage1$_DFF_P_}
set first_stage {u_control.u_port_reset_sync.stage1$_DFF_P_}
set second_stage {u_control.port_reset$_DFF_P_}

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

# The start condition is the one place where the synchronized request, the
# acknowledge and the active flag meet. Synthesis formed it twice, as start and
# as its inverse, so every first gate whose output depends on all three is a
# place of the edit. At each, the input that carries the request alone is the
# one to qualify: replacing the request by request and not port reset there
# gives start and not port reset, whatever the gate's function.
proc start_places {} {
    set request [fanout_cone $::request_register]
    set acknowledge [fanout_cone $::acknowledge_register]
    set active [fanout_cone $::active_register]
    set places {}
    dict for {name net} $request {
        if {![dict exists $acknowledge $name] || ![dict exists $active $name]} continue
        set inst [[driver $net] getInst]
        set first 1
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set input_name [[$iterm getNet] getName]
            set in_request [dict exists $request $input_name]
            set in_others [expr {[dict exists $acknowledge $input_name] || [dict exists $active $input_name]}]
            if {$in_request && [dict exists $acknowledge $input_name] && [dict exists $active $input_name]} { set first 0 }
            if {$in_request && !$in_others} { lappend inputs [[$iterm getMTerm] getName] }
        }
        if {!$first} continue
        if {[llength $inputs] != 1} { fail "[$inst getName] takes the request alone at [llength $inputs] inputs, one expected" }
        set input [lindex $inputs 0]
        set polarity [request_polarity [pin_net $inst $input]]
        if {$polarity eq ""} { fail "[$inst getName]/$input is not the request through buffers and inverters" }
        lappend places [list $inst $input $polarity]
    }
    if {![llength $places]} { fail "no gate takes the request, the acknowledge and the active flag" }
    return [lsort -command {apply {{a b} {string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} $places]
}

# the net that a net comes from through buffers and inverters, and the
# number of inverters on the way
proc source_through_buffers {net} {
    set inversions 0
    while {![llength [$net getBTerms]]} {
        set inst [[driver $net] getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^INV} $master]} {
            incr inversions
        } elseif {![regexp {^(BUF|HB)} $master]} {
            break
        }
        set net [pin_net $inst A]
    }
    return [list $net $inversions]
}

# high when a net carries the synchronized request, low when its inverse,
# empty when anything but buffers and inverters lies between
proc request_polarity {net} {
    lassign [source_through_buffers $net] source inversions
    if {$source ne [pin_net [find_inst $::request_register] QN]} { return "" }
    return [expr {$inversions % 2 ? "high" : "low"}]
}

# The new first stage takes the inverted reset pin from the net that already
# feeds the clk_cfg synchronizer, which must come from rst_cfg_n through
# buffers and one inverter.
proc port_reset_net {} {
    set net [pin_net [find_inst $::port_sync_register] D]
    lassign [source_through_buffers $net] source inversions
    set bterms [$source getBTerms]
    if {![llength $bterms] || [[lindex $bterms 0] getName] ne "rst_cfg_n"} {
        fail "[$net getName] does not come from rst_cfg_n through buffers and inverters"
    }
    if {$inversions != 1} { fail "[$net getName] is rst_cfg_n through $inversions inverters, one expected" }
    return $net
}

# ------------------------------------------------------------------ check
# On the start database at SS in the functional mode: every endpoint behind
# each start gate's request input, and the clk_cfg synchronizer's first stage
# whose net the new first stage joins, against the delay that the edit adds.
if {$step eq "check"} {
    load_start_ss $::env(ECO_IN_DB) $::env(ECO_IN_SPEF)
    set handle [open $eco_dir/endpoints_before.txt w]
    puts $handle "# $eco_script: endpoints that the edit lengthens or loads, on [file tail $::env(ECO_IN_DB)] at ss in func, extracted (ps); allowance $gate_allowance ps, target $setup_target ps"
    puts $handle "edited pin\tendpoint\tendpoint slack\tslack through the edited pin\tleft after the allowance"
    set short 0
    set rows 0
    proc check_row {handle pin endpoint through} {
        set endpoint_slack [lindex [worst_path -to $endpoint max] 0]
        set left [expr {$through - $::gate_allowance}]
        puts $handle [format "%s\t%s\t%.2f\t%.2f\t%.2f" $pin $endpoint $endpoint_slack $through $left]
        incr ::rows
        if {$left < $::setup_target} { incr ::short }
    }
    foreach place [start_places] {
        lassign $place inst input polarity
        set pin [$inst getName]/$input
        foreach endpoint [endpoints_behind [output_net $inst]] {
            set paths [find_timing_paths -through [sta::find_pin $pin] -to [sta::find_pin $endpoint] -path_delay max \
                -group_path_count 1 -endpoint_path_count 1]
            set through [expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e12 : 1e30}]
            check_row $handle $pin $endpoint $through
        }
    }
    set reset_net [port_reset_net]
    foreach iterm [$reset_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set endpoint [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        check_row $handle [[[driver $reset_net] getInst] getName]/Y $endpoint [lindex [worst_path -to $endpoint max] 0]
    }
    close $handle
    puts "$eco_name: $rows endpoints checked, $short short"
    if {$short} { fail "$short endpoints leave less than $setup_target ps once the edit is made, see $eco_dir/endpoints_before.txt" }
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

    # the scan chains as built: chain, clock and register, in shift order
    set handle [open $::env(ECO_CHAINS_IN)]
    set chain_lines [split [string trim [read $handle]] \n]
    close $handle
    proc chain_index {name} {
        set escaped [[find_inst $name] getName]
        set index -1
        foreach line $::chain_lines {
            incr index
            if {[lindex [split $line " "] 2] eq $escaped} { return $index }
        }
        fail "$name is in no scan chain"
    }

    # A new register takes its neighbour's master, place, clock leaf and scan
    # enable, and follows it in the scan chain.
    set added_registers {}
    proc add_register {name neighbour_name} {
        set neighbour [find_inst $neighbour_name]
        lassign [location $neighbour] x y
        set register [add_cell $name [[$neighbour getMaster] getName] $x $y \
            [list CLK [pin_net $neighbour CLK] SE [pin_net $neighbour SE]]]
        set qn [new_net eco_bridge_[string map {. _ $ _} [regsub {\$.*} $name {}]]_qn]
        connect $register QN $qn
        set index [chain_index $neighbour_name]
        set next_line [lindex $::chain_lines [expr {$index + 1}]]
        lassign [split [lindex $::chain_lines $index] " "] chain clock
        if {[lindex [split $next_line " "] 0] ne $chain} { fail "$neighbour_name ends its scan chain" }
        set next [find_inst [lindex [split $next_line " "] 2]]
        set scan_net [pin_net $next SI]
        if {[[driver $scan_net] getInst] ne $neighbour} { fail "[$next getName]/SI is not fed by $neighbour_name" }
        connect $register SI $scan_net
        connect $next SI $qn
        set ::chain_lines [linsert $::chain_lines [expr {$index + 1}] "$chain $clock [$register getName]"]
        lappend ::added_registers [list $register $neighbour]
        return $register
    }

    # the clk_cal synchronizer of rst_cfg_n, beside the synchronized request,
    # with the inverter between its stages that synthesis puts there
    set places [start_places]
    set reset_net [port_reset_net]
    set stage1 [add_register $first_stage $request_register]
    connect $stage1 D $reset_net
    set stage2 [add_register $second_stage $first_stage]
    lassign [location $stage2] x y
    set stage2_d [new_net eco_bridge_port_reset_d]
    add_cell eco_bridge_port_reset_d $inverter_master $x $y [list A [pin_net $stage1 QN] Y $stage2_d]
    connect $stage2 D $stage2_d
    set port_idle [pin_net $stage2 QN]

    # the request qualified at each start gate: an AND2 where the gate takes
    # the request, a NAND2 of the request where it takes the inverse
    set request_high {}
    foreach place $places {
        lassign $place inst input polarity
        if {$polarity eq "high"} { set request_high [pin_net $inst $input] }
    }
    if {$request_high eq ""} { fail "no start gate takes the request itself" }
    set rewired {}
    set index 0
    foreach place $places {
        lassign $place inst input polarity
        lassign [location $inst] x y
        set name eco_bridge_start_$index
        set net [new_net $name]
        if {$polarity eq "high"} {
            add_cell $name $and_master $x $y [list A [pin_net $inst $input] B $port_idle Y $net]
        } else {
            add_cell $name $nand_master $x $y [list A $request_high B $port_idle Y $net]
        }
        connect $inst $input $net
        lappend rewired $inst $input
        incr index
    }

    puts "$eco_name: [llength $new_cells] cells added, [dict size $changed_nets] nets change pins, [elapsed]"
    legalize_new_cells

    # every new or changed cell with its place and nets
    set handle [open $eco_dir/cells.txt w]
    puts $handle "# $eco_script: cells added (x and y in um, lower left), start cells whose pins moved to another net, and scan neighbours"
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
    foreach {register neighbour} [join $added_registers] {
        lassign [location $register] x y
        lassign [location $neighbour] nx ny
        set next_pin [lmap iterm [[pin_net $register QN] getITerms] {
            if {[$iterm getInst] eq $register || [[$iterm getMTerm] getName] ne "SI"} continue
            format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]
        puts $handle [format "scan\t%s\tSI=%s\t(scan chain after %s)" [join $next_pin ,] [[pin_net $register QN] getName] [$register getName]]
        puts $handle [format "distance\t%s\t%.3f um from %s" [$register getName] \
            [ord::dbu_to_microns [expr {abs($x - $nx) + abs($y - $ny)}]] [$neighbour getName]]
    }
    close $handle

    # sinks and span of the clock leaf that gained the registers
    set handle [open $eco_dir/leaves.txt w]
    puts $handle "# $eco_script: clock leaves that gained a register: sinks and the span of their clock pins (um)"
    puts $handle "leaf\tsinks before\tsinks after\tspan x before\tspan y before\tspan x after\tspan y after"
    set new_registers [lmap pair $added_registers { lindex $pair 0 }]
    set leaves [lsort -unique [lmap register $new_registers { [pin_net $register CLK] getName }]]
    foreach leaf_name $leaves {
        set leaf [$block findNet $leaf_name]
        set spans {}
        foreach skip [list $new_registers {}] {
            set xs {}
            set ys {}
            foreach iterm [$leaf getITerms] {
                if {[$iterm isOutputSignal] || [lsearch -exact $skip [$iterm getInst]] >= 0} continue
                lassign [$iterm getAvgXY] - x y
                lappend xs $x
                lappend ys $y
            }
            set xs [lsort -integer $xs]
            set ys [lsort -integer $ys]
            lappend spans [llength $xs] [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0]}]] \
                [ord::dbu_to_microns [expr {[lindex $ys end] - [lindex $ys 0]}]]
        }
        lassign $spans count_before x_before y_before count_after x_after y_after
        puts $handle [format "%s\t%d\t%d\t%.2f\t%.2f\t%.2f\t%.2f" $leaf_name $count_before $count_after $x_before $y_before $x_after $y_after]
    }
    close $handle

    # the chain report of the edited block, in the tree stage's format
    set handle [open $::env(ECO_CHAINS_OUT) w]
    puts $handle [join $chain_lines \n]
    close $handle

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
puts $handle "# $eco_script: rst_cfg_n holds off the bridge's clk_cal half, on [file tail $start_db], setup target $setup_target ps at ss, hold target $hold_target ps at ss and ff"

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
