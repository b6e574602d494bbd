set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set reports $build/reports
set sdc_file $::env(SDC_FILE)
file mkdir $reports
set_thread_count $::env(THREADS)

set sram_master RM_IHPSG13_1P_1024x16_c2_bm_bist
set lef_files [list \
    $platform/lef/sg13g2_tech.lef \
    $platform/lef/sg13g2_stdcell.lef \
    $platform/lef/sg13g2_io.lef \
    $platform/lef/bondpad_70x70.lef \
    $platform/lef/$sram_master.lef]

# the sram views state the A_DOUT load limit in farads on a picofarad scale (6.4e-14), which stops repair,
# so the flow reads a copy with 0.064 pF, the end of their own load tables
proc sram_view {name} {
    set copy $::build/objects/lib/$name.lib
    file mkdir [file dirname $copy]
    set source [open $::platform/lib/$name.lib]
    set text [read $source]
    close $source
    if {[regsub -all {max_capacitance\s*:\s*"6\.4e-14"} $text {max_capacitance : 0.064} text] == 0} {
        error "the load limit of $name has changed, check the copy"
    }
    set target [open $copy w]
    puts -nonewline $target $text
    close $target
    return $copy
}

# slow corner first, so that single-corner reports and repair default to it
define_corners slow fast
foreach {corner stdcell pad sram} [list \
    slow sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C ${sram_master}_slow_1p08V_125C \
    fast sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C ${sram_master}_fast_1p32V_m55C] {
    read_liberty -corner $corner $platform/lib/$stdcell.lib
    read_liberty -corner $corner $platform/lib/$pad.lib
    read_liberty -corner $corner [sram_view $sram]
}

set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# signal routing ends at Metal5, and TopMetal1 and TopMetal2 carry only the grid
set min_signal_layer Metal2
set max_signal_layer Metal5

# placement and global routing
set place_density 0.55
set layer_adjustment 0.3

# a constraint that matches nothing stops the flow
proc read_constraints {} {
    global platform sdc_file dont_use_cells
    utl::teeStringBegin
    read_sdc $sdc_file
    set log [utl::teeStringEnd]
    if {[regexp -line {^.*(not found|matches nothing).*$} $log line]} {
        error "unmatched object in $sdc_file: $line"
    }
    source $platform/setRC.tcl
    set_dont_use $dont_use_cells
}

proc load_stage {name} {
    global build
    read_db $build/$name.odb
    read_constraints
    set_routing_layers -signal $::min_signal_layer-$::max_signal_layer -clock $::min_signal_layer-$::max_signal_layer
    set_global_routing_layer_adjustment $::min_signal_layer-$::max_signal_layer $::layer_adjustment
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_sdc -no_timestamp $build/$name.sdc
}

# every endpoint constrained, apart from the source port of a forwarded clock
proc check_constraints {} {
    global reports
    set exempt {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend exempt [get_full_name $source]
        }
    }
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    set log [utl::teeStringEnd]
    set problems {}
    foreach line [split $log "\n"] {
        # a spare flop's clock is tied low until a metal-only ECO uses it
        if {[regexp {^\s+(\S+)$} $line -> item] && $item ni $exempt && ![string match spare_*_flop/CLK $item]} {
            lappend problems $item
        }
    }
    set handle [open $reports/check_setup.txt w]
    puts $handle $log
    close $handle
    if {[llength $problems]} {
        error "check_setup: [llength $problems] unconstrained or unclocked items, first [lrange $problems 0 4]"
    }
}

# macros placed, inside the core, on the site grid and apart
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [expr {round(0.48 * [$block getDbUnitsPerMicron])}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        if {([$box xMin] - [$core xMin]) % $site} {
            error "macro $name is off the site grid"
        }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                error "macros $name and $other_name overlap"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# every supply pin on a net
proc check_supplies {} {
    set floating {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend floating [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $floating]} {
        error "[llength $floating] supply pins without a net, first [lrange $floating 0 4]"
    }
}

# worst endpoints with their start, slack and depth in cells
proc report_path_depths {file count} {
    set handle [open $file w]
    puts $handle [format "%-8s %-6s %-60s %s" slack cells startpoint endpoint]
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set pins [lreverse [[$path_end path] pins]]
        while {[llength $pins] > 1 && [sta::is_clock [lindex $pins 0]] && ![get_property [lindex $pins 0] is_register_clock]} {
            set pins [lrange $pins 1 end]
        }
        set cells {}
        foreach pin $pins {
            set inst [get_full_name [$pin instance]]
            if {$inst ne "" && $inst ni $cells} {
                lappend cells $inst
            }
        }
        puts $handle [format "%8.3f %-6d %-60s %s" [expr {[$path_end slack] * 1e9}] [llength $cells] \
            [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]]]
    }
    close $handle
}
