# Hand-off views of the block, one view (and one corner or mode) a session
source [file dirname [info script]]/setup.tcl

set design jiangxi_cal
set written {}

# Views may run side by side, so the manifest is rewritten under a lock file.
# An empty entry drops the file's line.
proc update_manifest {name entry} {
    set manifest $::view_dir/manifest.txt
    set lock $manifest.lock
    for {set tries 0} {[catch {close [open $lock {WRONLY CREAT EXCL}]}]} {incr tries} {
        if {$tries == 300} {
            puts "views: FAIL $lock has been held for a minute; remove it if no view is running"
            exit 1
        }
        after 200
    }
    set lines {}
    if {[file exists $manifest]} {
        set handle [open $manifest]
        foreach line [split [read $handle] \n] {
            if {$line ne "" && [lindex $line 0] ne $name} { lappend lines $line }
        }
        close $handle
    }
    if {$entry ne ""} { lappend lines $entry }
    set handle [open $manifest.new w]
    puts $handle [join [lsort $lines] \n]
    close $handle
    file rename -force $manifest.new $manifest
    file delete $lock
}

proc record {path corner} {
    set entry [format "%-26s %11d  %s  %s" [file tail $path] [file size $path] $::database $corner]
    update_manifest [file tail $path] $entry
    puts "views: $entry"
}

# A failed view is renamed to NAME.failed and leaves the manifest, so make
# never takes it as built.
proc fail {message} {
    foreach path $::written {
        if {[file exists $path]} { file rename -force $path $path.failed }
        update_manifest [file tail $path] ""
    }
    puts "views: FAIL $message"
    exit 1
}

proc require {name {allowed {}}} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    if {[llength $allowed] && $::env($name) ni $allowed} { fail "$name must be one of: [join $allowed {, }]" }
    return $::env($name)
}

set view_dir [require VIEW_DIR]
file mkdir $view_dir
set view [require VIEW {lef liberty spef netlist sdc}]
set database [require DB]
if {![file isfile $database]} { fail "DB names no file: $database" }

proc header {path text} {
    set input [open $path]
    set output [open $path.new w]
    puts $output $text
    fcopy $input $output
    close $input
    close $output
    file rename -force $path.new $path
}

# cell views of one corner
# With both corners loaded, the FF model takes the SS clock-to-output and hides
# hold misses at the top, and load_views always loads both.
proc load_corner {corner} {
    global tech_lef cell_lefs macro_lefs macro_libs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    define_corners $corner
    foreach vt {LVT RVT SLVT} {
        foreach lib [cell_libs $vt [string toupper $corner]] { read_liberty -corner $corner $lib }
    }
    foreach lib $macro_libs { read_liberty -corner $corner $lib }
}

# {nets without wires, signal nets with two pins or more}
proc open_nets {} {
    set open 0
    set total 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        incr total
        if {[$net getWire] eq "NULL"} { incr open }
    }
    return [list $open $total]
}

# A routed block takes the SPEF of the spef view, read before the SDC as sign-off
# does. A placed one gets the flow's placement estimate, which needs the clocks
# of the SDC first. Returns where the parasitics came from.
proc parasitics {corners sdc} {
    global view_dir design database platform_dir
    lassign [open_nets] open total
    if {$open == 0} {
        foreach corner $corners {
            set spef $view_dir/${design}_$corner.spef
            if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
                fail "$spef is missing or older than $database; write the spef view of $corner first"
            }
            read_spef -corner $corner $spef
        }
        read_sdc $sdc
        return "extracted, [join [lmap corner $corners { string cat ${design}_$corner.spef }] { and }]"
    }
    if {$open < $total} { fail "$database is partly routed: $open of $total signal nets have no wires" }
    read_sdc $sdc
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    return "placement estimate, the database is not routed"
}

proc um {value} { return [format %g [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]] }
proc box_um {box} { return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] um" }

# ports as {name direction type}, direction in lower case
proc block_ports {} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        lappend ports [list [$bterm getName] [string tolower [$bterm getIoType]] [$bterm getSigType]]
    }
    return $ports
}

