source flow/view_corners.tcl
set build $::env(BUILD)
set corner $::env(VIEW_CORNER)
set views $build/views
set_thread_count $::env(THREADS)

read_db $build/final/clary_bdm.odb

# parasitics of the corner
# the kit's own min, nom and max rules read 2.5 times the capacitance of its calibrated nominal rules on this chip,
# so only their spread (12% on capacitance, 2% on resistance) is applied to the calibrated extraction
set rc_factors {
    slow_1p08V_125C {1.02 1.12}
    typ_1p20V_25C {1.0 1.0}
    fast_1p32V_m40C {0.98 0.88}
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
lassign [dict get $rc_factors $corner] res_factor cap_factor
adjust_rc -res_factor $res_factor -cc_factor $cap_factor -gndc_factor $cap_factor
set spef $views/clary_bdm_$corner.spef
write_spef $spef

# the date line would make every build differ
set source [open $spef]
set text [read $source]
close $source
if {[regsub {\*DATE "[^"\n]*"} $text {*DATE ""} text] != 1} {
    error "no date line in clary_bdm_$corner.spef"
}
set target [open $spef w]
puts -nonewline $target $text
close $target
unset text

# timing model
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_sdc $build/objects/views/clary_bdm_func_model.sdc
read_spef $spef
set model $build/objects/views/clary_bdm_$corner.lib
write_timing_model -library_name clary_bdm_$corner -cell_name clary_bdm $model
set source [open $model]
set text [read $source]
close $source

# the writer gives each edge arc to an output both transitions, also one that no path makes (out_clk falling on the
# rising edge of in_clk), and a table without an arrival behind it sets a false generated clock latency at the
# board, so every such table is dropped
set clock_names {}
foreach clock [get_clocks *] {
    foreach source_pin [get_property $clock sources] {
        dict set clock_names [get_full_name $source_pin] [get_name $clock]
    }
}
set arrivals {}
foreach port [get_ports -filter "direction == output"] {
    utl::redirectStringBegin
    report_arrival $port
    set log [utl::redirectStringEnd]
    foreach {-> clock edge rise fall} [regexp -all -inline -line {^\((\S+) ([\^v])\) r (\S+) f (\S+)\s*$} $log] {
        dict set arrivals [get_full_name $port] $clock $edge [list rise [expr {$rise ne "---:---"}] fall [expr {$fall ne "---:---"}]]
    }
}
set groups {}
foreach range [regexp -all -indices -inline {timing\(\) \{(?:[^{}]|\{[^{}]*\})*\}} $text] {
    lassign $range start end
    set group [string range $text $start $end]
    if {[regexp {timing_type : (rising|falling)_edge;} $group -> edge_type]} {
        regexp {related_pin : "([^"]+)";} $group -> related
        regexp {.*pin\("([^"]+)"\)} [string range $text 0 $start] -> pin
        set edge [expr {$edge_type eq "rising" ? "^" : "v"}]
        if {![dict exists $clock_names $related] || ![dict exists $arrivals $pin [dict get $clock_names $related] $edge]} {
            error "clary_bdm_$corner model: no arrival at $pin from the $edge_type edge of $related"
        }
        set found [dict get $arrivals $pin [dict get $clock_names $related] $edge]
        set tables 0
        foreach transition {rise fall} {
            if {[dict get $found $transition]} {
                incr tables
                continue
            }
            foreach table [list cell_$transition ${transition}_transition] {
                if {[regsub "\n\\s*$table\\(\[^)\]*\\) \\{\[^\{\}\]*\\}" $group "" group] != 1} {
                    error "clary_bdm_$corner model: no $table to drop in the $edge_type arc of $pin"
                }
            }
            puts "dropped the $transition tables of the $edge_type arc from $related to $pin"
        }
        if {!$tables} {
            error "clary_bdm_$corner model: the $edge_type arc from $related to $pin has no arrival"
        }
    }
    lappend groups [list $start $end $group]
}

# the writer orders the arcs of a pin by where its clock edges lie in memory, so they are sorted to give the
# same file from every build
set kept ""
set position 0
set run {}
foreach entry [concat $groups {{-1 -1 {}}}] {
    lassign $entry start end group
    if {[llength $run] && ($start < 0 || ![string is space [string range $text [expr {[lindex $run end 1] + 1}] [expr {$start - 1}]]])} {
        set separator ""
        if {[llength $run] > 1} {
            set separator [string range $text [expr {[lindex $run 0 1] + 1}] [expr {[lindex $run 1 0] - 1}]]
        }
        append kept [string range $text $position [expr {[lindex $run 0 0] - 1}]]
        append kept [join [lsort [lmap member $run {lindex $member 2}]] $separator]
        set position [expr {[lindex $run end 1] + 1}]
        set run {}
    }
    if {$start >= 0} {
        lappend run $entry
    }
}
set text "$kept[string range $text $position end]"

# write_timing_model gives the supply ports as plain inputs, so they are made pg pins at the voltages of the
# corner's io library
set source [open [lindex [corner_libs $corner] 1]]
set pad_lib [read $source]
close $source
set voltage_maps {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set name [$bterm getName]
    if {![regexp "voltage_map \\(\\s*[string tolower $name]\\s*,\\s*(\[0-9.\]+)\\s*\\)" $pad_lib -> volts]} {
        error "no voltage for $name in the io library"
    }
    append voltage_maps "  voltage_map ($name, $volts);\n"
    set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    set pg_pin "    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }"
    if {[regsub "    pin\\(\"$name\"\\) \\{\[^\}\]*\\}" $text $pg_pin text] != 1} {
        error "supply pin $name not found in the timing model"
    }
}
if {[regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1$voltage_maps" text] != 1} {
    error "no nom_voltage in the timing model"
}
set target [open $views/clary_bdm_$corner.lib w]
puts $target "/* generated by make views (flow/view_timing.tcl) */"
puts -nonewline $target $text
close $target
