# Writes the outline, cells, macros, M7 straps and pins of a database as boxes in um
read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $::env(IMAGE_BOXES) w]
proc emit {kind box} {
    global handle dbu
    puts $handle [format "%s %.3f %.3f %.3f %.3f" $kind [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
emit die [$block getDieArea]

# cells named in IMAGE_HIGHLIGHT, one a line, are drawn apart
set highlight [dict create]
if {[info exists ::env(IMAGE_HIGHLIGHT)] && $::env(IMAGE_HIGHLIGHT) ne ""} {
    set list [open $::env(IMAGE_HIGHLIGHT)]
    foreach name [split [string trim [read $list]] \n] { dict set highlight $name 1 }
    close $list
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $highlight [$inst getName]]} {
        emit new [$inst getBBox]
        dict unset highlight [$inst getName]
    } elseif {[$master isBlock]} {
        emit macro [$inst getBBox]
    } elseif {[string match TAPCELL* [$master getName]]} {
        emit tap [$inst getBBox]
    } elseif {[string match SDFH* [$master getName]] || [string match DLL* [$master getName]]} {
        emit flop [$inst getBBox]
    } else {
        emit cell [$inst getBBox]
    }
}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} { emit strap $wire }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { if {[$bterm getSigType] ni {POWER GROUND}} { emit pin $box } }
    }
}
close $handle
if {[dict size $highlight]} { error "no cell named [lindex [dict keys $highlight] 0]" }
