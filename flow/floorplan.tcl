# Floorplan: outline from the synthesized area, macros along the data flow, pins by edge
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/pins.tcl

load_views
read_verilog $::env(SYNTH_NETLIST)
link_design jiangxi_cal
set_flow_dont_use

# ABC's buffers are left to repair
remove_buffers
set swapped [scan_swap]
puts "floorplan: $swapped flops swapped for scan flops"

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {int(round($value * $::dbu))}] }

# cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline
# The die is 2.5 times as wide as it is high and the core sits 1.08 um (four rows)
# inside it. At the first synthesis the cells came to 7,194 um2 once ABC's buffers
# were removed and the flops swapped for scan flops, and the macros to 10,666 um2.
# At 54% that asks for a core of 33,076 um2, and (2.5 h - 2.16)(h - 2.16) = 33,076
# gives h = 116.54 um, rounded up to 116.64 (a multiple of 0.108, which keeps the
# width on the 0.054 um site grid): a die of 291.60 x 116.64 um.
set margin 1.08
set die_height 116.64
set die_width [expr {2.5 * $die_height}]
set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, %.1f%% of a %.3f x %.3f um die's core" \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# macros by master, in instance-name order
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $found]
}
set references [macros_of fakeram7_2048x39]
set sum_banks [macros_of fakeram_256x64]
set fit_words [macros_of fakeram7_128x64]
if {[llength $references] != 2 || [llength $sum_banks] != 4 || [llength $fit_words] != 3} {
    error "floorplan: expected 2 references, 4 sum banks and 3 fit words"
}

# Puts a macro's lower-left corner near (x, y) and moves it by less than one
# track so that its pins sit on the M5 and M4 tracks, where the router reaches them.
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0]
set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0]
proc place_on_tracks {inst x y orient} {
    global m4_tracks m5_tracks
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    set pin [[$inst findITerm clk] getBBox]
    lassign $m5_tracks x_origin x_count x_step
    lassign $m4_tracks y_origin y_count y_step
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set shift_x [expr {($x_origin - $pin_x) % $x_step}]
    set shift_y [expr {($y_origin - $pin_y) % $y_step}]
    lassign [$inst getLocation] at_x at_y
    $inst setLocation [expr {$at_x + $shift_x}] [expr {$at_y + $shift_y}]
    $inst setPlacementStatus FIRM
}

# References lie along the flow against the south and north edges, address end at
# the west and read-data end at the east, pins facing the channel between them.
lassign $references ref_south ref_north
place_on_tracks $ref_south $core_x0 $core_y0 MYR90
set ref_height [um [[$ref_north getMaster] getWidth]]
set ref_length [um [[$ref_north getMaster] getHeight]]
place_on_tracks $ref_north $core_x0 [expr {$core_y1 - $ref_height - 0.048}] R90

# Fit words are stacked against the north-east corner, pins facing west.
# Abutted, a word's lowest pin (48 nm above its edge) left its wire 48 nm from the
# obstruction of the word below, under M4's 72 nm to wide metal (R08), so the
# words stand 0.54 um apart.
set fit_width [um [[[lindex $fit_words 0] getMaster] getWidth]]
set fit_height [um [[[lindex $fit_words 0] getMaster] getHeight]]
set fit_gap 0.54
set fit_x [expr {$core_x1 - $fit_width - 0.048}]
set row 1
foreach inst $fit_words {
    place_on_tracks $inst $fit_x [expr {$core_y1 - $row * $fit_height - ($row - 1) * $fit_gap - 0.048}] R0
    incr row
}

# Sum banks stand upright between the references and the fit words, two on each
# edge, pins facing west, with equal channels between them.
set bank_width [um [[[lindex $sum_banks 0] getMaster] getWidth]]
set bank_height [um [[[lindex $sum_banks 0] getMaster] getHeight]]
set span_x0 [expr {$core_x0 + $ref_length}]
set channel [expr {($fit_x - $span_x0 - 2 * $bank_width) / 3.0}]
puts [format "floorplan: %.2f um channels between the references, sum banks and fit words" $channel]
foreach inst $sum_banks slot {0 1 0 1} edge {south south north north} {
    set x [expr {$span_x0 + $channel + $slot * ($bank_width + $channel)}]
    set y [expr {$edge eq "south" ? $core_y0 : $core_y1 - $bank_height - 0.048}]
    place_on_tracks $inst $x $y R0
}

# rows, keep-outs and taps
# Rows are cut 2 um around each macro. Every row piece, short ones beside the
# macros too, gets a tap at both ends, and taps stand 25 um apart in a checkerboard.
set halo 2.0
tapcell -distance 25 -halo_width_x $halo -halo_width_y $halo \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

place_block_pins

# report
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_um2 [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set handle [open $report_dir/floorplan.txt w]
puts $handle [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts $handle [format "cells %.1f um2 after the scan swap, macros %.1f um2" $cell_area $macro_area]
puts $handle [format "utilization %.1f%% with taps" [expr {100.0 * $placed_area / $core_um2}]]
puts $handle [format "channel %.2f um" $channel]
foreach inst [concat $references $sum_banks $fit_words] {
    puts $handle [format "%-28s %-18s %-6s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] {*}[lrange [macro_box $inst] 0 1]]
}
close $handle
puts [read [set handle [open $report_dir/floorplan.txt]]][close $handle]

save_stage 02_floorplan
