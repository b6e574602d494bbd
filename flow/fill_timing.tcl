set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set final $build/final
set out [expr {[info exists ::env(FILL_TIMING_DIR)] ? $::env(FILL_TIMING_DIR) : "$build/fill_timing"}]
set_thread_count $::env(THREADS)
file mkdir $out

set count 100
set checks {slow setup fast hold}

# rows of a session's table: kind, endpoint and slack in ns
proc read_table {file kind} {
    set handle [open $file]
    set rows [lmap line [split [string trim [read $handle]] "\n"] {
        if {[lindex $line 0] ne $kind} continue
        lrange $line 1 2
    }]
    close $handle
    return $rows
}

# one corner and one SPEF in the session, as flow/corner_timing.tcl times a corner
if {[info exists ::env(FILL_CORNER)]} {
    set corner $::env(FILL_CORNER)
    set sram_master RM_IHPSG13_1P_1024x16_c2_bm_bist
    set views {
        slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
        fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
    }
    lassign [dict get $views $corner] stdcell pad sram
    read_db $final/clary_bdm.odb
    read_liberty $platform/lib/$stdcell.lib
    read_liberty $platform/lib/$pad.lib
    read_liberty $build/objects/lib/${sram_master}_$sram.lib
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    read_spef $::env(FILL_SPEF)

    # worst endpoints of this session, then those of the table given
    set min_max [dict get {setup max hold min} [dict get $checks $corner]]
    set own {}
    foreach path_end [find_timing_paths -path_delay $min_max -group_path_count $count -endpoint_path_count 1 \
                          -sort_by_slack] {
        set name [get_full_name [$path_end pin]]
        if {$name ni $own && [llength $own] < $count} {
            lappend own $name
        }
    }
    if {[llength $own] < $count} {
        error "only [llength $own] constrained endpoints at $corner"
    }
    set given {}
    if {$::env(FILL_ENDPOINTS) ne ""} {
        set given [lmap row [read_table $::env(FILL_ENDPOINTS) own] {lindex $row 0}]
    }
    set handle [open $::env(FILL_TABLE) w]
    set paths [file rootname $::env(FILL_TABLE)]_paths.txt
    file delete $paths
    foreach {kind names} [list own $own given $given] {
        foreach name $names {
            set object [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
            puts $handle [format "%s %s %.4f" $kind $name [get_property $object slack_$min_max]]
            if {$kind eq [expr {$given eq "" ? "own" : "given"}]} {
                report_checks -path_delay $min_max -to $object -format full_clock_expanded -fields {cap slew} \
                    -digits 3 >> $paths
            }
        }
    }
    close $handle
    exit
}

# metal fill of the finished GDS as the boxes of a grounded net, which the extraction treats as it treats the grid
exec klayout -b -r [file join [file dirname [info script]] fill_shapes.py] -rd gds=$final/clary_bdm.gds \
    -rd boxes=$out/fill_boxes.txt >@ stdout 2>@ stderr
read_db $final/clary_bdm.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [odb::dbNet_create $block clary_bdm_fill]
$net setSigType GROUND
$net setSpecial
set swire [odb::dbSWire_create $net ROUTED]
set handle [open $out/fill_boxes.txt]
gets $handle header
if {$header ne "units_per_micron [$block getDbUnitsPerMicron]"} {
    error "fill boxes in other units than the database: $header"
}
set boxes 0
while {[gets $handle line] >= 0} {
    lassign $line name x1 y1 x2 y2
    if {![info exists layers($name)]} {
        set layers($name) [$tech findLayer $name]
        if {$layers($name) eq "NULL"} {
            error "the technology has no layer $name"
        }
    }
    odb::dbSBox_create $swire $layers($name) $x1 $y1 $x2 $y2 STRIPE
    incr boxes
}
close $handle
puts "$boxes fill boxes on the grounded net [$net getName]"

# extraction as in the finish stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/clary_bdm_fill.spef

# total capacitance of every net in a SPEF, in pF
proc net_caps {file} {
    set handle [open $file]
    set names {}
    set caps {}
    set scale 1.0
    while {[gets $handle line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            set scale [expr {$value * [dict get {FF 1e-3 PF 1.0} [string toupper $unit]]}]
        } elseif {[regexp {^(\*\d+)\s+(\S+)$} $line -> key name]} {
            dict set names $key $name
        } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> key cap]} {
            dict set caps [expr {[dict exists $names $key] ? [dict get $names $key] : $key}] [expr {$cap * $scale}]
        }
    }
    close $handle
    return $caps
}

