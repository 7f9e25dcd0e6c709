# Cell count, Vt mix, utilization and outline of a database, against the block's targets
# DB=build/flow/04_place.odb openroad -exit -no_init -threads 4 scripts/block_figures.tcl
# (with FLOW_DIR, REPORT_DIR and THREADS set as for the flow)

set failures 0
proc result {name ok detail} {
    global failures
    if {!$ok} { incr failures }
    puts [format "%-4s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}
proc give_up {name detail} {
    result $name 0 $detail
    puts "BLOCK FIGURES FAIL"
    exit 1
}

# limits file
set limits_file [file join [file dirname [info script]] .. signoff jiangxi_cal.limits.toml]
if {[info exists ::env(LIMITS)]} { set limits_file $::env(LIMITS) }
if {[catch {open $limits_file} handle]} { give_up limits "cannot read $limits_file" }
set table ""
set cells_ceiling ""
set unread_goals {}
set die_area_max ""
set goal ""
foreach line [split [read $handle] \n] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {[regexp {^\[+([^\]]+)\]+$} $line -> table]} {
        set goal ""
        continue
    }
    if {$table eq "" && [regexp {^cells\s*=\s*([0-9_]+)$} $line -> value]} {
        set cells_ceiling [string map {_ ""} $value]
    }
    # A goal on one of our figures must be compared here, so we stop on one we do not know.
    if {$table eq "goal" && [regexp {^figure\s*=\s*"([^"]+)"} $line -> goal]
        && $goal ne "die_area_um2" && [regexp -nocase {util|aspect|outline|die|core|slvt|vt_|cells} $goal]} {
        lappend unread_goals $goal
    }
    if {$goal eq "die_area_um2" && [regexp {^max\s*=\s*([0-9_.]+)$} $line -> value]} {
        set die_area_max [string map {_ ""} $value]
    }
    if {$goal eq "die_area_um2" && [regexp {^(min|value)\s*=} $line]} {
        lappend unread_goals "die_area_um2 ($line)"
    }
}
close $handle
if {$cells_ceiling eq ""} { give_up limits "no top-level 'cells' in $limits_file" }
if {[llength $unread_goals]} { give_up limits "goals not compared by this script: $unread_goals" }

# database
if {![info exists ::env(DB)] || ![file isfile $::env(DB)]} { give_up database "DB is not set or names no file" }
if {[catch {
    source [file join [file dirname [info script]] .. flow setup.tcl]
    load_views
    read_db $::env(DB)
} message]} {
    give_up database "cannot read $::env(DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} { give_up database "$::env(DB) holds no block" }
set dbu [$block getDbUnitsPerMicron]
puts "     database     $::env(DB), block [$block getName]"

# cells by kind
# Taps, decap and fill are left out of the cell count: they are placed by the
# flow for the rows and the grid, not by the logic.
set logic_cells 0
set unplaced 0
set slvt_cells 0
set left_out {tap 0 decap 0 fill 0}
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        incr macro_count
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set type [$master getType]
    if {$type eq "CORE_SPACER" || [string match FILLER* $name]} {
        dict incr left_out fill
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
        dict incr left_out tap
    } elseif {[string match DECAP* $name]} {
        dict incr left_out decap
    } elseif {![$inst isPlaced]} {
        incr unplaced
    } else {
        incr logic_cells
        if {[string match *_ASAP7_75t_SL $name]} { incr slvt_cells }
    }
}

# placed cells, ceiling from the limits file
set excluded [format "taps %d, decap %d, fill %d left out" \
    [dict get $left_out tap] [dict get $left_out decap] [dict get $left_out fill]]
result cells [expr {$logic_cells > 0 && $unplaced == 0 && $logic_cells <= $cells_ceiling}] \
    [format "%d placed standard cells, %d unplaced (%s), ceiling %d (limits file, cells)" \
        $logic_cells $unplaced $excluded $cells_ceiling]

# SLVT share, at most 32% of cells (specification; not in the limits file)
set slvt_limit 32.0
if {$logic_cells == 0} {
    result slvt 0 "no placed cells to count"
} else {
    set slvt_pct [expr {100.0 * $slvt_cells / $logic_cells}]
    result slvt [expr {$slvt_pct <= $slvt_limit}] \
        [format "%d of %d cells (%.2f%%), at most %.0f%% (specification)" \
            $slvt_cells $logic_cells $slvt_pct $slvt_limit]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
foreach {var box} [list die $die core $core] {
    set ${var}_width [expr {double([$box dx]) / $dbu}]
    set ${var}_height [expr {double([$box dy]) / $dbu}]
}
if {$die_height <= 0 || $core_height <= 0} { give_up outline "die or core area is empty" }
set die_aspect [expr {$die_width / $die_height}]
set core_aspect [expr {$core_width / $core_height}]
set core_area [expr {$core_width * $core_height}]

# Utilization is the area of every standard cell but fill (taps and decap
# included), plus the macros, over the core area. The floorplan page gives 54% at
# the first floorplan. Repair, buffers and the clock tree add cells into the fixed
# core afterwards, so later stages may be up to ten points higher, the allowance
# that the floorplan check (check_floorplan.tcl) also takes.
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set start_pct 54.0
set growth_pct 10.0
result utilization [expr {$utilization >= $start_pct - 1.0 && $utilization <= $start_pct + $growth_pct}] \
    [format "%.2f%% (cells %.1f um2, %d macros %.1f um2, core %.1f um2), %.0f%% at the first floorplan (specification) and at most %.0f points more" \
        $utilization $cell_area $macro_count $macro_area $core_area $start_pct $growth_pct]

# 2.5:1, wide along the west-to-east flow (specification)
set aspect_target 2.5
set aspect_tolerance 0.005
result aspect [expr {abs($die_aspect - $aspect_target) <= $aspect_tolerance}] \
    [format "die %.4f:1, target %.1f:1 within %.3f (specification)" $die_aspect $aspect_target $aspect_tolerance]

# The outline joined the limits file at RTL freeze as a goal on the die area.
set die_area [expr {$die_width * $die_height}]
if {$die_area_max eq ""} {
    result die [expr {$die_width > $die_height}] \
        [format "%.3f x %.3f um, %.1f um2, wider west to east (no die area goal in the limits file)" \
            $die_width $die_height $die_area]
} else {
    result die [expr {$die_width > $die_height && $die_area <= $die_area_max}] \
        [format "%.3f x %.3f um, %.1f um2, at most %.0f um2 (limits file, goal die_area_um2), wider west to east" \
            $die_width $die_height $die_area $die_area_max]
}
set inside [expr {[$core xMin] >= [$die xMin] && [$core yMin] >= [$die yMin] && [$core xMax] <= [$die xMax] && [$core yMax] <= [$die yMax]}]
result core $inside \
    [format "%.3f x %.3f um, %.4f:1, inside the die by %.3f / %.3f um west / south (no size target)" \
        $core_width $core_height $core_aspect \
        [expr {double([$core xMin] - [$die xMin]) / $dbu}] [expr {double([$core yMin] - [$die yMin]) / $dbu}]]

puts "BLOCK FIGURES [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
