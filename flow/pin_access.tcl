# Pin access of the SRAMs: routes only the nets on macro pins of a placed database
#
# The rotated references have no stock precedent, so this routes their signal nets
# (and those of the other macros) alone, globally and in detail, and counts what
# stays open. Clock nets are left out, because the tree is not built yet.
source [file dirname [info script]]/setup.tcl

load_views
read_db $::env(PIN_ACCESS_DB)
set block [ord::get_db_block]

set kept {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set on_macro 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] ne "clk"} { set on_macro 1 }
    }
    if {$on_macro} { lappend kept $net } else { odb::dbNet_destroy $net }
}
puts "pin_access: [llength $kept] nets on macro pins kept"

set_routing_layers -signal M2-M7
global_route -allow_congestion
detailed_route -output_drc $report_dir/pin_access_drc.rpt -droute_end_iter 20

# every macro pin must end up under a wire
set open_pins {}
set routed 0
foreach net $kept {
    if {[$net getWire] eq "NULL"} {
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} { lappend open_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
        }
        continue
    }
    incr routed
}
set markers 0
if {[file exists $report_dir/pin_access_drc.rpt]} {
    set handle [open $report_dir/pin_access_drc.rpt]
    set markers [llength [regexp -all -inline {violation type} [read $handle]]]
    close $handle
}
set handle [open $report_dir/pin_access.txt w]
puts $handle "nets on macro pins: [llength $kept], with wires: $routed, macro pins without a wire: [llength $open_pins], DRC markers: $markers"
foreach pin [lrange $open_pins 0 20] { puts $handle "  open $pin" }
close $handle
puts [read [set handle [open $report_dir/pin_access.txt]]][close $handle]
