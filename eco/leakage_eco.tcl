# Release 1.2 leakage ECO: threshold-flavour swaps on the 1.1 database
source [file dirname [info script]]/../flow/setup.tcl

set script [file normalize [info script]]
set final_report [file normalize [file dirname $script]/../flow/final_report.tcl]
set eco_dir [file normalize $report_dir/leakage_eco]
file mkdir $eco_dir
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "all"}]
set method [expr {[info exists ::env(ECO_METHOD)] ? $::env(ECO_METHOD) : "slack"}]
set hold_target $::env(ECO_HOLD_TARGET)
set setup_target $::env(ECO_SETUP_TARGET)
set guard $::env(ECO_SWAP_GUARD)
set max_rounds 3

proc fail {message} {
    puts "leakage_eco: FAIL $message"
    exit 1
}

proc elapsed {} { return "[expr {[clock seconds] - $::start_time}] s" }
set start_time [clock seconds]

# flavour suffixes, the slowest and least leaky first
set flavours {R L SL}

proc flavour {master_name} {
    if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> base flavour]} { return [list $base $flavour] }
    return {}
}

# The flavours of a cell share one layout in the kit's abstracts, which is what
# lets a swap leave every wire as it is. Any pair that differs in size, pins or
# obstructions stops the ECO.
proc master_shapes {master} {
    set shapes [list [$master getWidth] [$master getHeight] [[$master getSite] getName] [$master getSymmetryX] [$master getSymmetryY] [$master getSymmetryR90]]
    foreach mterm [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$master getMTerms]] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                lappend boxes [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend shapes [list [$mterm getName] [$mterm getIoType] [lsort $boxes]]
    }
    # The abstracts draw the threshold implant (LVTN, RVTN and so on) as an
    # obstruction, which is the one shape that a swap must change.
    set boxes {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] ni {ROUTING CUT}} continue
        lappend boxes [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend shapes [lsort $boxes]
    return $shapes
}

set checked_pairs [dict create]
proc check_pair {from to} {
    set key "$from $to"
    if {[dict exists $::checked_pairs $key]} return
    set db [ord::get_db]
    set from_master [$db findMaster $from]
    set to_master [$db findMaster $to]
    if {$from_master eq "NULL" || $to_master eq "NULL"} { fail "no master $from or $to" }
    if {[master_shapes $from_master] ne [master_shapes $to_master]} {
        fail "$from and $to differ in size, pins or obstructions"
    }
    dict set ::checked_pairs $key 1
}

# Clock-tree cells: every cell on a clock net that is not a register or a
# macro. The tree's buffers, the clock entry buffers and the clock gates drive
# one, and the tree's dummy loads only hang on one.
proc clock_tree_cells {block} {
    set clock_nets [dict create]
    foreach net [sta::find_all_clk_nets] { dict set clock_nets [$net getName] 1 }
    if {![dict size $clock_nets]} { fail "the timer finds no clock net" }
    set cells [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && ![regexp {^ICG} [$master getName]]} continue
        if {[$master getType] eq "BLOCK"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
                dict set cells [$inst getName] 1
                break
            }
        }
    }
    return $cells
}

proc pin_slacks {inst} {
    set setup 1e30
    set hold 1e30
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "NULL"} continue
        set setup [expr {min($setup, [sta::time_ui_sta [get_property $pin slack_max]] * 1e12)}]
        set hold [expr {min($hold, [sta::time_ui_sta [get_property $pin slack_min]] * 1e12)}]
    }
    return [list $setup $hold]
}

# instances that drive a net with a pin past its slew or capacitance limit
proc limit_drivers {} {
    set drivers {}
    foreach kind {slew capacitance} {
        sta::redirect_string_begin
        report_check_types -max_$kind -violators
        foreach line [split [sta::redirect_string_end] \n] {
            if {![regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)$} $line -> pin_name]} continue
            set pin [sta::find_pin $pin_name]
            if {$pin eq "NULL"} { fail "limit report names an unknown pin $pin_name" }
            foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
                lappend drivers [get_full_name [get_cells -of_objects $driver]]
            }
        }
    }
    return [lsort -unique $drivers]
}

