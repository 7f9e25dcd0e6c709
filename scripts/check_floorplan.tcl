# Holds a placed database and the flow's settings to the floorplan and scan targets.
# openroad -exit -no_init scripts/check_floorplan.tcl, with CHECK_DB naming the database.

set failures 0
proc result {name ok detail} {
    global failures
    if {!$ok} { incr failures }
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "FAIL database          CHECK_DB is not set or names no file"
    exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc box_um {box} { return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] }

lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set edge_tolerance 0.1

# outline
set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
result aspect [expr {abs($aspect - 2.5) < 0.005}] [format "die %.3f x %.3f um, %.4f:1" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $aspect]

# macros by master
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        dict lappend macros [$master getName] $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# The floorplan starts at 54%; repair, buffers and the tree may add up to ten points.
result utilization [expr {$utilization >= 53.0 && $utilization <= 64.0}] [format "%.1f%% of the core (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]

foreach {master count} {fakeram7_2048x39 2 fakeram_256x64 4 fakeram7_128x64 3} {
    set found [expr {[dict exists $macros $master] ? [llength [dict get $macros $master]] : 0}]
    result "count $master" [expr {$found == $count}] "$found of $count"
}
if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}

proc pin_center {inst name} {
    lassign [box_um [[$inst findITerm $name] getBBox]] x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
proc by_y {insts} { return [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} $insts] }
proc by_x {insts} { return [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $insts] }
proc near {a b} { return [expr {abs($a - $b) < $::edge_tolerance}] }

# references along the south and north edges, pins facing the channel
lassign [by_y [dict get $macros fakeram7_2048x39]] south north
foreach inst [list $south $north] edge {south north} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lassign [pin_center $inst clk] clock_x clock_y
    lassign [pin_center $inst rd_out\[0\]] read_x read_y
    set rotated [expr {[$inst getOrient] in {R90 R270 MXR90 MYR90}}]
    set on_edge [expr {$edge eq "south" ? [near $y0 $core_y0] : [near $y1 $core_y1]}]
    set facing [expr {$edge eq "south" ? [near $clock_y $y1] && [near $read_y $y1] : [near $clock_y $y0] && [near $read_y $y0]}]
    set ok [expr {$rotated && $on_edge && $facing && $clock_x < $read_x && [near $x0 $core_x0]}]
    result "reference $edge" $ok [format "%s %s at (%.3f, %.3f), address end x %.1f, read end x %.1f" [$inst getName] [$inst getOrient] $x0 $y0 $clock_x $read_x]
}
set reference_east [um [[$south getBBox] xMax]]

# sum banks two per edge east of the references, fit words against the north-east corner
set banks [by_x [dict get $macros fakeram_256x64]]
set fits [by_y [dict get $macros fakeram7_128x64]]
set south_row {}
set north_row {}
foreach inst $banks {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lassign [pin_center $inst clk] clock_x -
    set upright [expr {[$inst getOrient] eq "R0"}]
    set west [near $clock_x $x0]
    if {[near $y0 $core_y0]} {
        lappend south_row $inst
    } elseif {[near $y1 $core_y1]} {
        lappend north_row $inst
    } else {
        set upright 0
    }
    result "sum bank" [expr {$upright && $west && $x0 > $reference_east}] [format "%s %s at (%.3f, %.3f)" [$inst getName] [$inst getOrient] $x0 $y0]
}
result "sum banks per edge" [expr {[llength $south_row] == 2 && [llength $north_row] == 2}] "[llength $south_row] south, [llength $north_row] north"

set top [expr {$core_y1}]
foreach inst [lreverse $fits] {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lassign [pin_center $inst clk] clock_x -
    set ok [expr {[$inst getOrient] eq "R0" && [near $x1 $core_x1] && [near $clock_x $x0] && abs($y1 - $top) < 1.0}]
    result "fit word" $ok [format "%s %s at (%.3f, %.3f)" [$inst getName] [$inst getOrient] $x0 $y0]
    set top $y0
}

# channels of 20 um or more along each edge
foreach row [list [concat $south [by_x $south_row]] [concat $north [by_x $north_row] [lindex $fits end]]] edge {south north} {
    set narrowest 1e9
    for {set i 1} {$i < [llength $row]} {incr i} {
        set gap [expr {[um [[[lindex $row $i] getBBox] xMin]] - [um [[[lindex $row [expr {$i - 1}]] getBBox] xMax]]}]
        set narrowest [expr {min($narrowest, $gap)}]
    }
    result "channels $edge" [expr {$narrowest >= 20.0}] [format "narrowest %.2f um" $narrowest]
}

# keep-outs: no cell within 2 um of a macro
set halo 1.99
set intruders 0
foreach inst $cells {
    if {![$inst isPlaced]} continue
    lassign [box_um [$inst getBBox]] cx0 cy0 cx1 cy1
    dict for {master insts} $macros {
        foreach macro $insts {
            lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
            if {$cx1 > $mx0 - $halo && $cx0 < $mx1 + $halo && $cy1 > $my0 - $halo && $cy0 < $my1 + $halo} {
                incr intruders
                if {$intruders <= 3} { puts "     [$inst getName] inside the keep-out of [$macro getName]" }
            }
        }
    }
}
result keep-outs [expr {$intruders == 0}] "$intruders cells within 2 um of a macro"

