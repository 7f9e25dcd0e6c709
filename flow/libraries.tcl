# ASAP7 views used by every stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set macro_masters {fakeram7_2048x39 fakeram_256x64 fakeram7_128x64}

# cell views by threshold voltage
set vt_tags {LVT L RVT R SLVT SL}
proc cell_libs {vt corner} {
    global lib_dir
    set files {}
    foreach {group date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 {}} {
        lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib$suffix
    }
    return $files
}

set cell_lefs {}
foreach {vt tag} $vt_tags {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
# The references are turned, so the flow reads a run-time copy of their abstract
# with via access at the pins (flow/reference_lef.py).
set reference_lef [file normalize $::env(FLOW_DIR)/macros/fakeram7_2048x39.lef]
set macro_lefs [list $reference_lef $lef_dir/fakeram_256x64.lef $lef_dir/fakeram7_128x64.lef]
set macro_libs [lmap master $macro_masters { string cat $lib_dir/$master.lib }]
