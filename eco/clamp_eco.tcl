# Release 1.3 functional ECO on the 1.2 database: the delay-clamp status bit
source [file dirname [info script]]/../flow/setup.tcl

set script [file normalize [info script]]
set final_report [file normalize [file dirname $script]/../flow/final_report.tcl]
set eco_dir [file normalize $report_dir/clamp_eco]
file mkdir $eco_dir
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "all"}]
set hold_target $::env(ECO_HOLD_TARGET)
set setup_target $::env(ECO_SETUP_TARGET)

# Delay of the one gate that goes in front of a read-data register, taken
# high for an OA21x2 with a short wire at SS, against which the register's
# slack through the edited pin is checked before any edit.
set gate_allowance 25

proc fail {message} {
    puts "clamp_eco: FAIL $message"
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

# ------------------------------------------------------------------ netlist access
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

# the gate that drives a net, through any buffers, checked against a master pattern
proc gate {net pattern} {
    while 1 {
        set iterm [driver $net]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^BUFx} $master]} break
        set net [pin_net $inst A]
    }
    if {![regexp $pattern $master]} { fail "[$inst getName] drives [$net getName] as $master, $pattern expected" }
    return $inst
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

# slack (ps) of the worst path through a pin, at the session's corner
proc slack_through {pin_name side} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} { fail "no pin $pin_name" }
    set paths [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { return 1e30 }
    return [expr {[[lindex $paths 0] slack] * 1e12}]
}

proc endpoint_slack {pin_name side} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} { fail "no pin $pin_name" }
    set paths [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { return 1e30 }
    return [expr {[[lindex $paths 0] slack] * 1e12}]
}

# the registers that the edit extends or changes
set code_register {u_estimate.code_record[49]$_SDFFCE_PP0P_}
set hold_register {u_estimate.u_egress.hold_record[42]$_DFFE_PP_}
set event_register {fit_invalid_event$_SDFF_PP0_}
set sticky_register {u_control.u_regs.status_value[14]$_SDFF_PP0_}
set read_registers {8 {u_control.response_rdata[8]$_DFFE_PP_} 9 {u_control.response_rdata[9]$_DFFE_PP_} 15 {u_control.response_rdata[15]$_DFFE_PP_}}

# The read-data registers take their new term at the OA211 that qualifies the
# register map's word with the read: its A2 input is the product of the
# inverted select-and-data terms of that bit.
proc read_term_gate {register} {
    set hold_gate [gate [pin_net [find_inst $register] D] {^AOI21x}]
    return [gate [pin_net $hold_gate B] {^OA211x}]
}