# pin sides
set misplaced {}
set north_x {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} { lappend misplaced "$name:unplaced"; continue }
    lassign [box_um [lindex [[lindex $pins 0] getBoxes] 0]] x0 y0 x1 y1
    if {[string match fft_* $name]} {
        set side [expr {[near $x0 $die_x0] ? "ok" : "not west"}]
    } elseif {[string match est_* $name]} {
        set side [expr {[near $x1 $die_x1] ? "ok" : "not east"}]
    } else {
        set side [expr {[near $y1 $die_y1] && $x0 > $reference_east ? "ok" : "not north of the span"}]
        dict set north_x $name [expr {($x0 + $x1) / 2}]
    }
    if {$side ne "ok"} { lappend misplaced "$name:$side" }
}
result "pin sides" [expr {[llength $misplaced] == 0}] "[llength $misplaced] misplaced [lrange $misplaced 0 4]"
set middle [expr {($reference_east + $die_x1) / 2}]
set span [expr {$die_x1 - $reference_east}]
foreach clock {clk_cal clk_cfg} {
    set x [expr {[dict exists $north_x $clock] ? [dict get $north_x $clock] : -1e9}]
    result "clock pin $clock" [expr {abs($x - $middle) <= 0.15 * $span}] [format "x %.2f um, middle of the north span %.2f um" $x $middle]
}

# scan chains from each scan_in to its scan_out
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}
# whether a net reaches a port net, through buffers
proc reaches_port {net port_net {depth 0}} {
    if {$net eq $port_net} { return 1 }
    if {$depth > 6} { return 0 }
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL" && [reaches_port [$output getNet] $port_net [expr {$depth + 1}]]} { return 1 }
    }
    return 0
}

# the next scan flop behind a net, through buffers and a lockup latch
proc next_in_chain {net {depth 0}} {
    if {$depth > 6} { return "" }
    foreach iterm [loads_of $net] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output ""
        if {[regexp {^(BUF|HB)} $master]} { set output [$inst findITerm Y] }
        if {[string match DLL* $master] && [[$iterm getMTerm] getName] eq "D"} { set output [$inst findITerm Q] }
        if {$output eq "" || [$output getNet] eq "NULL"} continue
        set found [next_in_chain [$output getNet] [expr {$depth + 1}]]
        if {$found ne ""} { return $found }
    }
    return ""
}
set lengths {}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || $out eq "NULL" || [$port getNet] eq "NULL"} { lappend lengths 0; continue }
    set net [$port getNet]
    set count 0
    set seen {}
    while {1} {
        set found [next_in_chain $net]
        if {$found eq "" || [dict exists $seen $found]} break
        dict set seen $found 1
        incr count
        set net [[$found findITerm QN] getNet]
        if {$net eq "NULL"} break
    }
    set reached [reaches_port $net [$out getNet]]
    lappend lengths [expr {$reached ? $count : -$count}]
    incr chained $count
}
set scan_flops 0
foreach inst $cells { if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops } }
set complete [expr {[llength [lsearch -all -integer -not -exact $lengths 0]] == 8 && [lsearch -glob $lengths -*] < 0}]
result "scan chains" [expr {$complete && $chained == $scan_flops}] "lengths $lengths, $chained of $scan_flops scan flops chained"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
result "scan balance" [expr {$longest > 0 && ($longest - $shortest) <= 0.1 * $longest}] "shortest $shortest, longest $longest"

# routing layers: nothing above M7 in the database or in the flow's settings
set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [expr {[$wire isVia] ? "" : [[$wire getTechLayer] getName]}]
            if {$layer in {M8 M9 Pad}} { lappend high "[$net getName]:$layer" }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] in {M8 M9 Pad}} { lappend high "[$net getName]:signal" }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] in {M8 M9 Pad}} { lappend high "[$bterm getName]:pin" }
        }
    }
}
set settings {}
foreach script [glob -nocomplain [file join [file dirname [info script]] .. flow *.tcl]] {
    set handle [open $script]
    foreach line [split [read $handle] \n] {
        if {[regexp {set_routing_layers.*-(signal|clock)\s+M\d+-(M\d+)} $line -> kind layer] && $layer ni {M2 M3 M4 M5 M6 M7}} {
            lappend settings "[file tail $script]:$kind:$layer"
        }
        if {[regexp {add_pdn_stripe.*-layer\s+(M8|M9)} $line -> layer]} { lappend settings "[file tail $script]:strap:$layer" }
    }
    close $handle
}
result "routing layers" [expr {[llength $high] == 0 && [llength $settings] == 0}] "[llength $high] shapes and [llength $settings] settings above M7 [lrange [concat $high $settings] 0 4]"

puts "check_floorplan: [expr {$failures ? "$failures failed" : "all passed"}]"
exit [expr {$failures ? 1 : 0}]
