# Hand-off views of the routed block, one view (and one corner or mode) a session
source [file dirname [info script]]/setup.tcl

set design jiangxi_cal

proc require {name {allowed {}}} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "views: $name is not set" }
    if {[llength $allowed] && $::env($name) ni $allowed} { error "views: $name must be one of: [join $allowed {, }]" }
    return $::env($name)
}

set view [require VIEW {lef liberty spef netlist sdc}]
set database [require DB]
set view_dir [require VIEW_DIR]
file mkdir $view_dir
if {![file isfile $database]} { error "views: DB names no file: $database" }

# Every view is written as NAME.new and renamed once complete, so that a failed
# session never leaves a file that make takes as built.
proc publish {path text} {
    set input [open $path.new]
    set output [open $path.head w]
    puts $output $text
    fcopy $input $output
    close $input
    close $output
    file delete $path.new
    file rename -force $path.head $path
    puts "views: wrote $path ([file size $path] bytes)"
}

proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

proc write_text {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

# The kit's clock gates pass no rising edge in OpenSTA once scan_en holds
# their SE at 1, which leaves the gated registers out of the mean clock arrival
# in the shift mode. Their clock arcs are read from a run-time copy without the
# condition, as sign-off times them.
proc gate_libs {files} {
    set copies {}
    file mkdir $::flow_dir/views_liberty
    foreach file $files {
        if {![string match *_SEQ_* $file]} { lappend copies $file; continue }
        set copy $::flow_dir/views_liberty/[file tail $file]
        set text [read_text $file]
        set pattern {(timing \(\) \{\s*related_pin : "CLK";\s*sdf_cond : "[^"]*";\s*timing_sense : positive_unate;\s*timing_type : combinational_(?:rise|fall);\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
        if {[regsub -all $pattern $text {\1} text] == 0} { error "views: no conditional clock-gate arc in $file" }
        # sessions of one corner may run side by side
        write_text $copy.[pid] $text
        file rename -force $copy.[pid] $copy
        lappend copies $copy
    }
    return $copies
}

# Cell views of one corner. With both corners loaded, the FF model would take
# the SS clock-to-output and hide hold misses at the top.
proc load_corner {corner} {
    global tech_lef cell_lefs macro_lefs macro_libs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    define_corners $corner
    foreach vt {LVT RVT SLVT} {
        foreach lib [gate_libs [cell_libs $vt [string toupper $corner]]] { read_liberty -corner $corner $lib }
    }
    foreach lib $macro_libs { read_liberty -corner $corner $lib }
}

# the block's ports without its supplies
proc signal_ports {direction} {
    set block [ord::get_db_block]
    set ports {}
    foreach port [get_ports *] {
        set bterm [$block findBTerm [get_full_name $port]]
        if {$bterm eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
        if {[get_property $port direction] eq $direction} { lappend ports $port }
    }
    return $ports
}

# {CELL/PIN {max_transition X max_capacitance Y}} of the named cells, from the
# kit's Liberty files of a corner; a pin without its own limit takes the file's default
proc kit_pin_limits {corner cells} {
    set limits {}
    foreach vt {LVT RVT SLVT} {
        foreach file [cell_libs $vt $corner] {
            set handle [open $file rb]
            set data [read $handle]
            close $handle
            if {[string match *.gz $file]} { set data [zlib gunzip $data] }
            set default ""
            regexp {default_max_transition\s*:\s*([\d.]+)} $data -> default
            foreach cell $cells {
                set start [string first "cell ($cell)" $data]
                if {$start < 0} continue
                set end [string first "\n  cell (" $data [expr {$start + 1}]]
                set text [string range $data $start [expr {$end < 0 ? "end" : $end}]]
                foreach {match pin} [regexp -all -inline {\n\s*pin\s*\(\s*"?(\w+)"?\s*\)} $text] {
                    set from [string first $match $text]
                    set to [string first "\n    pin (" $text [expr {$from + 1}]]
                    set body [string range $text $from [expr {$to < 0 ? "end" : $to}]]
                    if {[regexp {max_transition\s*:\s*([\d.]+)} $body -> value] || [set value $default] ne ""} {
                        if {[regexp {direction\s*:\s*input} $body]} { dict set limits $cell/$pin max_transition $value }
                    }
                    if {[regexp {max_capacitance\s*:\s*([\d.]+)} $body -> value]} { dict set limits $cell/$pin max_capacitance $value }
                }
            }
        }
    }
    return $limits
}

proc read_parasitics {corner} {
    global view_dir design database
    set spef $view_dir/${design}_$corner.spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
        error "views: $spef is missing or older than $database; write the spef view of $corner first"
    }
    read_spef -corner $corner $spef
}

switch $view {
    lef {
        read_db $database
        set path $view_dir/$design.lef
        write_abstract_lef -bloat_occupied_layers $path.new
        publish $path "# Generated by flow/views.tcl from $database"
    }

    netlist {
        read_db $database

        # Taps, fill and decaps have no signal pin.
        set physical {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                set signal 0
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
                }
                if {!$signal} { lappend physical [$master getName] }
            }
        }
        set plain $view_dir/$design.v
        set full $view_dir/${design}_phys.v
        write_verilog -remove_cells $physical $plain.new
        write_verilog -include_pwr_gnd $full.new
        publish $plain "// Generated by flow/views.tcl from $database, without physical-only cells"
        publish $full "// Generated by flow/views.tcl from $database, every cell with its supply pins"
    }

    spef {
        set corner [require CORNER {ss ff}]
        load_corner $corner
        read_db $database

        # The kit's technology LEF gives the cuts no resistance, so they take
        # the figures of the platform's setRC.tcl (kilohm there, ohm in the database).
        set cuts [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)$} [read_text $platform_dir/setRC.tcl]]
        if {[llength $cuts] < 21} { error "views: $platform_dir/setRC.tcl gives [expr {[llength $cuts] / 3}] cut resistances, V1 to V7 expected" }
        foreach {- layer kilohm} $cuts {
            [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohm * 1000.0}]
        }

        # The rules hold one process corner, so SS and FF get the same extraction.
        set path $view_dir/${design}_$corner.spef
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $path.new
        file delete $design.totCap
        publish $path "// Generated by flow/views.tcl from $database for $corner with $platform_dir/rcx_patterns.rules, the same extraction for both corners"
    }

    sdc {
        set mode [require MODE {func shift}]
        set corner [require CORNER {ss ff}]
        load_corner $corner
        read_db $database
        read_parasitics $corner
        set ::clock_tree_built 1

        # One corner a session, as sign-off times it, so that each port budget
        # counts from the register that sign-off took for the mean clock arrival.
        set source $::env([string toupper SDC_$mode])
        read_sdc $source
        set path $view_dir/${design}_${mode}_$corner.sdc
        write_sdc -no_timestamp -digits 6 $path.new
        publish $path "# Generated by flow/views.tcl from $source on $database at $corner, after the clock tree"

        # The signed-off drivers' slews at the inputs, clocks included, for the timing model
        if {$mode eq "func"} {
            set lines {}
            foreach port [signal_ports input] {
                set name [get_full_name $port]
                set vertex [lindex [[sta::find_pin $name] vertices] 0]
                set slews {}
                foreach edge {rise fall} {
                    foreach side {max min} { lappend slews [format %.3f [sta::time_sta_ui [$vertex slew $edge $side]]] }
                }
                lappend lines "$name\t[join $slews \t]"
            }
            write_text $report_dir/views_port_slews_$corner.tsv "[join $lines \n]\n"
        }
    }

    liberty {
        set corner [require CORNER {ss ff}]
        load_corner $corner
        read_db $database
        read_parasitics $corner
        set ::clock_tree_built 1

        # The model would count the SDC's drivers into every arc (115 ps at
        # clk_cal at SS in R09) and its output loads twice, once in the arrival and again
        # along the load axis. So it is written from the functional SDC without
        # either, and every input gets the slew that the signed-off driver
        # gives it. The clock arcs are scalars, so they hold for one slew at the
        # clock pin, and an ideal edge there would leave out what the driver's
        # slew adds to the entry buffer (7 ps at clk_cal at SS in R12).
        set source $::env(SDC_FUNC)
        set lines [split [read_text $source] \n]
        foreach index [lsearch -all -regexp $lines {^\s*(set_driving_cell|set_load)\M}] {
            if {[string index [lindex $lines $index] end] eq "\\"} { error "views: $source continues a driver or load on the next line" }
        }
        set kept [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_load)\M}]
        if {[lsearch -regexp $kept {set_driving_cell|set_load}] >= 0} { error "views: $source sets a driver or load inside another command" }
        set slews $report_dir/views_port_slews_$corner.tsv
        if {![file exists $slews]} { error "views: $slews is missing; write the sdc view of func at $corner first" }
        lappend kept "" "# slews of the signed-off drivers, from the sdc view"
        foreach line [split [string trim [read_text $slews]] \n] {
            lassign [split $line \t] name rise_max rise_min fall_max fall_min
            foreach {edge side value} [list rise max $rise_max rise min $rise_min fall max $fall_max fall min $fall_min] {
                lappend kept "set_input_transition -$edge -$side $value \[get_ports {$name}\]"
            }
        }
        set model_sdc $report_dir/views_model_$corner.sdc
        write_text $model_sdc "# Generated by flow/views.tcl from $source without drivers and loads, for the timing models\n[join $kept \n]\n"
        read_sdc $model_sdc

        set path $view_dir/${design}_$corner.lib
        set early $view_dir/${design}_${corner}_min.lib
        write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $path.raw
        set text [read_text $path.raw]
        file delete $path.raw

        # The model's checks leave out the SDC's derates, and a derate at the
        # top never reaches a check arc. So every setup and hold value is taken
        # again from this session's paths, late data against the early clock
        # for setup and the other way round for hold.
        set clocks [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
        set checks {}
        foreach port [signal_ports input] {
            set name [get_full_name $port]
            if {$name in $clocks} continue
            foreach edge {rise fall} {
                foreach side {max min} {
                    foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
                        if {![$end is_check]} continue
                        set clock [get_name [$end target_clk]]
                        set start [sta::time_ui_sta [get_property [lindex [get_property $end points] 0] arrival]]
                        set data [expr {[$end data_arrival_time] - $start}]
                        set latency [$end target_clk_delay]
                        set margin [expr {$side eq "max" ? $data - $latency + [$end margin] : $latency - $data + [$end margin]}]
                        set key [list $name $clock [expr {$side eq "max" ? "setup_rising" : "hold_rising"}] $edge]
                        if {![dict exists $checks $key] || $margin > [dict get $checks $key]} { dict set checks $key $margin }
                    }
                }
            }
        }

        # Clock to output, nominal as the model writes it. The model holds the
        # max delay calculation only, whose pin loads and slews gave a rise at
        # est_valid 23 ps later than the min one at SS in R09, so the early view
        # takes its tables from a min pass over the same load axis.
        foreach side {early late} {
            foreach kind {cell_delay net_delay} { set_timing_derate -$side -$kind 1.0 }
            set_timing_derate -$side -cell_delay 1.0 [get_lib_cells [lmap master $macro_masters { string cat */ $master }]]
        }
        set loads {}
        foreach {- axis} [regexp -all -inline {index_1\("([^"]+)"\)} $text] {
            foreach load [split $axis ,] { lappend loads [string trim $load] }
        }
        set outputs [signal_ports output]
        set delays {}
        foreach load [lsort -unique -real $loads] {
            set_load $load $outputs
            foreach port $outputs {
                set name [get_full_name $port]
                set vertex [lindex [[sta::find_pin $name] vertices] 0]
                foreach edge {rise fall} {
                    foreach side {min max} {
                        foreach end [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 100] {
                            set clock [get_name [get_property $end startpoint_clock]]
                            if {$clock eq ""} continue
                            set delay [sta::time_sta_ui [$end data_arrival_time]]
                            set key [list $name $clock $edge $side $load]
                            set worse [expr {$side eq "max" ? "max" : "min"}]
                            if {[dict exists $delays $key]} { set delay [tcl::mathfunc::$worse $delay [dict get $delays $key]] }
                            dict set delays $key $delay
                            dict set delays [list $name $clock $edge $side $load slew] [sta::time_sta_ui [$vertex slew $edge $side]]
                        }
                    }
                }
            }
        }

        # Limits of the kit's cells next to each pin. An input's slew grows on
        # the wire to its first cells, so its limit is the pin slew at which the
        # worst of them reaches its own. The timer adds the
        # wire's slew to a ramp at the pin in a straight line, so two pin slews
        # fix it for each load.
        set ends {}
        foreach direction {input output} {
            foreach port [signal_ports $direction] {
                set name [get_full_name $port]
                set port_vertex [lindex [[sta::find_pin $name] vertices] 0]
                set iterator [expr {$direction eq "input" ? [$port_vertex out_edge_iterator] : [$port_vertex in_edge_iterator]}]
                while {[$iterator has_next]} {
                    set edge [$iterator next]
                    set pin [expr {$direction eq "input" ? [$edge to_pin] : [$edge from_pin]}]
                    if {[$pin is_top_level_port]} continue
                    set cell [[$pin instance] liberty_cell]
                    if {$cell eq "NULL"} continue
                    dict lappend ends $name [list [get_name $cell] [lindex [split [get_full_name $pin] /] end] [lindex [$pin vertices] 0] $port_vertex]
                }
                $iterator finish
                if {![dict exists $ends $name]} { error "views: $name reaches no cell with a Liberty view" }
            }
        }
        proc worst_slew {vertex} {
            return [tcl::mathfunc::max {*}[lmap edge {rise fall} { sta::time_sta_ui [$vertex slew $edge max] }]]
        }
        sta::worst_slack_cmd max
        set first {}
        dict for {name found} $ends {
            foreach end $found {
                lassign $end cell pin_name vertex port_vertex
                dict set first $vertex [list [worst_slew $port_vertex] [worst_slew $vertex]]
            }
        }
        set trial 320.0
        set_input_transition $trial [signal_ports input]
        sta::worst_slack_cmd max

        set cells [lsort -unique [lmap end [concat {*}[dict values $ends]] { lindex $end 0 }]]
        set limits [kit_pin_limits [string toupper $corner] $cells]
        set pin_limits {}
        dict for {name found} $ends {
            set worst ""
            foreach end $found {
                lassign $end cell pin_name vertex port_vertex
                set attribute [expr {[get_property [get_ports $name] direction] eq "input" ? "max_transition" : "max_capacitance"}]
                if {![dict exists $limits $cell/$pin_name $attribute]} { error "views: no $attribute for $cell/$pin_name in the kit's Liberty" }
                set limit [dict get $limits $cell/$pin_name $attribute]
                if {$attribute eq "max_transition"} {
                    lassign [dict get $first $vertex] pin_slew load_slew
                    set growth [expr {([worst_slew $vertex] - $load_slew) / ($trial - $pin_slew)}]
                    set limit [expr {max(0.0, $pin_slew + ($limit - $load_slew) / $growth)}]
                }
                if {$worst eq "" || $limit < $worst} { set worst $limit }
            }
            dict set pin_limits $name $worst
        }

        # The kit's input pins carry a capacitance range, and the flat timing
        # loads a driver with the low end in the min analysis (1.8 against
        # 2.4 fF at clk_cal), so each input gets the range of its net.
        set input_caps {}
        foreach port [signal_ports input] {
            set name [get_full_name $port]
            set net [get_nets -quiet $name]
            if {$net eq ""} { error "views: no net $name at the input of the same name" }
            set caps [lmap side {min max} { sta::capacitance_sta_ui [$net capacitance [sta::cmd_scene] $side] }]
            if {[lindex $caps 0] <= 0.0 || [lindex $caps 0] > [lindex $caps 1]} { error "views: $name has the capacitance range $caps" }
            dict set input_caps $name $caps
        }

        # Liberty text of both views
        set kinds {cell_rise cell_fall rise_transition fall_transition}
        foreach {file side} [list $path max $early min] {
            set out {}
            set rest $text
            set patched 0
            while {[regexp -indices {\n    pin\("([^"]+)"\) \{\n} $rest match name_range]} {
                set name [string range $rest {*}$name_range]
                append out [string range $rest 0 [lindex $match 1]]
                set rest [string range $rest [expr {[lindex $match 1] + 1}] end]
                regexp -indices {\n    \}(?=\n)} $rest close
                set body [string range $rest 0 [lindex $close 1]]
                set rest [string range $rest [expr {[lindex $close 1] + 1}] end]

                # setup and hold
                set timings [regexp -all -inline -indices {      timing\(\) \{\n.*?\n      \}\n} $body]
                foreach range [lreverse $timings] {
                    set group [string range $body {*}$range]
                    if {![regexp {related_pin : "(\w+)";\s*timing_type : (\w+);} $group -> clock role]} continue
                    if {$role in {setup_rising hold_rising}} {
                        foreach edge {rise fall} {
                            set key [list $name $clock $role $edge]
                            if {![regexp "${edge}_constraint\\(scalar\\)" $group]} continue
                            # resets have only a bounded delay, which the model keeps as written
                            if {![dict exists $checks $key]} {
                                if {[string match rst_* $name]} continue
                                error "views: no $role path at $name for its $edge arc"
                            }
                            set value [format %.5f [sta::time_sta_ui [dict get $checks $key]]]
                            regsub "(${edge}_constraint\\(scalar\\) \\x7b\\s*values\\(\")\[^\"\]+" $group "\\1$value" group
                            incr patched
                        }
                    } elseif {$role eq "rising_edge" && $side eq "min"} {
                        foreach kind $kinds {
                            if {![regexp "$kind\\(\\w+\\) \\x7b\\s*index_1\\(\"(\[^\"\]+)\"\\);\\s*values\\(\"\[^\"\]+\"\\)" $group table axis]} {
                                error "views: $name has no $kind table against the load"
                            }
                            set edge [expr {$kind in {cell_rise rise_transition} ? "rise" : "fall"}]
                            set values {}
                            foreach load [split $axis ,] {
                                set load [string trim $load]
                                set key [list $name $clock $edge min $load]
                                if {[string match *transition $kind]} { lappend key slew }
                                if {![dict exists $delays $key]} { error "views: no min path from $clock to $name at $load fF" }
                                lappend values [format %.5f [dict get $delays $key]]
                            }
                            set new [regsub {values\("[^"]+"\)} $table "values(\"[join $values ,]\")"]
                            set group [string map [list $table $new] $group]
                            incr patched
                        }
                    }
                    set body [string replace $body {*}$range $group]
                }

                # capacitance range, then limits, after the pin's capacitance
                if {[dict exists $input_caps $name]} {
                    set caps [join [lmap cap [dict get $input_caps $name] { format %.4f $cap }] {, }]
                    if {![regsub {(\n      capacitance : [\d.]+;)} $body "\\1\n      rise_capacitance_range ($caps);\n      fall_capacitance_range ($caps);" body]} {
                        error "views: $name has no capacitance to place its range after"
                    }
                }
                if {[dict exists $pin_limits $name]} {
                    set attribute [expr {[regexp {direction : input;} $body] ? "max_transition" : "max_capacitance"}]
                    set limit [dict get $pin_limits $name]
                    if {$attribute eq "max_capacitance"} {
                        regexp {capacitance : ([\d.]+);} $body -> internal
                        set limit [expr {$limit - $internal}]
                    }
                    if {![regsub {(\n      capacitance : [\d.]+;)} $body "\\1\n      $attribute : [format %.3f $limit];" body]} {
                        error "views: $name has no capacitance to place its limit after"
                    }
                }
                append out $body
            }
            append out $rest
            set model $out

            # The model writes the supplies as plain inputs. They become pg_pins
            # on the kit's voltage map, as in the cell libraries.
            if {![regexp -line {^\s*nom_voltage\s*:\s*([\d.]+)\s*;} $model line voltage]} { error "views: the model gives no nom_voltage" }
            set map {}
            foreach bterm [[ord::get_db_block] getBTerms] {
                set name [$bterm getName]
                set type [$bterm getSigType]
                if {$type ni {POWER GROUND}} continue
                set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
                append map "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0}]);\n"
                set pattern "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0.\]+;\\s*\\}"
                set replacement "pg_pin(\"$name\") {\n      pg_type : $pg_type;\n      voltage_name : \"$name\";\n    }"
                if {[regsub $pattern $model $replacement model] != 1} { error "views: supply $name is not the plain input that the model writes" }
            }
            regsub -line {^\s*nom_voltage\s*:.*$} $model "&\n$map" model

            set which [expr {$side eq "max" ? "max delay calculation, for setup and for the late analysis at the top" : "min delay calculation, for hold and for the early analysis at the top"}]
            set note "Generated by flow/views.tcl from $database at $corner, $which. Constraints: [file tail $model_sdc]. Parasitics: [file tail $view_dir]/${design}_$corner.spef. Delays are nominal, checks carry the SDC's derates."
            if {[regsub {comment\s*:\s*"";} $model "comment : \"$note\";" model] != 1} { error "views: the model has no empty comment attribute to fill" }
            if {$side eq "min"} { regsub {library \(\S+\)} $model "library (${design}_${corner}_min)" model }
            write_text $file.new $model
            publish $file "/* $note */"
            puts "views: $file: $patched arcs from this session, limits on [dict size $pin_limits] pins"
        }
    }
}
