# Technology, cell views and corners for every OpenROAD stage
source [file dirname [info script]]/libraries.tcl

set flow_dir $::env(FLOW_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set_thread_count $::env(THREADS)

proc load_views {} {
    global tech_lef cell_lefs macro_lefs macro_libs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

    # SS for setup, FF for hold; the SRAMs have one typical view, used in both
    define_corners ss ff
    foreach {corner kit_corner} {ss SS ff FF} {
        foreach vt {LVT RVT SLVT} {
            foreach lib [cell_libs $vt $kit_corner] { read_liberty -corner $corner $lib }
        }
        foreach lib $macro_libs { read_liberty -corner $corner $lib }
    }
}

proc read_constraints {} {
    global platform_dir
    read_sdc $::env(SDC_FUNC)
    source $platform_dir/setRC.tcl

    # The kit estimates clock wires at 51 ohm/um; the tree is routed on M5, which has 19.
    set_wire_rc -clock -layer M5
}

# cells that no repair may choose
proc set_flow_dont_use {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL*}
}

proc save_stage {name} {
    global flow_dir
    write_db $flow_dir/$name.odb
}

# share of cells by threshold voltage, taps, decaps and fill aside
proc report_vt_mix {} {
    set counts {L 0 R 0 SL 0}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
            dict incr counts $vt
            incr total
        }
    }
    set line "cells $total:"
    dict for {vt count} $counts {
        append line [format " %s %d (%.1f%%)" ${vt}VT $count [expr {100.0 * $count / max(1, $total)}]]
    }
    return $line
}
