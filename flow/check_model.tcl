source flow/view_corners.tcl
set build $::env(BUILD)
if {[info exists ::env(VIEWS)]} {
    set views $::env(VIEWS)
} else {
    set views $build/views
}
set work $build/objects/check_model
set corners [dict keys $view_corners]
set groups {
    sample_inputs {input {in_i[*] in_q[*] in_valid}}
    soft_outputs {output {out_soft[*] out_valid}}
    spi_inputs {input {spi_cs_n spi_mosi}}
    spi_output {output spi_miso}
    tap_inputs {input {tms tdi}}
    tap_output {output tdo}
}

# setup and hold margins of the integration notes, by corner, to be taken off the slack that the models give
set margins {
    sample_inputs {slow_1p08V_125C {0.45 0.35} typ_1p20V_25C {0.30 0.20} fast_1p32V_m40C {0.25 0.15}}
    soft_outputs {slow_1p08V_125C {0.05 0.05} typ_1p20V_25C {0.05 0.05} fast_1p32V_m40C {0.05 0.05}}
    spi_inputs {slow_1p08V_125C {0.45 0.30} typ_1p20V_25C {0.30 0.20} fast_1p32V_m40C {0.25 0.15}}
    spi_output {slow_1p08V_125C {0.05 0.15} typ_1p20V_25C {0.05 0.10} fast_1p32V_m40C {0.05 0.10}}
    tap_inputs {slow_1p08V_125C {0.55 0.35} typ_1p20V_25C {0.35 0.20} fast_1p32V_m40C {0.25 0.15}}
    tap_output {slow_1p08V_125C {0.20 1.75} typ_1p20V_25C {0.20 1.20} fast_1p32V_m40C {0.15 0.85}}
}

# a model far more pessimistic than the chip fails too, since a false violation at the board is as much an error
set pessimism_bound 0.5

# worker, one side and one corner in the session
if {[info exists ::env(CHECK_MODEL_SIDE)]} {
    set side $::env(CHECK_MODEL_SIDE)
    set corner $::env(CHECK_MODEL_CORNER)
    if {$side eq "flat"} {
        foreach lib [corner_libs $corner] {
            read_liberty $lib
        }
        read_verilog $views/clary_bdm.v
        link_design clary_bdm
        read_spef $views/clary_bdm_$corner.spef
    } else {
        read_liberty [lindex [corner_libs $corner] 0]
        read_liberty $views/clary_bdm_$corner.lib
        read_verilog $work/clary_bdm_wrapper.v
        link_design clary_bdm_wrapper
    }
    set ::clock_tree_built 1
    read_sdc constraints/clary_bdm_func.sdc

    set target [open $work/${side}_$corner.txt w]
    dict for {group members} $groups {
        lassign $members direction patterns
        set key [expr {$direction eq "input" ? "from" : "to"}]
        foreach port [get_ports $patterns] {
            set name [get_full_name $port]
            set slacks {}
            foreach delay {max min} {
                foreach transition {rise fall} {
                    set slack none
                    foreach path_end [find_timing_paths -${transition}_$key $port -path_delay $delay -group_path_count 1] {
                        set value [get_property $path_end slack]
                        if {$slack eq "none" || $value < $slack} {
                            set slack $value
                        }
                    }
                    lappend slacks $slack
                }
            }
            puts $target "$group $name $slacks"
        }
    }
    close $target
    exit
}

file mkdir $work $build/reports

# wrapper with the ports of the timing netlist around the model
set source [open $views/clary_bdm.v]
set declarations {}
set names {}
while {[gets $source line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+);} $line -> direction range name]} {
        lappend declarations " $direction $range$name;"
        lappend names $name
    } elseif {[llength $names] && [regexp {^\s*\S+\s+\S+\s*\(} $line]} {
        break
    }
}
close $source
if {![llength $names]} {
    error "no ports found in $views/clary_bdm.v"
}
set target [open $work/clary_bdm_wrapper.v w]
puts $target "module clary_bdm_wrapper ([join $names {, }]);"
puts $target [join $declarations "\n"]
puts $target " clary_bdm u_model ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
puts $target "endmodule"
close $target

# flat and model slack of every budgeted port
set sta_binary [info nameofexecutable]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
foreach corner $corners {
    foreach side {flat model} {
        set ::env(CHECK_MODEL_SIDE) $side
        set ::env(CHECK_MODEL_CORNER) $corner
        file delete $work/${side}_$corner.txt
        if {[catch {exec $sta_binary -no_init -no_splash -threads $threads -exit flow/check_model.tcl \
                > $work/${side}_$corner.log 2>@1}]} {
            error "$side timing at $corner failed, see $work/${side}_$corner.log"
        }
        set handle [open $work/${side}_$corner.txt]
        foreach line [split [string trim [read $handle]] "\n"] {
            set port [lindex $line 1]
            dict set slacks $corner $side $port [lreplace $line 1 1]
        }
        close $handle
    }
}
unset ::env(CHECK_MODEL_SIDE) ::env(CHECK_MODEL_CORNER)

