source flow/view_corners.tcl
set build $::env(BUILD)
set reports $build/reports
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/final/clary_bdm.odb"}]
set parasitics [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$build/views/clary_bdm_$corner.spef"}]
set sdc constraints/clary_bdm_$mode.sdc
file mkdir $reports
set_thread_count $::env(THREADS)
foreach file [list $database $parasitics $sdc] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}

# one corner in this session, so that no clock latency mixes corners
read_db $database
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $sdc
read_spef $parasitics

# worst slack over a set of endpoints or start points, empty when no path is timed
proc worst {direction pins min_max} {
    set paths [find_timing_paths $direction $pins -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    return [format "%.3f" [expr {[[lindex $paths 0] slack] * 1e9}]]
}

set macros [get_cells -filter "ref_name == $sram_master" *]
if {[llength $macros] != 8} {
    error "found [llength $macros] sram macros, expected 8"
}
proc macro_pins {names} {
    set pins {}
    foreach name $names {
        set found [get_pins -quiet "u_core.u_sram_*.u_macro/$name"]
        if {![llength $found]} {
            error "no sram pin $name"
        }
        set pins [concat $pins $found]
    }
    return $pins
}
set functional_inputs [macro_pins {A_ADDR* A_DIN* A_BM* A_MEN A_WEN A_REN}]
set bist_inputs [macro_pins {A_BIST_ADDR* A_BIST_DIN* A_BIST_BM* A_BIST_MEN A_BIST_WEN A_BIST_REN A_BIST_EN}]
set clocks [macro_pins {A_CLK A_BIST_CLK}]

set lines {}
set groups [dict create \
    func [list "functional inputs" -to $functional_inputs "read data" -from $clocks] \
    bist [list "bist inputs" -to $bist_inputs "read data" -from $clocks]]
foreach {group direction pins} [dict get $groups $mode] {
    set setup [worst $direction $pins max]
    set hold [worst $direction $pins min]
    if {$setup eq "" || $hold eq ""} {
        error "no timed path at the $group of the macros in $mode at $corner"
    }
    lappend lines [format "%-6s %-16s %-18s setup %8s  hold %8s" $mode $corner $group $setup $hold]
}
set handle [open $reports/macro_pins_${mode}_$corner.txt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
