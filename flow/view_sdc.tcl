source flow/view_corners.tcl
set build $::env(BUILD)
set mode $::env(VIEW_MODE)

read_db $build/final/clary_bdm.odb
foreach lib [corner_libs typ_1p20V_25C] {
    read_liberty $lib
}

# the routed tree, so clocks are propagated
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc constraints/clary_bdm_$mode.sdc
set log [utl::teeStringEnd]
if {[regexp -nocase -line {^.*(not found|matches nothing|warning|error).*$} $log line]} {
    error "clary_bdm_$mode.sdc: $line"
}
write_sdc -no_timestamp $build/views/clary_bdm_$mode.sdc
