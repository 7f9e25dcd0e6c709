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

# scan flops and the clock port of each
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set domain [scan_domain [$inst findITerm CLK]]
        if {$domain eq ""} { error "scan: no clock port reaches [$inst getName]" }
        dict set flops $inst $domain
    }
    return $flops
}

# A synchronizer's first stage is chained straight into its second, so that it
# feeds nothing else and no chain can end on it.
proc scan_followers {flops} {
    set asynchronous_ports {rst_cal_n rst_cfg_n}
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
            # scan inputs aside, so that stitched chains read the same
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} { lappend loads $iterm }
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
    return $follower
}

proc scan_stitch {chains lockup_master report} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set core [$block getCoreArea]
    set flops [scan_flops]

    set follower [scan_followers $flops]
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

# Once the tree is built, each chain is reordered so that flops on one leaf net
# follow each other. A link inside a leaf has no skew and rarely needs hold delay,
# where links between leaves took most of the hold buffers (R09). Membership,
# synchronizer pairs and lockup latches stay as stitched. The scan ports make the
# chain ends port registers, so each run starts and ends on the leaves whose
# clock arrival lies nearest the target, the mean of the other port registers.
proc scan_reorder {stitched report target} {
    set block [ord::get_db_block]
    set flops [scan_flops]
    set follower [scan_followers $flops]
    set by_name {}
    dict for {inst domain} $flops { dict set by_name [$inst getName] $inst }

    set chains {}
    set handle [open $stitched]
    foreach line [split [read $handle] \n] {
        # database names carry backslashes, so the line is split, not read as a list
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] != 3} continue
        lassign $fields chain kind name
        dict lappend chains $chain [list $kind $name]
    }
    close $handle

    set file [open $report w]
    set leaf_links {0 0}
    set vacated {}
    dict for {chain entries} $chains {
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan: chain $chain has no ports" }

        # the new order, run by run between lockup latches
        set order {}
        set run {}
        foreach entry [concat $entries {{end -}}] {
            lassign $entry kind name
            if {$kind ni {lockup end}} {
                lappend run [dict get $by_name $name]
                continue
            }
            lappend order {*}[scan_leaf_order $run $follower $target]
            set run {}
            if {$kind eq "lockup"} { lappend order [$block findInst $name] }
        }
        lassign $leaf_links before after
        set leaf_links [list [expr {$before + [scan_leaf_links [lmap entry $entries { $block findInst [lindex $entry 1] }]]}] \
            [expr {$after + [scan_leaf_links $order]}]]

        # the chain's own ends: the net into its first scan input, and the pin
        # (output buffer or port) that its last flop drives
        set first [dict get $by_name [lindex $entries 0 1]]
        set start [[$first findITerm SI] getNet]
        set end_driver [net_driver [$scan_out getNet]]
        set end_pin ""
        if {$end_driver ne "" && [string match BUF* [[[$end_driver getInst] getMaster] getName]]} {
            set end_pin [[$end_driver getInst] findITerm A]
        }

        set previous $start
        foreach inst $order {
            set data [expr {[$inst findITerm SI] ne "NULL" ? "SI" : "D"}]
            set pin [$inst findITerm $data]
            if {[$pin getNet] ne "NULL"} { lappend vacated [$pin getNet] }
            $pin disconnect
            $pin connect $previous
            set previous [[$inst findITerm [expr {$data eq "SI" ? "QN" : "Q"}]] getNet]
            if {$data eq "SI"} {
                puts $file "$chain [dict get $flops $inst] [$inst getName]"
            } else {
                puts $file "$chain lockup [$inst getName]"
            }
        }
        if {$end_pin ne ""} {
            lappend vacated [$end_pin getNet]
            $end_pin disconnect
            $end_pin connect $previous
        } else {
            $scan_out connect $previous
        }
    }
    close $file
    set removed [scan_sweep [lsort -unique $vacated]]
    return [list links_in_leaf_before [lindex $leaf_links 0] after [lindex $leaf_links 1] buffers_removed $removed]
}

# stitched order within a run, grouped by leaf net in order of first appearance,
# with a synchronizer pair kept as one unit
proc scan_leaf_order {run follower target} {
    set groups {}
    set arrivals {}
    for {set index 0} {$index < [llength $run]} {incr index} {
        set inst [lindex $run $index]
        set unit [list $inst]
        if {[dict exists $follower $inst] && [lindex $run $index+1] eq [dict get $follower $inst]} {
            lappend unit [lindex $run [incr index]]
        }
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {![dict exists $groups $leaf]} {
            dict set arrivals $leaf [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        }
        dict lappend groups $leaf {*}$unit
    }

    # the run's ends on the leaves nearest the target
    set ranked [lsort -real -index 1 [lmap {leaf arrival} $arrivals { list $leaf [expr {abs($arrival - $target)}] }]]
    set first [lindex $ranked 0 0]
    set last [lindex $ranked 1 0]
    set order [dict get $groups $first]
    dict for {leaf members} $groups {
        if {$leaf ni [list $first $last]} { lappend order {*}$members }
    }
    if {$last ne ""} { lappend order {*}[dict get $groups $last] }
    return $order
}

proc scan_leaf_links {order} {
    set count 0
    set previous ""
    foreach inst $order {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$leaf eq $previous} { incr count }
        set previous $leaf
    }
    return $count
}

# buffers and inverters left without loads by the new links, traced back from
# the nets that the scan inputs left
proc scan_sweep {nets} {
    set removed 0
    set destroyed {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $destroyed $net] || [llength [$net getBTerms]] > 0} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads > 0} continue
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} continue
        set inst [$driver getInst]
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        dict set destroyed $net 1
        incr removed
        if {$input ne "NULL"} { lappend nets $input }
    }
    return $removed
}
