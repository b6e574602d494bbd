set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/final/clary_bdm.odb"}]
set parasitics [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "[file rootname $database].spef"}]
set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "$reports/check_clock.txt"}]
set insertion_limit [expr {[info exists ::env(INSERTION_MAX_NS)] ? $::env(INSERTION_MAX_NS) : 3.5}]
foreach file [list $database $parasitics $::env(SDC_FILE)] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}

# slow corner alone, with the kit's own sram view, whose load limit matters to repair and not to arrival times
set sram_master RM_IHPSG13_1P_1024x16_c2_bm_bist
read_db $database
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $platform/lib/${sram_master}_slow_1p08V_125C.lib
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $parasitics

set failures 0
set lines [list "database $database" "parasitics $parasitics"]

proc result {name passed detail} {
    global failures lines
    if {!$passed} {
        incr failures
    }
    lappend lines [format "%-4s %-16s %s" [expr {$passed ? "pass" : "FAIL"}] $name $detail]
}

proc note {text} {
    lappend ::lines "     $text"
}

proc mean {values} {
    return [expr {[::tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc summary {values} {
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]
}

# the bond pad nets and the dummy loads of the tree are not extracted, and every other driver must be
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set log [utl::redirectStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $log -> unannotated]} {
    error "no annotation summary for $parasitics"
}
set missing {}
foreach line [split $log "\n"] {
    if {![regexp {^\s+(\S+/\S+)$} $line -> name] || [string match */pad $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        error "unannotated driver $name not found"
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    error "[llength $missing] loaded nets without parasitics in $parasitics, first [lrange $missing 0 4]"
}

# clock arrival after its edge, with the late derate, on the active edge unless told
set clock [get_clocks clk]
proc arrival {pin {edge rise}} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
    if {$path eq "NULL"} {
        error "no clock arrival at [get_full_name $pin]"
    }
    set edge_time [lindex [$::clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]
    return [expr {([$path arrival] - $edge_time) * 1e9}]
}

# clk sinks
set flop_pins {}
set macro_pins {}
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master} {
        lappend macro_pins $pin
    } else {
        lappend flop_pins $pin
    }
}
set macro_pins [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macro_pins]
if {[llength $flop_pins] == 0 || [llength $macro_pins] != 8} {
    error "clk reaches [llength $flop_pins] flops and [llength $macro_pins] sram clocks, expected flops and 8 srams"
}
set out_clk_pin [get_pins u_pad_out_clk/c2p]
set out_clk_port [sta::get_port_pin [get_ports out_clk]]

sta::find_timing
set flops [lmap pin $flop_pins {arrival $pin}]
set macros [lmap pin $macro_pins {arrival $pin}]
set out_clk [arrival $out_clk_pin]
set everything [concat $flops $macros [list $out_clk]]
lassign [summary $everything] least most
lassign [summary $flops] flop_min flop_max flop_mean
lassign [summary $macros] macro_min macro_max macro_mean
set falls [lmap pin $flop_pins {arrival $pin fall}]

# the insertion counts from the in_clk port, so it holds the board driver of the constraints and the pad
set pad_in [arrival [get_pins u_pad_in_clk/p2c]]
result "insertion" [expr {$most <= $insertion_limit}] \
    [format "%.3f to %.3f ns over %d sinks, limit %.2f ns (slow corner, late derate, rising edge)" \
    $least $most [llength $everything] $insertion_limit]
note [format "%-22s %5s %7s %7s %7s" sinks count min max mean]
note [format "%-22s %5d %7.3f %7.3f %7.3f" "flop clocks" [llength $flops] $flop_min $flop_max $flop_mean]
note [format "%-22s %5d %7.3f %7.3f %7.3f" "sram A_CLK" [llength $macros] $macro_min $macro_max $macro_mean]
note [format "%-22s %5d %7.3f %7.3f %7.3f" "out_clk pad input" 1 $out_clk $out_clk $out_clk]
note [format "%-22s %5d %7.3f %7.3f %7.3f" "flop clocks, fall edge" {*}[concat [llength $falls] [summary $falls]]]
note [format "in_clk pad input %.3f ns and output %.3f ns, out_clk port %.3f ns with the board load" \
    [arrival [get_pins u_pad_in_clk/pad]] $pad_in [arrival $out_clk_port]]

# the lead is held to the plan's 0.9 ns within a third, while the timing of the macro pins rests on the slack checks
set lead_band {0.6 1.2}
set leads {}
foreach pin $macro_pins value $macros {
    set lead [expr {$flop_mean - $value}]
    lappend leads $lead
    note [format "sram lead %-38s %6.3f ns" [get_full_name [$pin instance]] $lead]
}
lassign [summary $leads] lead_min lead_max lead_mean
lassign $lead_band lead_low lead_high
note [format "sram lead %.3f to %.3f ns, mean %.3f ns, plan 0.9 ns, %s %.1f to %.1f ns" $lead_min $lead_max $lead_mean \
    [expr {$lead_min >= $lead_low && $lead_max <= $lead_high ? "within" : "outside"}] $lead_low $lead_high]

# port registers: sample registers take their data input from the west pads, output registers launch to the east pads
set sample_flops [dict create]
foreach path_end [find_timing_paths -from [get_ports {in_i[*] in_q[*] in_valid}] -path_delay max \
    -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [$path_end pin]
    if {[get_property $pin lib_pin_name] eq "D"} {
        dict set sample_flops [get_full_name [$pin instance]] [$pin instance]
    }
}
set output_flops [dict create]
foreach path_end [find_timing_paths -to [get_ports {out_soft[*] out_valid}] -path_delay max \
    -group_path_count 1000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin is_register_clock]} {
            dict set output_flops [get_full_name [$pin instance]] [$pin instance]
        }
    }
}
if {[dict size $sample_flops] < 17 || [dict size $output_flops] < 17} {
    error "found [dict size $sample_flops] sample registers and [dict size $output_flops] output registers, expected 17 or more each"
}
foreach {name cells} [list "sample registers" [dict values $sample_flops] "output registers" [dict values $output_flops]] {
    set values [lmap cell $cells {arrival [get_pins -of_objects $cell -filter "is_register_clock==1"]}]
    lassign [summary $values] low high average
    note [format "%-16s %3d at %.3f to %.3f ns, spread %.3f ns, mean %+.3f ns from the flop mean" \
        $name [llength $values] $low $high [expr {$high - $low}] [expr {$average - $flop_mean}]]
    if {$name eq "output registers"} {
        note [format "out_clk pad input %+.3f ns from the output register mean" [expr {$out_clk - $average}]]
    }
}

