source flow/setup.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_verilog $build/1_synth.v
link_design clary_bdm
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }

# core size from the synthesized netlist
set cell_area 0.0
set flop_count 0
set sram_area 0.0
set sram_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] eq $sram_master} {
        set sram_area [expr {$sram_area + $area}]
        incr sram_count
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
        if {[string match sg13g2_*df* [$master getName]]} {
            incr flop_count
        }
    }
}

# scan flops add 14.5 um2 each; the tree, repair and ECO cells grew the four-lane chip of signoff_03 from
# 684,635 um2 with scan flops to 780,493 um2 routed (1.14), and spare cells add about 1% more
set scan_area [expr {14.5 * $flop_count}]
set growth 1.15
set utilization 0.52
set routed_area [expr {($cell_area + $scan_area) * $growth}]
set core_side [expr {sqrt(($routed_area + $sram_area) / $utilization)}]

set site_width 0.48
set row_height 3.78
set core_width [expr {round($core_side / $site_width) * $site_width}]
set core_height [expr {round($core_side / $row_height) * $row_height}]

# bond pad and seal ring 140 um, pad cells 180 um, and 60 um for the core ring between pads and core
set seal_offset 140.0
set pad_depth 180.0
set ring_space 60.0
set edge [expr {$seal_offset + $pad_depth + $ring_space}]
set core_x [expr {ceil($edge / $site_width) * $site_width}]
set core_y [expr {ceil($edge / $row_height) * $row_height}]
set die_side [expr {ceil(max($core_x + $core_width, $core_y + $core_height) + $edge)}]

set handle [open $reports/floorplan_size.txt w]
foreach line [list \
    [format "standard cells         %10.0f um2 (%d flops)" $cell_area $flop_count] \
    [format "scan flops             %10.0f um2 (14.5 um2 a flop)" $scan_area] \
    [format "tree, repair, spares   x %.3f" $growth] \
    [format "routed cells           %10.0f um2" $routed_area] \
    [format "macros                 %10.0f um2 (%d)" $sram_area $sram_count] \
    [format "core at %.0f%%           %10.0f um2, side %.1f um" [expr {100 * $utilization}] \
        [expr {($routed_area + $sram_area) / $utilization}] $core_side] \
    [format "core                   %.2f x %.2f um at (%.2f, %.2f)" $core_width $core_height $core_x $core_y] \
    [format "die                    %.0f x %.0f um (core + 2 x %.0f)" $die_side $die_side $edge]] {
    puts $line
    puts $handle $line
}
close $handle

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# tracks on the cell grid: 0.48 um across rows and 0.42 um along them
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

source flow/padring.tcl

# sram rows flush with the north and south core edges, pins facing the middle
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set macro_gap 40.0
set macro_halo 10.0
set core_top [expr {$core_y + $core_height}]
set sram_row_width [expr {4 * $sram_width + 3 * $macro_gap}]
set sram_row_x [expr {$core_x + round(($core_width - $sram_row_width) / 2 / $site_width) * $site_width}]
set sram_step [expr {round(($sram_width + $macro_gap) / $site_width) * $site_width}]

set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    if {![regexp {u_sram_([0-3])_([01])\.u_macro$} [$inst getName] -> bank buffer]} {
        error "unexpected macro [$inst getName]"
    }
    # even banks (lane 0) in the north row, odd banks (lane 1) in the south row
    set x [expr {$sram_row_x + (($bank / 2) * 2 + $buffer) * $sram_step}]
    if {$bank % 2 == 0} {
        set y [expr {$core_top - $sram_height}]
        set orientation R0
    } else {
        set y $core_y
        set orientation MX
    }
    place_inst -name [$inst getName] -location [list $x $y] -orientation $orientation -status FIRM
    create_blockage -inst [$inst getName] -region [list [expr {$x - $macro_halo}] [expr {$y - $macro_halo}] \
        [expr {$x + $sram_width + $macro_halo}] [expr {$y + $sram_height + $macro_halo}]]
    incr placed
}
if {$placed != 8} {
    error "found $placed of 8 sram macros"
}

# channels between the macros stay free of logic
foreach y [list $core_y [expr {$core_top - $sram_height}]] {
    for {set column 0} {$column < 3} {incr column} {
        set x [expr {$sram_row_x + $column * $sram_step + $sram_width}]
        create_blockage -soft -region [list $x $y [expr {$x + $sram_step - $sram_width}] [expr {$y + $sram_height}]]
    }
}

# no tap cells in this kit, only rows clear of the macro halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/regions.tcl

save_stage 2_1_floorplan
