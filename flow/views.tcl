source flow/view_corners.tcl
set build $::env(BUILD)
set views $build/views
file mkdir $views $build/objects/views $build/logs
set_thread_count $::env(THREADS)

read_db $build/final/clary_bdm.odb

# abstract and layout
write_abstract_lef -bloat_occupied_layers $views/clary_bdm.lef
file copy -force $build/final/clary_bdm.gds $views/clary_bdm.gds

# netlists, for timing without the cells that have no Liberty, and for LVS with every cell and supply
write_verilog -remove_cells {sg13g2_fill_* sg13g2_Filler* sg13g2_Corner bondpad_70x70} $views/clary_bdm.v
write_verilog -include_pwr_gnd $views/clary_bdm_pg.v

# constraints, a session for each mode
foreach mode {func shift bist} {
    set ::env(VIEW_MODE) $mode
    exec openroad -no_init -exit flow/view_sdc.tcl > $build/logs/7_views_$mode.log 2>@ stderr
}

# constraints of the timing models
# the board's driving cell would be counted into every arc, and out_clk, as a generated clock on its own port, would
# get arcs related to itself, so both are left out, with the output delays against out_clk
set source [open $views/clary_bdm_func.sdc]
set kept {}
set dropped {}
set continued 0
foreach line [split [read $source] "\n"] {
    if {[regexp {^set_driving_cell } $line] || ([string match *out_clk* $line] && ![regexp {^set_load } $line])} {
        if {$continued || [string match *\\ $line]} {
            error "cannot drop a continued command from the model constraints: $line"
        }
        lappend dropped $line
    } else {
        lappend kept $line
    }
    set continued [string match *\\ $line]
}
close $source
if {![llength [lsearch -all -regexp $dropped {^set_driving_cell }]] || ![llength [lsearch -all $dropped {create_generated_clock *}]]} {
    error "no driving cell or no out_clk in clary_bdm_func.sdc, check the model constraints"
}
set target [open $build/objects/views/clary_bdm_func_model.sdc w]
puts $target [join $kept "\n"]
close $target

# parasitics and timing model, a session for each corner
foreach corner [dict keys $view_corners] {
    set ::env(VIEW_CORNER) $corner
    exec openroad -no_init -exit flow/view_timing.tcl > $build/logs/7_views_$corner.log 2>@ stderr
}
