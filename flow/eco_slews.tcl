source flow/setup.tcl
set ::clock_tree_built 1
load_stage 5_2_route

# routed parasitics for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $build/objects/5_2_route.spef
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

# the macro inputs' limit is 0.595 ns, and the diodes that this stage adds then load every input and reroute its
# net, after which sign-off read up to 0.597 ns on a pin that measured under 0.45 ns here, so every macro input
# over 0.35 ns at the slow corner gets a buffer beside its pin
set slew_target 0.35
set handle [open $reports/eco_pins.txt w]
puts $handle [format "%-48s %8s" "macro input over $slew_target ns" "slew ns"]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $slew_target} {
        puts $handle [format "%-48s %8.3f" [get_full_name $pin] $slew]
    }
}
close $handle
puts [exec cat $reports/eco_pins.txt]