# ------------------------------------------------------------------ check
# The changed read-data registers on the start database, at SS in the
# functional mode: the endpoint's worst path, and the worst path through the
# pin that the edit puts a gate in front of.
if {$step eq "check"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    define_corners ss
    foreach vt {LVT RVT SLVT} { foreach lib [cell_libs $vt SS] { read_liberty -corner ss $lib } }
    foreach lib $macro_libs { read_liberty -corner ss $lib }
    read_db $::env(ECO_IN_DB)
    read_spef $::env(ECO_IN_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FUNC)

    set handle [open $eco_dir/read_registers_before.txt w]
    puts $handle "# eco/clamp_eco.tcl: read-data registers on [file tail $::env(ECO_IN_DB)] at ss in func, extracted (ps); allowance for the added gate $gate_allowance ps"
    puts $handle "bit\tendpoint slack\tedited pin\tslack through it\tleft after the allowance"
    set short {}
    foreach {bit register} $read_registers {
        set endpoint [endpoint_slack $register/D max]
        if {$bit == 8} {
            # bit 8 loses a term: its select input is tied, which adds no gate
            puts $handle [format "%d\t%.2f\t(select tied)\t-\t-" $bit $endpoint]
            continue
        }
        set term [read_term_gate $register]
        set through [slack_through [$term getName]/A2 max]
        set left [expr {$through - $gate_allowance}]
        puts $handle [format "%d\t%.2f\t%s/A2\t%.2f\t%.2f" $bit $endpoint [$term getName] $through $left]
        if {$left < $setup_target} { lappend short $bit }
    }
    close $handle
    puts [read [set handle [open $eco_dir/read_registers_before.txt]]][close $handle]
    if {[llength $short]} { fail "bits $short leave less than $setup_target ps once the gate is added" }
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
    set placed_before [dict create]
    foreach inst [$block getInsts] {
        dict set placed_before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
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

    # A new register takes its neighbour's master, clock leaf and scan enable,
    # and follows it in the scan chain.
    set added_registers {}
    proc add_register {name neighbour_name} {
        set neighbour [find_inst $neighbour_name]
        lassign [location $neighbour] x y
        set register [add_cell $name [[$neighbour getMaster] getName] $x $y \
            [list CLK [pin_net $neighbour CLK] SE [pin_net $neighbour SE]]]
        set qn [new_net eco_clamp_[string map {. _ $ _ [ _ ] _} [regsub {\$.*} $name {}]]_qn]
        connect $register QN $qn
        # stitched between the neighbour and the register that followed it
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

    # the code-side flag, beside bit 0 of the delay code
    # The code register loads when x_count reaches 17 (the enable on A2 of its
    # OAI21). The delay was clamped when x_delay[13] is set or any of bits 12:6
    # is; the start already forms the inverse of the latter as an AND4 tree.
    set code_gate [gate [pin_net [find_inst $code_register] D] {^OAI21x}]
    set code_enable [pin_net $code_gate A2]
    set code_low_gate [gate [pin_net $code_gate B] {^AO21x}]
    set none_high [pin_net $code_low_gate A2]
    set delay_sign_qn [pin_net [find_inst {u_estimate.u_fit.x_delay[13]$_DFFE_PP_}] QN]
    set flag [add_register {u_estimate.code_clamped$_DFFE_PP_} $code_register]
    lassign [location $flag] x y
    set clamped [new_net eco_clamp_code_clamped]
    add_cell eco_clamp_code_clamped NAND2x1_ASAP7_75t_R $x $y [list A $delay_sign_qn B $none_high Y $clamped]
    set load [new_net eco_clamp_code_load_n]
    add_cell eco_clamp_code_load NAND2x1_ASAP7_75t_R $x $y [list A $clamped B $code_enable Y $load]
    set flag_d [new_net eco_clamp_code_d]
    add_cell eco_clamp_code_d OAI21x1_ASAP7_75t_R $x $y [list A1 [pin_net $flag QN] A2 $code_enable B $load Y $flag_d]
    connect $flag D $flag_d

    # the flag beside the egress holding register
    # The holding register's bit 42 (fit invalid) loads through an OAI21 whose
    # A2 is the inverted load enable, behind an OR2 that takes the true one.
    set hold_gate [gate [pin_net [find_inst $hold_register] D] {^OAI21x}]
    set load_n [pin_net $hold_gate A2]
    set hold_or [gate [pin_net $hold_gate B] {^OR2x}]
    set load_p [pin_net $hold_or B]
    set hold_flag [add_register {u_estimate.u_egress.hold_clamped$_DFFE_PP_} $hold_register]
    lassign [location $hold_flag] x y
    set keep [new_net eco_clamp_hold_keep]
    add_cell eco_clamp_hold_keep OR2x2_ASAP7_75t_R $x $y [list A [pin_net $hold_flag QN] B $load_p Y $keep]
    set hold_d [new_net eco_clamp_hold_d]
    add_cell eco_clamp_hold_d OAI21x1_ASAP7_75t_R $x $y [list A1 [pin_net $flag QN] A2 $load_n B $keep Y $hold_d]
    connect $hold_flag D $hold_d

    # the event, beside the fit-invalid event
    # That event's D is NOR2(hold_record[42] QN, not sending); the clamp event
    # is sending, the hold flag set and bit 42 clear.
    set invalid_gate [gate [pin_net [find_inst $event_register] D] {^NOR2x}]
    set not_sending [pin_net $invalid_gate B]
    set invalid_next [[$invalid_gate findITerm Y] getNet]
    if {[pin_net $invalid_gate A] ne [pin_net [find_inst $hold_register] QN]} { fail "[$invalid_gate getName]/A is not bit 42 of the holding register" }
    set event [add_register {delay_clamped_event$_SDFF_PP0_} $event_register]
    lassign [location $event] x y
    set event_d [new_net eco_clamp_event_d]
    add_cell eco_clamp_event_d NOR3x1_ASAP7_75t_R $x $y [list A $not_sending B [pin_net $hold_flag QN] C $invalid_next Y $event_d]
    connect $event D $event_d

    # the sticky bit, beside the fit-invalid sticky bit (status bit 14)
    # Bit 14's D is OA21(event, OA21(wdata[14] QN, no status write, bit 14), not reset).
    set sticky_gate [gate [pin_net [find_inst $sticky_register] D] {^OA21x}]
    set not_reset [pin_net $sticky_gate B]
    set keep_gate [gate [pin_net $sticky_gate A2] {^OA21x}]
    set no_status_write [pin_net $keep_gate A2]
    set wdata_qn [pin_net [find_inst {u_control.access_wdata[15]$_DFFE_PP_}] QN]
    set sticky [add_register {u_control.u_regs.delay_clamped$_SDFF_PP0_} $sticky_register]
    lassign [location $sticky] x y
    set sticky_value [new_net eco_clamp_sticky_value]
    add_cell eco_clamp_sticky_value INVx1_ASAP7_75t_R $x $y [list A [pin_net $sticky QN] Y $sticky_value]
    set event_value [new_net eco_clamp_event_value]
    add_cell eco_clamp_event_value INVx1_ASAP7_75t_R $x $y [list A [pin_net $event QN] Y $event_value]
    set sticky_keep [new_net eco_clamp_sticky_keep]
    add_cell eco_clamp_sticky_keep OA21x2_ASAP7_75t_R $x $y [list A1 $wdata_qn A2 $no_status_write B $sticky_value Y $sticky_keep]
    set sticky_d [new_net eco_clamp_sticky_d]
    add_cell eco_clamp_sticky_d OA21x2_ASAP7_75t_R $x $y [list A1 $event_value A2 $sticky_keep B $not_reset Y $sticky_d]
    connect $sticky D $sticky_d

    # read data
    # Bit 8 (ID version 1 to 2) loses the ID select: the select's inverse is a
    # factor of the bit's product, and is tied high. Bits 9 (version 2) and 15
    # (the sticky bit) gain a factor in front of the product's A2 input.
    set select_id_qn [pin_net [find_inst {u_control.u_regs.select_id$_DFFE_PP_}] QN]
    set select_status_qn [pin_net [find_inst {u_control.u_regs.select_status$_DFFE_PP_}] QN]
    set bit8 [find_inst [dict get $read_registers 8]]
    set tied {}
    set queue [list [pin_net $bit8 D]]
    set seen [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set inst [[driver $net] getInst]
        if {[[$inst getMaster] isSequential]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[$iterm getNet] eq $select_id_qn} { lappend tied $iterm } else { lappend queue [$iterm getNet] }
        }
    }
    if {[llength $tied] != 1} { fail "bit 8 of the read data takes the ID select at [llength $tied] pins, one expected" }
    set tied_iterm [lindex $tied 0]
    set tied_gate [$tied_iterm getInst]
    if {![regexp {^(OA211|OA21|AND)} [[$tied_gate getMaster] getName]]} { fail "the ID select enters [$tied_gate getName] ([[$tied_gate getMaster] getName]), not a factor" }
    lassign [location $tied_gate] x y
    set high [new_net eco_clamp_rdata8_high]
    add_cell eco_clamp_rdata8_high TIEHIx1_ASAP7_75t_R $x $y [list H $high]
    connect $tied_gate [[$tied_iterm getMTerm] getName] $high

    set bit9_term [read_term_gate [dict get $read_registers 9]]
    lassign [location $bit9_term] x y
    set bit9_product [pin_net $bit9_term A2]
    set bit9_net [new_net eco_clamp_rdata9_term]
    add_cell eco_clamp_rdata9_term AND2x2_ASAP7_75t_L $x $y [list A $bit9_product B $select_id_qn Y $bit9_net]
    connect $bit9_term A2 $bit9_net

    set bit15_term [read_term_gate [dict get $read_registers 15]]
    lassign [location $bit15_term] x y
    set bit15_product [pin_net $bit15_term A2]
    set bit15_net [new_net eco_clamp_rdata15_term]
    add_cell eco_clamp_rdata15_term OA21x2_ASAP7_75t_L $x $y [list A1 [pin_net $sticky QN] A2 $select_status_qn B $bit15_product Y $bit15_net]
    connect $bit15_term A2 $bit15_net

    puts "clamp_eco: [llength $new_cells] cells added, [dict size $changed_nets] nets change pins, [elapsed]"

    # legalize the new cells only: every start cell is locked in place
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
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

    # every new or changed cell with its place and nets
    set handle [open $eco_dir/cells.txt w]
    puts $handle "# eco/clamp_eco.tcl: cells added (x and y in um, lower left), then the start cells whose pins moved to another net"
    foreach inst $new_cells {
        lassign [location $inst] x y
        set pins [lmap iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
            format %s=%s [[$iterm getMTerm] getName] [[$iterm getNet] getName]
        }]
        puts $handle [format "added\t%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] [[$inst getMaster] getName] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [join $pins " "]]
    }
    foreach {gate pin} [list $tied_gate [[$tied_iterm getMTerm] getName] $bit9_term A2 $bit15_term A2] {
        lassign [location $gate] x y
        puts $handle [format "rewired\t%s\t%s\t%.3f\t%.3f\t%s=%s" [$gate getName] [[$gate getMaster] getName] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $pin [[pin_net $gate $pin] getName]]
    }
    foreach {register neighbour} [join $added_registers] {
        lassign [location $register] x y
        lassign [location $neighbour] nx ny
        set next_pin [lmap iterm [[pin_net $register QN] getITerms] { if {[$iterm getInst] eq $register} continue; format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
        puts $handle [format "rewired\t%s\tSI=%s\t(scan chain after %s)" [join $next_pin ,] [[pin_net $register QN] getName] [$register getName]]
        puts $handle [format "distance\t%s\t%.3f um from %s" [$register getName] \
            [ord::dbu_to_microns [expr {abs($x - $nx) + abs($y - $ny)}]] [$neighbour getName]]
    }
    close $handle

    # sinks and span of each clock leaf that gained a register
    set handle [open $eco_dir/leaves.txt w]
    puts $handle "# eco/clamp_eco.tcl: clock leaves that gained a register: sinks and the span of their clock pins (um)"
    puts $handle "leaf\tsinks before\tsinks after\tspan x before\tspan y before\tspan x after\tspan y after"
    foreach {register neighbour} [join $added_registers] {
        set leaf [pin_net $register CLK]
        set spans {}
        foreach skip [list $register {}] {
            set xs {}
            set ys {}
            foreach iterm [$leaf getITerms] {
                if {[$iterm isOutputSignal] || [$iterm getInst] eq $skip} continue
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
        puts $handle [format "%s\t%d\t%d\t%.2f\t%.2f\t%.2f\t%.2f" [$leaf getName] $count_before $count_after $x_before $y_before $x_after $y_after]
    }
    close $handle

    # the chain report of the edited block, in the tree stage's format
    set handle [open $::env(ECO_CHAINS_OUT) w]
    puts $handle [join $chain_lines \n]
    close $handle

    # route the nets whose pins changed, and no other
    set handle [open $eco_dir/nets.txt w]
    puts $handle "# eco/clamp_eco.tcl: nets routed again, their pins changed"
    dict for {name net} $changed_nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        puts $handle $name
    }
    close $handle
    global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt

    filler_placement [fill_masters]
    global_connect
    check_placement -verbose

    # The router can stop with DRT-1231 on a pin of a net that was not touched:
    # that net loses its wires too and the router runs again.
    set markers_before [router_marker_count]
    set route [list detailed_route -output_drc $eco_dir/droute.rpt -droute_end_iter 10 -verbose 1]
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
            puts "clamp_eco: $pin has no access point, net [$net getName] is routed again"
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        incr attempt
    }
    set markers_after [router_marker_count]
    if {$markers_after > $markers_before || ![design_is_routed -verbose]} {
        write_db [file rootname $::env(ECO_OUT_DB)]_failed.odb
        fail "router markers $markers_before before and $markers_after after, or nets left unrouted"
    }
    check_antennas -report_file $eco_dir/antennas.txt
    write_db $::env(ECO_OUT_DB)
    puts "clamp_eco: saved as $::env(ECO_OUT_DB), [elapsed]"
    exit 0
}

# ------------------------------------------------------------------ mend
# A start path under the setup target after routing goes back to its 1.1
# flavours in place, cell by cell from the endpoint, which changes no wire.
if {$step eq "mend"} {
    load_views
    read_db $::env(ECO_IN_DB)
    foreach corner {ss ff} { read_spef -corner $corner $::env(ECO_IN_SPEF) }
    set ::clock_tree_built 1
    read_constraints
    set block [ord::get_db_block]
    set handle [open $::env(ECO_FAST_MASTERS)]
    set fast [dict create {*}[join [lmap line [split [string trim [read $handle]] \n] { split $line \t }]]]
    close $handle
    set handle [open $::env(ECO_MISSES)]
    set misses [lmap line [split [string trim [read $handle]] \n] { split $line \t }]
    close $handle
    set report [open $eco_dir/mend.txt w]
    puts $report "# eco/clamp_eco.tcl: setup misses after routing, cells taken back to their 1.1 flavour"
    set count 0
    foreach miss $misses {
        lassign $miss check pin_name
        if {$check ne "setup"} { fail "a $check miss after routing cannot be mended by flavour: $miss" }
        set pin [sta::find_pin $pin_name]
        if {$pin eq "NULL"} { fail "no pin $pin_name" }
        set taken {}
        while 1 {
            set paths [find_timing_paths -to $pin -path_delay max -corner ss -group_path_count 1 -endpoint_path_count 1]
            if {![llength $paths] || [[lindex $paths 0] slack] * 1e12 >= $setup_target + 1} break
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
    puts "clamp_eco: $count cells taken back to their 1.1 flavour, [elapsed]"
    exit 0
}

# ------------------------------------------------------------------ masters and finish
if {$step eq "masters"} {
    read_db $::env(ECO_IN_DB)
    set handle [open $::env(ECO_MASTERS_OUT) w]
    foreach inst [[ord::get_db_block] getInsts] { puts $handle "[$inst getName]\t[[$inst getMaster] getName]" }
    close $handle
    exit 0
}

if {$step eq "finish"} {
    read_db $::env(ECO_IN_DB)
    set out_name $::env(ECO_OUT)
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
    exit 0
}

# ------------------------------------------------------------------ driver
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
    global final_report eco_dir
    set ::env(REPORT_DB) $database
    set ::env(REPORT_SPEF) [file rootname $database].spef
    set ::env(REPORT_NAME) $name
    set ::env(REPORT_ENDPOINTS) 1
    set code [catch {exec openroad -no_init -no_splash -threads $::env(THREADS) -exit $final_report >& $eco_dir/$name.log}]
    unset ::env(REPORT_ENDPOINTS)
    if {$code} { fail "timing report of $database failed, see $eco_dir/$name.log" }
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

set start_db [file normalize $::env(ECO_START)]
set out_name $::env(ECO_OUT)
set chains_out [file normalize $::env(ECO_CHAINS_OUT)]
set handle [open $eco_dir/summary.txt w]
puts $handle "# eco/clamp_eco.tcl: delay-clamp status bit on [file tail $start_db], setup target $setup_target ps at ss, hold target $hold_target ps at ss and ff"

# the start database's read-data registers, against the gate that goes in
child $eco_dir/check.log [list ECO_STEP check ECO_IN_DB $start_db ECO_IN_SPEF [file rootname $start_db].spef]
puts $handle [string trim [read [set file [open $eco_dir/read_registers_before.txt]]]][close $file]

# the 1.1 flavours of the start cells, for mending
set fast_masters $eco_dir/fast_masters.txt
child $eco_dir/fast_masters.log [list ECO_STEP masters ECO_IN_DB [file normalize $::env(ECO_FAST)] ECO_MASTERS_OUT $fast_masters]

set current $eco_dir/edit.odb
child $eco_dir/edit.log [list ECO_STEP edit ECO_IN_DB $start_db ECO_IN_SPEF [file rootname $start_db].spef \
    ECO_OUT_DB $current ECO_CHAINS_IN [file normalize $::env(ECO_CHAINS_IN)] ECO_CHAINS_OUT $chains_out]
lassign [measure $current clamp_edit] worst misses
summary_line $handle "after the edit and route" $worst $misses
set last clamp_edit
if {[llength $misses]} {
    set misses_file $eco_dir/mend_misses.txt
    set out [open $misses_file w]
    foreach miss $misses { puts $out [join $miss \t]; puts $handle "miss: [join $miss { }]" }
    close $out
    # setup misses come from the functional or shift mode; the mend session
    # times the functional mode, where every start path of the block lies
    set next $eco_dir/mend.odb
    child $eco_dir/mend.log [list ECO_STEP mend ECO_IN_DB $current ECO_IN_SPEF [file rootname $current].spef \
        ECO_OUT_DB $next ECO_MISSES $misses_file ECO_FAST_MASTERS $fast_masters]
    set current $next
    lassign [measure $current clamp_mend] worst misses
    summary_line $handle "after mending" $worst $misses
    set last clamp_mend
    if {[llength $misses]} {
        foreach miss $misses { puts $handle "still missing: [join $miss { }]" }
        close $handle
        fail "[llength $misses] misses after mending, see $eco_dir/summary.txt"
    }
}
close $handle

child $eco_dir/finish.log [list ECO_STEP finish ECO_IN_DB $current ECO_OUT $out_name]
file copy -force [file rootname $current].spef $flow_dir/$out_name.spef
set out [open $eco_dir/last_measure w]
puts $out $last
close $out
puts [read [set handle [open $eco_dir/summary.txt]]][close $handle]
puts "clamp_eco: done, [elapsed]"