switch $view {
    lef {
        read_db $database
        set block [ord::get_db_block]
        set path $view_dir/$design.lef
        lappend written $path
        write_abstract_lef -bloat_occupied_layers $path
        header $path "# Generated by flow/views.tcl from $database"

        # read back as a library of its own
        read_lef -library $path
        set library [[ord::get_db] findLib [file rootname [file tail $path]]]
        if {$library eq "NULL"} { fail "$path could not be read back" }
        set master [$library findMaster $design]
        if {$master eq "NULL"} { fail "$path has no MACRO $design" }
        set die [$block getDieArea]
        set width [$master getWidth]
        set height [$master getHeight]
        if {$width != [$die dx] || $height != [$die dy]} {
            fail "$path: SIZE [um $width] x [um $height] um, the die [um [$die dx]] x [um [$die dy]] um"
        }
        set problems {}
        foreach port [block_ports] {
            lassign $port name direction type
            set mterm [$master findMTerm $name]
            if {$mterm eq "NULL"} { lappend problems "no PIN $name"; continue }
            if {[string tolower [$mterm getIoType]] ne $direction} { lappend problems "$name is [$mterm getIoType]" }
            set layers [expr {$type in {POWER GROUND} ? {M7} : {M4 M5}}]
            set shapes 0
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    incr shapes
                    set layer [[$box getTechLayer] getName]
                    if {$layer ni $layers} { lappend problems "$name has a shape on $layer" }
                    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height} {
                        lappend problems "$name reaches outside the outline ([box_um $box])"
                    } elseif {$type ni {POWER GROUND} && [$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < $width && [$box yMax] < $height} {
                        lappend problems "$name is off the edge ([box_um $box])"
                    }
                }
            }
            if {$shapes == 0} { lappend problems "$name has no shape" }
        }
        set pins [llength [$master getMTerms]]
        if {$pins != [llength [block_ports]]} { lappend problems "$pins PINs for [llength [block_ports]] ports" }
        set obstructions {}
        foreach box [$master getObstructions] {
            set layer [[$box getTechLayer] getName]
            lappend obstructions $layer
            if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height} {
                lappend problems "obstruction on $layer reaches outside the outline ([box_um $box])"
            }
        }
        foreach layer {M1 M2 M3 M4 M5 M6 M7} {
            if {$layer ni $obstructions} { lappend problems "no obstruction on $layer" }
        }
        if {[llength $problems]} { fail "$path: [llength $problems] problems: [join [lrange $problems 0 9] {; }]" }
        puts "views: $path holds MACRO $design ([um $width] x [um $height] um), $pins PINs, obstructions on [join [lsort -unique $obstructions] { }]"
        record $path -
    }

    netlist {
        read_db $database
        set block [ord::get_db_block]

        # Physical-only cells (taps, fill, decaps) have no signal pin.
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
        set counts {}
        foreach inst [$block getInsts] { dict incr counts [[$inst getMaster] getName] }

        set plain $view_dir/$design.v
        set full $view_dir/${design}_phys.v
        lappend written $plain $full
        write_verilog -remove_cells $physical $plain
        write_verilog -include_pwr_gnd $full
        header $plain "// Generated by flow/views.tcl from $database, without physical-only cells"
        header $full "// Generated by flow/views.tcl from $database, every cell with its supply pins"

        # instances by master and the module's ports, against the database
        foreach path [list $plain $full] {
            set found {}
            set declared {}
            set handle [open $path]
            while {[gets $handle line] >= 0} {
                if {[regexp {^ (input|output|inout) (?:\[(\d+):(\d+)\] )?(\S+);$} $line -> direction msb lsb name]} {
                    if {$msb eq ""} {
                        lappend declared [list $name $direction]
                    } else {
                        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                            lappend declared [list "$name\[$bit\]" $direction]
                        }
                    }
                } elseif {[regexp {^ ([A-Za-z_]\w*) (\\\S+ |\S+) \(} $line -> master]} {
                    if {$master ne "wire"} { dict incr found $master }
                }
            }
            close $handle
            set problems {}
            dict for {master count} $counts {
                set expected [expr {$path eq $plain && $master in $physical ? 0 : $count}]
                set seen [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
                if {$seen != $expected} { lappend problems "$master $seen of $expected" }
            }
            dict for {master count} $found {
                if {![dict exists $counts $master]} { lappend problems "$master is not in the database" }
            }
            set ports {}
            foreach port [block_ports] {
                lassign $port name direction type
                if {$path eq $plain && $type in {POWER GROUND}} continue
                lappend ports [list $name $direction]
            }
            if {[lsort $ports] ne [lsort $declared]} {
                fail "$path: module ports differ from the block's: [llength $declared] declared, [llength $ports] in the database"
            }
            if {[llength $problems]} { fail "$path: instances by master differ: [join [lrange $problems 0 9] {; }]" }
            puts "views: $path holds [tcl::mathop::+ 0 {*}[dict values $found]] instances of [dict size $found] masters and [llength $declared] ports"
            record $path -
        }
    }

    spef {
        set corner [require CORNER {ss ff}]
        load_corner $corner
        read_db $database
        lassign [open_nets] open total
        if {$open > 0} { fail "spef needs a routed database: $open of $total signal nets in $database have no wires" }

        # The kit's technology LEF gives the cuts no resistance, so they take
        # the figures of the platform's setRC.tcl (kilohm there, ohm in the database).
        set handle [open $platform_dir/setRC.tcl]
        set cuts [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)$} [read $handle]]
        close $handle
        if {[llength $cuts] < 21} { fail "$platform_dir/setRC.tcl gives [expr {[llength $cuts] / 3}] cut resistances, expected V1 to V7 at least" }
        foreach {- layer kilohm} $cuts {
            [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohm * 1000.0}]
        }

        # The rules hold one process corner, so both corners get the same extraction.
        set path $view_dir/${design}_$corner.spef
        lappend written $path
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $path
        file delete $design.totCap
        header $path "// Generated by flow/views.tcl from $database at $corner with $platform_dir/rcx_patterns.rules"

        # read back: every net with a load annotated
        read_spef $path
        set annotation $report_dir/views_annotation_$corner.txt
        report_parasitic_annotation -report_unannotated > $annotation
        set handle [open $annotation]
        set report [read $handle]
        close $handle
        if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n} $report -> count listed partly]} {
            fail "$annotation is not the annotation report expected"
        }
        # The tree's dummy loads (clkload*) drive no net, so they have nothing to annotate.
        set floating 0
        set missing {}
        foreach name [split $listed \n] {
            set name [string trim $name]
            if {$name eq ""} continue
            set pin [sta::find_pin $name]
            if {$pin eq "NULL"} { fail "unknown pin $name in $annotation" }
            if {[$pin net] eq "NULL"} { incr floating } else { lappend missing $name }
        }
        if {$floating + [llength $missing] != $count} { fail "$annotation lists [expr {$floating + [llength $missing]}] of $count drivers" }
        if {[llength $missing] || $partly} {
            fail "$path leaves [llength $missing] drivers unannotated and $partly partly ($annotation)"
        }
        set handle [open $path]
        set nets [llength [regexp -all -inline -line {^\*D_NET } [read $handle]]]
        close $handle
        puts "views: $path holds $nets nets, every driver annotated but $floating that drive no net"
        record $path $corner
    }

    liberty {
        set corner [require CORNER {ss ff}]
        load_corner $corner
        read_db $database
        set ::clock_tree_built 1

        # The model counts the inputs' driving cell into every arc, clk_cal's insertion
        # too (about 100 ps at SS), so it is written from a copy of the functional
        # SDC without it.
        set source $::env(SDC_FUNC)
        set sdc $view_dir/${design}_func_undriven.sdc
        set handle [open $source]
        set lines [split [read $handle] \n]
        close $handle
        set removed [lsearch -all -regexp $lines {^\s*set_driving_cell\M}]
        foreach index $removed {
            if {[string index [lindex $lines $index] end] eq "\\"} { fail "$source continues set_driving_cell on the next line" }
        }
        set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
        if {[lsearch -regexp $kept {set_driving_cell}] >= 0} { fail "$source names set_driving_cell where no line of its own starts with it" }
        # Both corners may write it at once, so it is replaced by a rename.
        set handle [open $sdc.[pid] w]
        puts $handle "# Generated by flow/views.tcl from $source without set_driving_cell, for the timing models"
        puts -nonewline $handle [join $kept \n]
        close $handle
        file rename -force $sdc.[pid] $sdc

        set source_of_parasitics [parasitics $corner $sdc]
        set path $view_dir/${design}_$corner.lib
        lappend written $path
        write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $path

        # The model writes the supplies as plain inputs. They become pg_pins on
        # the kit's voltage map, as in the cell libraries.
        set handle [open $path]
        set text [read $handle]
        close $handle
        if {![regexp -line {^\s*nom_voltage\s*:\s*([\d.]+)\s*;} $text line voltage]} { fail "$path gives no nom_voltage" }
        set map {}
        foreach port [block_ports] {
            lassign $port name direction type
            if {$type ni {POWER GROUND}} continue
            set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
            append map "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0}]);\n"
            set pattern "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0.\]+;\\s*\\}"
            set replacement "pg_pin(\"$name\") {\n      pg_type : $pg_type;\n      voltage_name : \"$name\";\n    }"
            if {[regsub $pattern $text $replacement text] != 1} { fail "$path: supply $name is not the plain input that the model writes" }
        }
        regsub -line {^\s*nom_voltage\s*:.*$} $text "&\n$map" text
        set note "Generated by flow/views.tcl from $database at $corner with [file tail $sdc], which is $source without set_driving_cell. Parasitics: $source_of_parasitics."
        if {[regsub {comment\s*:\s*"";} $text "comment : \"$note\";" text] != 1} { fail "$path has no empty comment attribute to fill" }
        set handle [open $path w]
        puts -nonewline $handle "/* $note */\n$text"
        close $handle

        # read back under another library name, since the session already holds this one
        set copy $view_dir/${design}_$corner.readback.lib
        set handle [open $copy w]
        puts -nonewline $handle [regsub {library \(\S+\)} $text "library (readback)"]
        close $handle
        read_liberty $copy
        file delete $copy
        set library [sta::find_liberty readback]
        if {$library eq "NULL"} { fail "$path could not be read back" }
        set cell [$library find_liberty_cell $design]
        if {$cell eq "NULL"} { fail "$path has no cell($design)" }
        set roles {}
        foreach arc_set [$cell timing_arc_sets] {
            dict set roles [[$arc_set to] name] [$arc_set role] 1
        }
        set clocks {}
        foreach clock [all_clocks] {
            foreach pin [get_property $clock sources] { lappend clocks [get_full_name $pin] }
        }

        # A port without the arcs it should have passes only where the session
        # itself finds no such path either (scan_en held, resets without hold).
        set problems {}
        set pins 0
        foreach port [block_ports] {
            lassign $port name direction type
            set lib_port [$cell find_liberty_port $name]
            if {$lib_port eq "NULL"} { lappend problems "no pin $name"; continue }
            if {$type in {POWER GROUND}} {
                if {![$lib_port is_pwr_gnd]} { lappend problems "$name is no pg_pin" }
                continue
            }
            incr pins
            if {[sta::liberty_port_direction $lib_port] ne $direction} { lappend problems "$name is [sta::liberty_port_direction $lib_port]" }
            set found [expr {[dict exists $roles $name] ? [dict keys [dict get $roles $name]] : {}}]
            if {$name in $clocks} {
                set expected {{min clock tree path} {max clock tree path}}
            } elseif {$direction eq "output"} {
                set expected {{Reg Clk to Q}}
            } else {
                set expected {setup hold}
            }
            foreach role $expected {
                if {$role in $found} continue
                set side [expr {$role in {hold {min clock tree path}} ? "min" : "max"}]
                set ends [expr {$direction eq "output" ? "-to" : "-from"}]
                if {[llength [find_timing_paths $ends [get_ports $name] -path_delay $side]]} {
                    lappend problems "no $role arc at $name"
                }
            }
        }
        if {[llength $problems]} { fail "$path: [llength $problems] problems: [join [lrange $problems 0 9] {; }]" }
        puts "views: $path holds cell($design) with $pins pins and [llength [$cell timing_arc_sets]] arc sets"
        record $path $corner
    }

    sdc {
        set mode [require MODE {func shift}]
        load_views
        read_db $database
        set ::clock_tree_built 1
        set source $::env([string toupper SDC_$mode])
        parasitics {ss ff} $source
        set path $view_dir/${design}_$mode.sdc
        lappend written $path
        write_sdc -no_timestamp $path
        header $path "# Generated by flow/views.tcl from $source on $database, after the clock tree"

        # every command known, every clock and port constrained as in the session
        set handle [open $path]
        set text [string map [list "\\\n" " "] [read $handle]]
        close $handle
        set known {current_design create_clock set_clock_uncertainty set_propagated_clock set_input_delay set_output_delay
            set_case_analysis set_driving_cell set_load set_max_fanout set_timing_derate set_max_delay set_false_path}
        set problems {}
        set counts {}
        set delays {}
        set held {}
        set bounded {}
        set ports [dict create {*}[concat {*}[lmap port [block_ports] { lrange $port 0 1 }]]]
        foreach line [split $text \n] {
            set line [string trim $line]
            if {$line eq "" || [string index $line 0] eq "#"} continue
            set command [lindex [split $line] 0]
            if {$command ni $known} { lappend problems "unexpected line: [string range $line 0 59]"; continue }
            dict incr counts $command
            set names {}
            foreach {- group} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] { lappend names {*}$group }
            foreach name $names {
                if {![dict exists $ports $name]} { lappend problems "$command names $name, which is no port" }
            }
            switch $command {
                set_input_delay - set_output_delay {
                    if {![regexp { -(min|max) } $line -> side]} { lappend problems "$command without -min or -max: [string range $line 0 59]" }
                    if {![string match "* -reference_pin *" $line]} { lappend problems "$command on $names has no reference pin" }
                    foreach name $names { dict set delays $name $side 1 }
                }
                set_case_analysis { lappend held {*}$names }
                set_max_delay { lappend bounded {*}$names }
            }
        }
        set clocks {}
        foreach clock [all_clocks] {
            set name [get_name $clock]
            set period [format %.4f [get_property $clock period]]
            if {![string match "*create_clock -name $name -period $period *" $text]} { lappend problems "no create_clock $name at $period" }
            if {![string match "*set_propagated_clock \\\[get_clocks \{$name\}\\\]*" $text]} { lappend problems "$name is not propagated" }
            foreach pin [get_property $clock sources] { lappend clocks [get_full_name $pin] }
        }
        dict for {name direction} $ports {
            if {$direction eq "inout" || $name in $clocks || $name in $held || $name in $bounded} continue
            foreach side {min max} {
                if {![dict exists $delays $name $side]} { lappend problems "$name has no -$side $direction delay" }
            }
        }
        set handle [open $source]
        set source_text [read $handle]
        close $handle
        foreach command {create_clock set_case_analysis set_max_delay set_false_path} {
            set expected [regexp -all -line "^\\s*$command\\M" $source_text]
            set seen [expr {[dict exists $counts $command] ? [dict get $counts $command] : 0}]
            if {$seen != $expected} { lappend problems "$seen $command commands, $expected in $source" }
        }
        if {[llength $problems]} { fail "$path: [llength $problems] problems: [join [lrange $problems 0 9] {; }]" }
        puts "views: $path holds [llength [all_clocks]] clocks, [dict size $delays] ports with delays, [llength $held] held by case analysis"
        record $path -
    }
}
