# Block pins by edge, from the macro positions in the database
#
# West: the FFT stream enters the channel between the references. East: records
# leave below the fit words. North: the register port, clocks, resets and scan sit
# east of the north reference, clear of the macros, with the clocks in the middle.

proc macro_box {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
}

proc place_block_pins {{halo 2.0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_x1 [expr {double([$die xMax]) / $dbu}]
    set die_y1 [expr {double([$die yMax]) / $dbu}]
    set core_y0 [expr {double([[$block getCoreArea] yMin]) / $dbu}]

    set references {}
    set fit_words {}
    set north_spans {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![[$inst getMaster] isBlock]} continue
        lassign [macro_box $inst] x0 y0 x1 y1
        if {$master eq "fakeram7_2048x39"} { lappend references [list $y0 $inst] }
        if {$master eq "fakeram7_128x64"} { lappend fit_words [list $y0 $inst] }
        if {$master ne "fakeram7_2048x39" && $y1 > $die_y1 - 3.0} {
            lappend north_spans [list [expr {$x0 - $halo}] [expr {$x1 + $halo}]]
        }
    }
    set references [lsort -real -index 0 $references]
    lassign [macro_box [lindex $references 0 1]] - - - west_y0
    lassign [macro_box [lindex $references 1 1]] - west_y1 north_x0 -
    lassign [macro_box [lindex [lsort -real -index 0 $fit_words] 0 1]] - east_y1 - -
    set north_spans [lsort -real -index 0 $north_spans]

    # clocks at the free spot nearest the middle of the north span
    set middle [expr {($north_x0 + $die_x1) / 2.0}]
    set clock_x $middle
    foreach span $north_spans {
        lassign $span x0 x1
        if {$middle > $x0 && $middle < $x1} {
            set clock_x [expr {$middle - $x0 < $x1 - $middle ? $x0 - 1.0 : $x1 + 1.0}]
        }
    }
    set tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]] getGridPatternX 0]
    lassign $tracks origin count pitch
    foreach clock {clk_cal clk_cfg} offset {-0.48 0.48} {
        set x [expr {round(($clock_x + $offset) * $dbu)}]
        set x [expr {(round(($x - $origin) / double($pitch)) * $pitch + $origin) / double($dbu)}]
        # the location is the pin's centre, so it stands half its length inside the edge
        place_pin -pin_name $clock -layer M5 -location [list $x [expr {$die_y1 - 0.096}]] -pin_size {0.024 0.192}
    }

    set_io_pin_constraint -pin_names [get_ports fft_*] \
        -region [format "left:%.3f-%.3f" [expr {$west_y0 + $halo}] [expr {$west_y1 - $halo}]]
    set_io_pin_constraint -pin_names [get_ports est_*] \
        -region [format "right:%.3f-%.3f" [expr {$core_y0 + $halo}] [expr {$east_y1 - $halo}]]
    set_io_pin_constraint -pin_names [get_ports {cfg_* rst_* scan_*}] \
        -region [format "top:%.3f-%.3f" [expr {$north_x0 + $halo}] [expr {$die_x1 - $halo}]]
    set exclusions {}
    foreach span $north_spans {
        lappend exclusions -exclude [format "top:%.3f-%.3f" {*}$span]
    }
    place_pins -hor_layers M4 -ver_layers M5 {*}$exclusions
}