# ------------------------------------------------------------------ edit
# One session with both corners on the extracted parasitics of the start. A
# swap leaves every wire, so those parasitics stay exact.
if {$step eq "edit"} {
    set in_db $::env(ECO_IN_DB)
    set in_spef $::env(ECO_IN_SPEF)
    set out_db $::env(ECO_OUT_DB)
    set round $::env(ECO_ROUND)
    load_views
    read_db $in_db
    foreach corner {ss ff} { read_spef -corner $corner $in_spef }
    set ::clock_tree_built 1
    read_constraints
    set block [ord::get_db_block]
    set clock_cells [clock_tree_cells $block]
    puts "leakage_eco: [dict size $clock_cells] clock-tree cells stay as they are"
    set start_masters [dict create]
    set handle [open $::env(ECO_START_MASTERS)]
    foreach line [split [string trim [read $handle]] \n] {
        lassign [split $line \t] name master
        dict set start_masters $name $master
    }
    close $handle

    set placed_before [dict create]
    foreach inst [$block getInsts] {
        dict set placed_before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    set wires_before [dict create]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { dict set wires_before [$net getName] [$wire length] }
    }

    set setup_aim [expr {$setup_target + $guard}]
    set hold_aim [expr {$hold_target + $guard}]
    set report [open $eco_dir/round${round}_cells.txt w]
    set swaps 0
    set reverts 0

    if {$round == 1 && $method eq "slack"} {
        # every data cell below RVT, the one with the most setup slack first
        set candidates {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            if {[dict exists $clock_cells $name] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
            set parts [flavour $master]
            if {![llength $parts] || [lindex $parts 1] eq "R"} continue
            lassign [pin_slacks $inst] setup hold
            lappend candidates [list $inst $setup $hold]
        }
        set candidates [lsort -real -decreasing -index 1 $candidates]
        puts "leakage_eco: [llength $candidates] candidates, [elapsed]"
        puts $report "# eco/leakage_eco.tcl round $round: instance, master before, after, setup and hold before and after (ps, both corners, extracted)"
        set index 0
        foreach entry $candidates {
            lassign $entry inst setup hold
            if {[incr index] % 2000 == 0} { puts "leakage_eco: $index candidates tried, $swaps swaps, [elapsed]" }
            if {$setup < $setup_aim} continue
            set master [[$inst getMaster] getName]
            lassign [flavour $master] base from
            foreach to [lrange $::flavours 0 [expr {[lsearch $::flavours $from] - 1}]] {
                check_pair $master $base$to
                replace_cell [$inst getName] $base$to
                lassign [pin_slacks $inst] setup_after hold_after
                # Hold is only held where it was already met, so a slower cell
                # never takes an endpoint that was short further down.
                if {$setup_after >= $setup_aim && ($hold_after >= $hold_aim || $hold_after >= $hold)} {
                    puts $report [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f" [$inst getName] $master $base$to $setup $hold $setup_after $hold_after]
                    incr swaps
                    break
                }
                replace_cell [$inst getName] $master
            }
        }
    } elseif {$round == 1 && $method eq "recover"} {
        # the resizer's own power recovery, for comparison: clock-tree cells
        # and physical cells are left alone, and every change that is not a
        # flavour swap of the same cell is taken back afterwards
        set masters_before [dict create]
        foreach inst [$block getInsts] {
            dict set masters_before [$inst getName] [[$inst getMaster] getName]
            if {[dict exists $clock_cells [$inst getName]] || [regexp {^(TAPCELL|FILLER|DECAP|fakeram)} [[$inst getMaster] getName]]} {
                set_dont_touch [get_cells [$inst getName]]
            }
        }
        foreach net [$block getNets] {
            if {[$net getSigType] eq "CLOCK"} { set_dont_touch [get_nets [$net getName]] }
        }
        # The resizer tells the global router of every cell that it changes, and
        # without global routes in the session it crashed on the first swap
        # (grt::GlobalRouter::addDirtyNet). The block is therefore routed
        # globally here, and the extracted parasitics are read over the estimate.
        set_routing_layers -signal M2-M7 -clock M4-M7
        set_global_routing_layer_adjustment M2 0.45
        set_global_routing_layer_adjustment M3 0.35
        set_global_routing_layer_adjustment M4-M7 0.2
        global_route -congestion_iterations 50
        estimate_parasitics -placement
        foreach corner {ss ff} { read_spef -corner $corner $in_spef }
        repair_timing -recover_power 100 -setup_margin $setup_aim -skip_buffer_removal -match_cell_footprint -verbose
        puts $report "# eco/leakage_eco.tcl round $round, repair_timing -recover_power: instance, master before, after"
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![dict exists $masters_before $name]} { fail "recover_power added $name" }
            set master [dict get $masters_before $name]
            set now [[$inst getMaster] getName]
            if {$now eq $master} continue
            set parts_before [flavour $master]
            set parts_now [flavour $now]
            if {[lindex $parts_before 0] ne [lindex $parts_now 0]} {
                replace_cell $name $master
                puts $report [format "%s\t%s\t%s\tresize taken back" $name $master $now]
                incr reverts
                continue
            }
            check_pair $master $now
            puts $report [format "%s\t%s\t%s" $name $master $now]
            incr swaps
        }
    } else {
        # later rounds: the swapped cells on the worst path to each miss go
        # back to their flavour at the start until the endpoint meets its aim
        set handle [open $::env(ECO_MISSES)]
        set misses [lmap line [split [string trim [read $handle]] \n] { split $line \t }]
        close $handle
        puts $report "# eco/leakage_eco.tcl round $round: endpoint, check, cells taken back to their start flavour"
        foreach miss $misses {
            lassign $miss check pin_name
            # limits are taken back below, by driver
            if {$check ni {setup hold}} continue
            set pin [sta::find_pin $pin_name]
            if {$pin eq "NULL"} { fail "no pin $pin_name" }
            set side [expr {$check eq "setup" ? "max" : "min"}]
            set aim [expr {$check eq "setup" ? $setup_aim : $hold_aim}]
            set taken {}
            while 1 {
                set paths [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
                if {![llength $paths] || [[lindex $paths 0] slack] * 1e12 >= $aim} break
                set changed 0
                # from the endpoint back to the start point
                foreach pin [[[lindex $paths 0] path] pins] {
                    set iterm [sta::sta_to_db_pin $pin]
                    if {$iterm eq "NULL"} continue
                    set inst [$iterm getInst]
                    set name [$inst getName]
                    if {![dict exists $start_masters $name] || [dict get $start_masters $name] eq [[$inst getMaster] getName]} continue
                    replace_cell $name [dict get $start_masters $name]
                    lappend taken $name
                    set changed 1
                    incr reverts
                    break
                }
                if {!$changed} break
            }
            puts $report [join [list $pin_name $check {*}$taken] \t]
        }
    }
    close $report
    puts "leakage_eco: round $round, $swaps swaps, $reverts taken back, [elapsed]"

    # Slew and capacitance: a slower driver can pass a limit, and its swap is
    # then taken back until no net passes one.
    set handle [open $eco_dir/round${round}_limits.txt w]
    puts $handle "# eco/leakage_eco.tcl round $round: drivers taken back for a slew or capacitance limit"
    while 1 {
        set drivers [limit_drivers]
        set taken 0
        foreach name $drivers {
            set inst [$block findInst $name]
            set start_master [dict get $start_masters $name]
            if {[[$inst getMaster] getName] eq $start_master} continue
            replace_cell $name $start_master
            puts $handle "$name\t$start_master"
            incr taken
            incr reverts
        }
        if {!$taken} break
    }
    close $handle
    if {[llength $drivers]} { fail "[llength $drivers] drivers on nets past a slew or capacitance limit, for example [lindex $drivers 0]" }

    # nothing moved, nothing rewired
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $placed_before $name]} { fail "$name was added" }
        lassign [dict get $placed_before $name] location orient
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { fail "$name moved" }
    }
    if {[llength [$block getInsts]] != [dict size $placed_before]} { fail "cells were removed" }
    foreach net [$block getNets] {
        set wire [$net getWire]
        set length [expr {$wire eq "NULL" ? "none" : [$wire length]}]
        set before [expr {[dict exists $wires_before [$net getName]] ? [dict get $wires_before [$net getName]] : "none"}]
        if {$length ne $before} {
            write_db [file rootname $out_db]_failed.odb
            fail "net [$net getName] wire changed"
        }
    }
    write_db $out_db
    file copy -force $in_spef [file rootname $out_db].spef
    puts "leakage_eco: round $round saved as $out_db, [elapsed]"
    exit 0
}

