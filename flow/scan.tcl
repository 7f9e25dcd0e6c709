# Scan insertion on the database: flop swap before placement, stitching after it

proc scan_domain {iterm} {
    # follow a clock pin back through clock gates to the clock port
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL"} { set clock_pin [$inst findITerm A] }
        if {$clock_pin eq "NULL"} { return "" }
        set net [$clock_pin getNet]
    }
    return ""
}

proc scan_swap {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> size vt]} continue
        set name [$inst getName]
        set pins {}
        foreach pin {D CLK QN} { lappend pins $pin [[$inst findITerm $pin] getNet] }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
        foreach {pin net} $pins {
            if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
        }
        [$scan_inst findITerm SE] connect $enable
        incr swapped
    }
    return $swapped
}

# position along a Hilbert curve on a 1024 x 1024 grid over the core
proc hilbert_index {x y} {
    set side 1024
    set index 0
    for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set right [expr {($x & $step) > 0}]
        set up [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
        if {!$up} {
            if {$right} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc scan_stitch {chains lockup_master report} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set core [$block getCoreArea]
    set asynchronous_ports {rst_cal_n rst_cfg_n}

    # flops and their clock ports
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set domain [scan_domain [$inst findITerm CLK]]
        if {$domain eq ""} { error "scan: no clock port reaches [$inst getName]" }
        dict set flops $inst $domain
    }

    # A synchronizer's first stage is chained straight into its second, so that it
    # feeds nothing else and no chain can end on it.
    set follower {}
    dict for {inst domain} $flops {
        set net [[$inst findITerm D] getNet]
        set source ""
        # look back through inverters and buffers, as a reset pin may arrive inverted
        for {set depth 0} {$depth < 4 && $net ne "NULL" && $source eq ""} {incr depth} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] in $asynchronous_ports} { set source port }
            }
            set driver [net_driver $net]
            if {$driver eq ""} break
            set driver_inst [$driver getInst]
            if {[dict exists $flops $driver_inst]} {
                if {[dict get $flops $driver_inst] ne $domain} { set source flop }
                break
            }
            if {![regexp {^(INV|BUF|HB)} [[$driver_inst getMaster] getName]]} break
            set net [[$driver_inst findITerm A] getNet]
        }
        if {$source eq ""} continue

        # the second stage, through the inverter that the QN-only flops need
        set net [[$inst findITerm QN] getNet]
        set second ""
        for {set depth 0} {$depth < 4 && $net ne "NULL" && $second eq ""} {incr depth} {
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { lappend loads $iterm }
            }
            if {[llength $loads] != 1} break
            set load [lindex $loads 0]
            set load_inst [$load getInst]
            if {[dict exists $flops $load_inst]} {
                if {[[$load getMTerm] getName] eq "D"} { set second $load_inst }
                break
            }
            if {![regexp {^(INV|BUF|HB)} [[$load_inst getMaster] getName]]} break
            set net [[$load_inst findITerm Y] getNet]
        }
        # Crossings of held words also start here and have many loads, so only a
        # synchronizer's first stage must be found to have a single second stage.
        if {$second eq ""} {
            if {[string match *_sync.stage1* [$inst getName]]} { error "scan: no single second stage behind [$inst getName]" }
            continue
        }
        dict set follower $inst $second
    }
    set second_stages [dict values $follower]

    # order each domain along the curve, a synchronizer pair as one unit
    set width [expr {double([$core dx])}]
    set height [expr {double([$core dy])}]
    set units {}
    dict for {inst domain} $flops {
        if {$inst in $second_stages} continue
        lassign [$inst getLocation] x y
        set gx [expr {min(1023, int(1024 * ($x - [$core xMin]) / $width))}]
        set gy [expr {min(1023, int(1024 * ($y - [$core yMin]) / $height))}]
        set members [list $inst]
        if {[dict exists $follower $inst]} { lappend members [dict get $follower $inst] }
        dict lappend units $domain [list [hilbert_index $gx $gy] $members]
    }
    set total [dict size $flops]
    set ordered {}
    foreach domain [dict keys $units] {
        set sequence {}
        foreach unit [lsort -integer -index 0 [dict get $units $domain]] { lappend sequence {*}[lindex $unit 1] }
        dict set ordered $domain $sequence
    }

    # clk_cfg registers open the last chain, behind the clk_cal registers of the others
    set cal [dict get $ordered clk_cal]
    set cfg [expr {[dict exists $ordered clk_cfg] ? [dict get $ordered clk_cfg] : {}}]
    set lengths {}
    set start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set end [expr {int(round(double($total) * ($chain + 1) / $chains))}]
        lappend lengths [expr {$end - $start}]
        set start $end
    }
    set members {}
    set position 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set count [lindex $lengths $chain]
        if {$chain == $chains - 1} { set count [expr {$count - [llength $cfg]}] }
        set segment [lrange $cal $position [expr {$position + $count - 1}]]
        # keep a synchronizer pair whole at the cut
        while {[llength $segment] && [dict exists $follower [lindex $segment end]]} {
            lappend segment [lindex $cal [expr {$position + [llength $segment]}]]
        }
        incr position [llength $segment]
        lappend members $segment
    }
    lset members end [concat $cfg [lindex $members end]]
    if {$position != [llength $cal]} { error "scan: [expr {[llength $cal] - $position}] clk_cal flops left over" }

    # wire the chains
    set enable [[$block findBTerm scan_en] getNet]
    set file [open $report w]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set previous_domain ""
        set lockups 0
        foreach inst [lindex $members $chain] {
            set domain [dict get $flops $inst]
            if {$previous_domain ne "" && $domain ne $previous_domain} {
                # The latch is open while the launching clock is low, so the data
                # holds for half a shift cycle after the launching edge.
                set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_${chain}_$lockups"]
                $latch setLocation {*}[$last getLocation]
                $latch setPlacementStatus PLACED
                [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
                [$latch findITerm D] connect $previous
                set previous [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
                [$latch findITerm Q] connect $previous
                puts $file "$chain lockup [$latch getName]"
                incr lockups
            }
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            set previous_domain $domain
            set last $inst
            puts $file "$chain $domain [$inst getName]"
        }

        # the port was tied low in the RTL
        set port [$block findBTerm "scan_out\[$chain\]"]
        set tie_net [$port getNet]
        $port connect $previous
        if {$tie_net ne "NULL" && [$tie_net getName] ne [$previous getName]} {
            foreach iterm [$tie_net getITerms] {
                set inst [$iterm getInst]
                if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
            }
            if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} { odb::dbNet_destroy $tie_net }
        }
    }
    close $file
    return [lmap chain $members { llength $chain }]
}