set plain [net_caps $final/clary_bdm.spef]
set filled [net_caps $out/clary_bdm_fill.spef]
if {[dict size $plain] == 0 || [dict size $plain] != [dict size $filled]} {
    error "the SPEFs hold [dict size $plain] and [dict size $filled] nets"
}
set total_plain 0.0
set total_filled 0.0
set rises {}
dict for {name cap} $plain {
    if {![dict exists $filled $name]} {
        error "net $name is missing from the SPEF with fill"
    }
    set total_plain [expr {$total_plain + $cap}]
    set total_filled [expr {$total_filled + [dict get $filled $name]}]
    if {$cap > 0} {
        lappend rises [expr {100.0 * ([dict get $filled $name] - $cap) / $cap}]
    }
}
set rises [lsort -real $rises]

# timing sessions, the flow's SPEF first so that the one with fill is read at the same endpoints
foreach {corner check} $checks {
    foreach {run spef endpoints} [list plain $final/clary_bdm.spef "" filled $out/clary_bdm_fill.spef \
                                      $out/${corner}_plain.txt] {
        exec env FILL_CORNER=$corner FILL_SPEF=$spef FILL_ENDPOINTS=$endpoints FILL_TABLE=$out/${corner}_$run.txt \
            openroad -no_init -exit [info script] > $out/${corner}_$run.log 2>@ stderr
    }
}

# summary and the endpoint table
set report [open $out/fill_timing.txt w]
puts $report "fill coupling on $final: the flow's SPEF against one extracted with the metal fill of clary_bdm.gds"
puts $report "as grounded metal ($boxes boxes, [dict size $plain] nets)"
puts $report ""
puts $report [format "net capacitance  total %.3f pF, with fill %.3f pF (%+.2f%%)" $total_plain $total_filled \
                  [expr {100.0 * ($total_filled - $total_plain) / $total_plain}]]
puts $report [format "rise by net      median %+.2f%%, 90th percentile %+.2f%%, largest %+.2f%%" \
                  [lindex $rises [expr {[llength $rises] / 2}]] [lindex $rises [expr {[llength $rises] * 9 / 10}]] \
                  [lindex $rises end]]
set endpoints [open $out/fill_timing_endpoints.txt w]
puts $endpoints [format "%-6s %-6s %9s %9s %8s  %s" corner check plain filled change endpoint]
foreach {corner check} $checks {
    set before [read_table $out/${corner}_plain.txt own]
    set after [read_table $out/${corner}_filled.txt given]
    set own [read_table $out/${corner}_filled.txt own]
    if {[llength $before] != $count || [llength $after] != $count || [llength $own] != $count} {
        error "$corner tables hold [llength $before], [llength $after] and [llength $own] endpoints"
    }
    set changes {}
    foreach row $before other $after {
        lassign $row name slack
        lassign $other other_name other_slack
        if {$name ne $other_name} {
            error "$corner endpoint $name read back as $other_name"
        }
        lappend changes [expr {$other_slack - $slack}]
        puts $endpoints [format "%-6s %-6s %9.4f %9.4f %+8.4f  %s" $corner $check $slack $other_slack \
                             [expr {$other_slack - $slack}] $name]
    }
    set worst_change [tcl::mathfunc::min {*}$changes]
    set worst_endpoint [lindex $before [lsearch -real $changes $worst_change] 0]
    puts $report ""
    puts $report "$corner $check, worst $count endpoints of the flow's SPEF"
    puts $report [format "  worst slack      %.4f ns, with fill %.4f ns (%+.4f)" [lindex $before 0 1] \
                      [lindex $own 0 1] [expr {[lindex $own 0 1] - [lindex $before 0 1]}]]
    puts $report [format "  %dth slack      %.4f ns, with fill %.4f ns" $count [lindex $before end 1] \
                      [lindex $own end 1]]
    puts $report [format "  change at the %d  mean %+.4f ns, best %+.4f ns, worst %+.4f ns at %s" $count \
                      [expr {[tcl::mathop::+ {*}$changes] / $count}] [tcl::mathfunc::max {*}$changes] $worst_change \
                      $worst_endpoint]
}
close $endpoints
close $report
puts [exec cat $out/fill_timing.txt]
