source flow/setup.tcl
set ::clock_tree_built 1
load_stage 5_2_route

# routed parasitics for each corner, with the spread that sign-off applies to the nominal rules (capacitance
# 1.12 and 0.88 times, resistance 1.02 and 0.98 times), for this session and for the repair of eco.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach {corner res_factor cap_factor} {slow 1.02 1.12 fast 0.98 0.88} {
    adjust_rc -res_factor $res_factor -cc_factor $cap_factor -gndc_factor $cap_factor
    write_spef $build/objects/5_2_route_$corner.spef
    adjust_rc -res_factor [expr {1.0 / $res_factor}] -cc_factor [expr {1.0 / $cap_factor}] \
        -gndc_factor [expr {1.0 / $cap_factor}]
}
foreach corner {slow fast} {
    read_spef -corner $corner $build/objects/5_2_route_$corner.spef
}

# the macro inputs' limit is 0.595 ns, and sign-off's extraction has read up to 1.9 times the slew that this
# extraction gives on the nets that fan out to several macros (0.66 ns on a pin measured under 0.35 ns here), so
# every macro input on such a net gets a buffer beside its pin, and every other one over 0.25 ns
set slew_target 0.25
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "direction == input"]
set handle [open $reports/eco_pins.txt w]
puts $handle [format "%-48s %8s %7s" "macro input to buffer" "slew ns" macros]
set shared 0
foreach pin $macro_pins {
    set net [get_nets -of_objects $pin]
    if {$net eq ""} continue
    set macros 0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        if {[get_property [get_cells -of_objects $load] ref_name] eq $sram_master} {
            incr macros
        }
    }
    set slew [get_property $pin slew_max]
    if {$macros > 1 || $slew > $slew_target} {
        puts $handle [format "%-48s %8.3f %7d" [get_full_name $pin] $slew $macros]
        if {$macros > 1} {
            incr shared
        }
    }
}
close $handle
puts "[expr {[llength [split [string trim [exec cat $reports/eco_pins.txt]] "\n"]] - 1}] macro inputs to buffer, $shared of them on nets shared by macros"