# compare
set failures {}
set rows {}
set extremes {}
foreach corner $corners {
    foreach side {flat model} {
        set handle [open $work/${side}_$corner.log]
        set log [read $handle]
        close $handle
        foreach line [regexp -all -inline -line -nocase {^.*(?:warning|error).*$} $log] {
            # the wrapper has no cells or pins of the chip, so the exceptions and the case analysis on them find
            # nothing there
            if {$side eq "model" && [regexp {^Warning (349|363|471|473): } $line]} {
                continue
            }
            lappend failures "$corner $side: [string trim $line]"
        }
    }
    dict for {port flat} [dict get $slacks $corner flat] {
        if {![dict exists $slacks $corner model $port]} {
            lappend failures "$corner $port: no such port in the model"
            continue
        }
        set model [dict get $slacks $corner model $port]
        set group [lindex $flat 0]
        foreach {check transition} {setup rise setup fall hold rise hold fall} index {1 2 3 4} {
            set flat_slack [lindex $flat $index]
            set model_slack [lindex $model $index]
            if {$flat_slack eq "none" && $model_slack eq "none"} {
                lappend rows [format "%-16s %-14s %-12s %-5s %-4s %8s %8s" \
                    $corner $group $port $check $transition none none]
                continue
            }
            if {![string is double -strict $flat_slack] || ![string is double -strict $model_slack]} {
                lappend failures "$corner $port $check $transition: no path (flat $flat_slack, model $model_slack)"
                continue
            }
            set optimism [expr {$model_slack - $flat_slack}]
            lappend rows [format "%-16s %-14s %-12s %-5s %-4s %8.3f %8.3f %8.3f" \
                $corner $group $port $check $transition $flat_slack $model_slack $optimism]
            set place "$port $transition"
            set key [list $corner $group $check]
            if {![dict exists $extremes $key]} {
                dict set extremes $key [list $optimism $place $optimism $place]
            }
            lassign [dict get $extremes $key] most most_place least least_place
            if {$optimism > $most} {
                set most $optimism
                set most_place $place
            }
            if {$optimism < $least} {
                set least $optimism
                set least_place $place
            }
            dict set extremes $key [list $most $most_place $least $least_place]
        }
    }
}

# every group within its margin, and no more pessimistic than the bound
set summary {}
foreach corner $corners {
    dict for {group members} $groups {
        foreach check {setup hold} index {0 1} {
            set key [list $corner $group $check]
            if {![dict exists $extremes $key]} {
                lappend failures "$corner $group $check: no port compared"
                continue
            }
            lassign [dict get $extremes $key] most most_place least least_place
            set margin [lindex [dict get $margins $group $corner] $index]
            set verdict pass
            if {$most > $margin} {
                set verdict FAIL
                lappend failures [format "%s %s %s: model %.3f ns more slack than flat at %s, margin %.2f ns" \
                    $corner $group $check $most $most_place $margin]
            }
            if {$least < -$pessimism_bound} {
                set verdict FAIL
                lappend failures [format "%s %s %s: model %.3f ns less slack than flat at %s, bound %.2f ns" \
                    $corner $group $check [expr {-$least}] $least_place $pessimism_bound]
            }
            lappend summary [format "%-16s %-14s %-5s %8.3f %-17s %8.3f %-17s %6.2f  %s" \
                $corner $group $check $most $most_place $least $least_place $margin $verdict]
        }
    }
}

set report $build/reports/check_model.txt
set target [open $report w]
puts $target "timing models of $views in a wrapper against flat timing of its netlist and SPEF"
puts $target "slack in ns, optimism = model slack - flat slack, most and least of each group, pessimism bound [format %.2f $pessimism_bound] ns"
puts $target ""
puts $target [format "%-16s %-14s %-5s %8s %-17s %8s %-17s %6s  %s" \
    corner group check most at least at margin verdict]
puts $target [join $summary "\n"]
puts $target ""
puts $target [format "%-16s %-14s %-12s %-5s %-4s %8s %8s %8s" corner group port check edge flat model optimism]
puts $target [join $rows "\n"]
puts $target ""
foreach failure $failures {
    puts $target "FAIL $failure"
}
if {![llength $failures]} {
    puts $target "timing models: all groups within their margins"
}
close $target
set handle [open $report]
puts -nonewline [read $handle]
close $handle
if {[llength $failures]} {
    error "[llength $failures] model checks failed, first: [lindex $failures 0]"
}
