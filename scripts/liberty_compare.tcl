# Port timing of the routed block as sign-off saw it (ROLE=signoff, in openroad)
# and as a chip sees it through the Liberty views (ROLE=model, in sta), with the
# signed-off drivers (CONTEXT=signed) or with ideal edges at the clock pins
# (CONTEXT=ideal), which leaves the model alone to differ
set role $::env(ROLE)
set corner $::env(CORNER)
set out $::env(OUT)
set context $::env(CONTEXT)
set design jiangxi_cal
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc fail {message} {
    puts "liberty_compare: FAIL $message"
    exit 1
}

proc read_text {path} {
    if {![file exists $path]} { fail "no file $path" }
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# The functional SDC, or a copy that drives every input but the clocks. The
# clock pins keep the signed-off driver's slew without its delay, because the
# views' clock arcs hold for that slew.
proc constraints {} {
    global context out corner
    if {$context eq "signed"} { return $::env(SDC_FUNC) }
    set text [read_text $::env(SDC_FUNC)]
    if {[regsub -line {^(set_driving_cell .*)\[all_inputs\]$} $text {\1[all_inputs -no_clocks]} text] != 1} {
        fail "$::env(SDC_FUNC) has no set_driving_cell on all inputs to take off the clocks"
    }
    set slews 0
    foreach line [split [read_text $out/signoff_signed_$corner.tsv] \n] {
        lassign [split $line \t] kind port edge side value
        if {$kind ne "slew"} continue
        append text "\nset_input_transition -$edge -$side $value \[get_ports {$port}\]"
        incr slews
    }
    if {$slews == 0} { fail "no clock pin slews in $out/signoff_signed_$corner.tsv" }
    set path $out/func_ideal_clocks.sdc
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
    return $path
}

# worst slack from or to each signal port, both sides
proc port_slacks {path ports} {
    set handle [open $path w]
    foreach port $ports {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        foreach side {max min} {
            set end [lindex [find_timing_paths [expr {$direction eq "input" ? "-from" : "-to"}] $port -path_delay $side] 0]
            if {$end eq ""} continue
            puts $handle "slack\t$name\t$side\t[format %.4f [sta::time_sta_ui [$end slack]]]\t[get_full_name [get_property $end endpoint]]"
        }
    }
    close $handle
}

switch $role {
    signoff {
        # Sign-off's session as its script reads: the committed SDC on the
        # final database with sign-off's extracted SPEF read first.
        set signoff $::env(SIGNOFF_OUT)
        set ::env(FLOW_DIR) [file dirname $::env(DB)]
        source flow/libraries.tcl
        read_lef $tech_lef
        foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
        foreach vt {LVT RVT SLVT} { foreach lib [cell_libs $vt $corner] { read_liberty $lib } }
        foreach lib $macro_libs { read_liberty $lib }
        read_db $::env(DB)
        set spef $signoff/parasitics/$corner.spef
        if {![file exists $spef]} { fail "no sign-off SPEF $spef" }
        read_spef $spef
        set ::clock_tree_built 1
        source [constraints]
        foreach clock [all_clocks] { set_propagated_clock $clock }
        read_spef $spef
        sta::worst_slack_cmd max

        # Every port row of sign-off's timing facts must come out the same here,
        # or nothing else in this session stands for sign-off.
        set facts $signoff/timing/func/$corner/sta.tsv
        set rows 0
        set worst 0.0
        foreach line [expr {$context eq "signed" ? [split [read_text $facts] \n] : {}}] {
            set fields [split $line \t]
            if {[lindex $fields 0] ne "slack"} continue
            lassign $fields - side role top slack end start
            set from_port [expr {[regexp {^(fft_|cfg_|scan_in|rst_)} $start] && ![string match */* $start]}]
            if {!$from_port && !$top} continue
            set pin [expr {$top ? [get_ports $end] : [get_pins $end]}]
            set found [lindex [find_timing_paths -to $pin -path_delay $side -group_path_count 10 -endpoint_path_count 1] 0]
            if {$found eq ""} { fail "no $side path to $end, which sign-off timed" }
            set ours [sta::time_sta_ui [$found slack]]
            set difference [expr {abs($ours - $slack * 1000.0)}]
            if {$difference > 0.05} {
                fail "$side slack at $end is [format %.3f $ours] ps here and [format %.3f [expr {$slack * 1000.0}]] ps in $facts"
            }
            set worst [expr {max($worst, $difference)}]
            incr rows
        }
        if {$context eq "signed" && $rows < 200} { fail "only $rows port rows in $facts" }

        set handle [open $out/signoff_${context}_$corner.tsv w]
        puts $handle "rows\t$rows\t[format %.4f $worst]"
        foreach key [array names ::clock_arrival::chosen] {
            lassign [split $key ,] clock label
            set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
            foreach side {max min} {
                dict for {found time} [::clock_arrival::edges $vertex rise $side] {
                    if {[lindex $found 0] ne $clock || [lindex $found 2] ne "rise"} continue
                    puts $handle "reference\t$clock\t$side\t[format %.4f [sta::time_sta_ui $time]]\t$label"
                }
            }
        }
        if {$context eq "signed"} {
            foreach clock [all_clocks] {
                set port [get_full_name [lindex [get_property $clock sources] 0]]
                set vertex [lindex [[sta::find_pin $port] vertices] 0]
                foreach edge {rise fall} {
                    foreach side {max min} {
                        puts $handle "slew\t$port\t$edge\t$side\t[format %.4f [sta::time_sta_ui [$vertex slew $edge $side]]]"
                    }
                }
            }
        }
        close $handle
        port_slacks $out/signoff_slacks_${context}_$corner.tsv [get_ports {fft_* est_* cfg_*}]
        if {$context eq "signed"} {
            puts "liberty_compare: $rows port rows of $facts reproduced within [format %.4f $worst] ps"
        } else {
            puts "liberty_compare: port slacks with ideal clock edges at $corner written"
        }
    }

    model {
        # The block as a cell of a chip, between the signed-off drivers and
        # loads, with the chip's derates applied to it as to any cell
        set corner_name [string tolower $corner]
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
        foreach master {fakeram7_2048x39 fakeram_256x64 fakeram7_128x64} { read_liberty $lib_dir/$master.lib }
        read_liberty -max $::env(VIEW_DIR)/${design}_$corner_name.lib
        read_liberty -min $::env(VIEW_DIR)/${design}_${corner_name}_min.lib

        # a top with the block's ports, from the netlist view
        set header [lindex [split [read_text $::env(VIEW_DIR)/$design.v] ";"] 0]
        if {![regexp "module $design \\((\[^)\]+)\\)" $header -> names]} { fail "no module $design in the netlist view" }
        set names [lmap name [split $names ,] { string trim $name }]
        set declarations [regexp -all -inline -line {^ (?:input|output) (?:\[\d+:\d+\] )?\S+;$} [read_text $::env(VIEW_DIR)/$design.v]]
        set top $out/top_$corner.v
        set handle [open $top w]
        puts $handle "module top ([join $names {, }]);"
        puts $handle [join $declarations \n]
        puts $handle " $design u_block ([join [lmap name $names { string cat .$name ($name) }] {, }]);"
        puts $handle "endmodule"
        close $handle
        read_verilog $top
        link_design top

        # Sign-off counts each budget from a register inside the block. Here
        # the budget counts from the clock's edge and moves by that register's
        # arrival at this corner, and the block's own clock pin, which the
        # SDC's helper would take for a register, is dropped as a reference.
        foreach line [split [read_text $out/signoff_${context}_$corner.tsv] \n] {
            lassign [split $line \t] kind clock side time
            if {$kind eq "reference"} { set ::reference($clock,$side) $time }
        }
        rename set_input_delay real_set_input_delay
        rename set_output_delay real_set_output_delay
        foreach {command sign} {set_input_delay 1 set_output_delay -1} {
            proc $command {args} [format {
                set at [lsearch $args -reference_pin]
                if {$at >= 0} { set args [lreplace $args $at [expr {$at + 1}]] }
                set clock [lindex $args [expr {[lsearch $args -clock] + 1}]]
                set side [expr {"-min" in $args ? "min" : "max"}]
                set at [lsearch -regexp $args {^-?[\d.]+$}]
                if {![info exists ::reference($clock,$side)]} { error "no reference arrival of $clock" }
                lset args $at [expr {[lindex $args $at] + %s * $::reference($clock,$side)}]
                real_%s {*}$args
            } $sign $command]
        }
        set ::clock_tree_built 1
        source [constraints]
        foreach clock [all_clocks] { set_propagated_clock $clock }
        port_slacks $out/model_slacks_${context}_$corner.tsv [get_ports {fft_* est_* cfg_*}]
        puts "liberty_compare: $context, model slacks of $corner written"
    }
}