# every clk sink by name, and the boundary cell that observes in_clk, which must hang on the pad's own net ahead
# of the root buffer and clock no flop of clk
set sink_file [file rootname $report_file]_sinks.txt
set handle [open $sink_file w]
puts $handle [format "%-64s %8s" "clk sink" "ns"]
foreach pin [concat $flop_pins $macro_pins [list $out_clk_pin]] value [concat $flops $macros [list $out_clk]] {
    puts $handle [format "%-64s %8.3f" [get_full_name $pin] $value]
}
close $handle
set block [ord::get_db_block]
set pad_net [[[$block findInst u_pad_in_clk] findITerm p2c] getNet]
set observing {}
foreach iterm [$pad_net getITerms] {
    if {[string match u_boundary.u_in_clk.* [[$iterm getInst] getName]]} {
        lappend observing [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
}
set stray [lsearch -all -inline [lmap pin $flop_pins {get_full_name $pin}] u_boundary.*]
result "observer" [expr {[llength $observing] > 0 && [llength $stray] == 0}] \
    [format "in_clk pad net %s feeds %s, %d boundary flops among the %d clk sinks (%s)" [$pad_net getName] \
    [expr {[llength $observing] ? [join $observing ", "] : "no boundary cell"}] [llength $stray] \
    [expr {[llength $flop_pins] + [llength $macro_pins] + 1}] [file tail $sink_file]]

# arrivals without the derate
unset_timing_derate
sta::find_timing
set nominal [lmap pin [concat $flop_pins $macro_pins [list $out_clk_pin]] {arrival $pin}]
set nominal_falls [lmap pin $flop_pins {arrival $pin fall}]
note [format "without the derate %.3f to %.3f ns, flop clocks on the fall edge up to %.3f ns" \
    {*}[lrange [summary $nominal] 0 1] [tcl::mathfunc::max {*}$nominal_falls]]

set handle [open $report_file w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
if {$failures} {
    error "$failures clock checks failed"
}
