# DEF and Verilog netlist of one stage database, for the stage manifest
foreach name {DB DEF_OUT NETLIST_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "stage_manifest: $name is not set"
        exit 1
    }
}
if {![file isfile $::env(DB)]} {
    puts stderr "stage_manifest: no database $::env(DB)"
    exit 1
}

read_db $::env(DB)
write_def $::env(DEF_OUT)
write_verilog $::env(NETLIST_OUT)