# ------------------------------------------------------------------ start and finish
if {$step eq "masters"} {
    read_db $::env(ECO_IN_DB)
    set handle [open $::env(ECO_START_MASTERS) w]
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
    set misses [dict create func {} shift {}]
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
                    setup { set miss [expr {[lindex $fields 2] < $::setup_target}] }
                    hold { set miss [expr {[lindex $fields 2] < $::hold_target}] }
                    slew - capacitance { set miss [expr {[lindex $fields 4] < 0}] }
                    default { fail "${prefix}_endpoints.tsv: unknown line $line" }
                }
                if {$miss} { dict lappend misses $mode [list $check [lindex $fields 1] $corner [lindex $fields end]] }
            }
            close $handle
        }
    }
    return [list $worst $misses]
}

set start_db [file normalize $::env(ECO_START)]
set out_name $::env(ECO_OUT)
set start_masters $eco_dir/start_masters.txt
child $eco_dir/start_masters.log [list ECO_STEP masters ECO_IN_DB $start_db ECO_START_MASTERS $start_masters]
set current $eco_dir/round0.odb
file copy -force $start_db $current

set handle [open $eco_dir/summary.txt w]
puts $handle "# eco/leakage_eco.tcl: flavour swaps by $method on [file tail $start_db], setup target $setup_target ps, hold target $hold_target ps, aim target + $guard ps"
set round 0
while 1 {
    lassign [measure $current leakage_round$round] worst misses
    set count [expr {[llength [dict get $misses func]] + [llength [dict get $misses shift]]}]
    puts $handle [format "round %d: setup at ss in func %s ps, in shift %s ps; hold at ff in func %s ps, in shift %s ps, at ss in func %s ps; %d misses" \
        $round [lindex [dict get $worst ss func setup] 0] [lindex [dict get $worst ss shift setup] 0] \
        [lindex [dict get $worst ff func hold] 0] [lindex [dict get $worst ff shift hold] 0] [lindex [dict get $worst ss func hold] 0] $count]
    flush $handle
    puts "leakage_eco: round $round measured, $count misses, [elapsed]"
    if {$round > 0 && !$count} break
    if {$round == $max_rounds} {
        foreach mode {func shift} { foreach miss [dict get $misses $mode] { puts $handle "still missing in $mode: $miss" } }
        close $handle
        fail "$count misses after $max_rounds rounds, see $eco_dir/summary.txt"
    }
    if {$round == 0 && $count} {
        close $handle
        fail "the start database misses its targets before any swap: [lindex [concat [dict get $misses func] [dict get $misses shift]] 0]"
    }
    incr round
    # A round after the first takes back swaps in one mode, the functional
    # mode first, so that each edit starts from a measured database.
    set mode func
    if {$round > 1 && ![llength [dict get $misses func]]} { set mode shift }
    set misses_file $eco_dir/round${round}_misses.txt
    set out [open $misses_file w]
    foreach miss [dict get $misses $mode] { puts $out [join $miss \t] }
    close $out
    set next $eco_dir/round$round.odb
    child $eco_dir/round${round}_edit.log [list ECO_STEP edit ECO_IN_DB $current ECO_IN_SPEF [file rootname $current].spef \
        ECO_OUT_DB $next ECO_ROUND $round ECO_MISSES $misses_file ECO_START_MASTERS $start_masters \
        SDC_FUNC $::env([string toupper SDC_$mode])]
    set current $next
}
close $handle

child $eco_dir/finish.log [list ECO_STEP finish ECO_IN_DB $current ECO_OUT $out_name]
file copy -force [file rootname $current].spef $flow_dir/$out_name.spef
set out [open $eco_dir/last_measure w]
puts $out leakage_round$round
close $out
puts [read [set handle [open $eco_dir/summary.txt]]][close $handle]
puts "leakage_eco: done after $round rounds, [elapsed]"
