source flow/setup.tcl
set ::clock_tree_built 1
load_stage 5_2_route

# the fast corner as the sign-off extracts it, without fill, for the hold repair of eco.tcl. It runs in a session
# of its own, because a second extraction in one session kept the scale of the first one's adjust_rc (the filled
# corners came out 0.88 times too small).
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $build/objects/5_2_route_fast_unfilled.spef
