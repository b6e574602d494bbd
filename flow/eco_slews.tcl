source flow/setup.tcl
set ::clock_tree_built 1
load_stage 5_2_route

# routed parasitics for each corner as the sign-off extracts them (the kit's rules and cut resistances, capacitance
# 1.12 and 0.88 times), for this session and for the repair of eco.tcl
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# the fast corner without fill first, as the sign-off times hold, because the fill only adds capacitance and
# so flatters hold
extract_parasitics -ext_model_file $rules
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $build/objects/5_2_route_fast_unfilled.spef
adjust_rc -res_factor 1.0 -cc_factor [expr {1.0 / 0.88}] -gndc_factor [expr {1.0 / 0.88}]

# then both corners with the metal fill of the routed layout as grounded metal, since the fill coupling took up
# to 0.5 ns of setup slack from the broadcast nets
set fill_net [odb::dbNet_create $block clary_bdm_fill]
$fill_net setSigType GROUND
$fill_net setSpecial
set fill_wire [odb::dbSWire_create $fill_net ROUTED]
set handle [open $build/objects/5_2_fill_boxes.txt]
gets $handle header
if {$header ne "units_per_micron [$block getDbUnitsPerMicron]"} {
    error "fill boxes in other units than the database: $header"
}
set fill_boxes 0
while {[gets $handle line] >= 0} {
    lassign $line name x1 y1 x2 y2
    odb::dbSBox_create $fill_wire [[ord::get_db_tech] findLayer $name] $x1 $y1 $x2 $y2 STRIPE
    incr fill_boxes
}
close $handle
puts "$fill_boxes fill boxes on the grounded net clary_bdm_fill"

extract_parasitics -ext_model_file $rules
foreach {corner factor} {slow 1.12 fast 0.88} {
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    write_spef $build/objects/5_2_route_$corner.spef
    adjust_rc -res_factor 1.0 -cc_factor [expr {1.0 / $factor}] -gndc_factor [expr {1.0 / $factor}]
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
