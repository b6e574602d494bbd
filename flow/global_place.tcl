source flow/setup.tcl
load_stage 2_3_pdn

set block [ord::get_db_block]

# ties beside their loads
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# boundary cells on the rows of their regions, each on the row with the most room left, and fixed there for the
# rest of the flow. A fence of a few cells made the global placer diverge in it and stop every region early, at
# 0.7 overflow in the rest of the core, and the legalizer crashed on fences by the core edge (DPL in prePlace).
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set boundary_cells {}
foreach region [$block getRegions] {
    if {![string match boundary_* [$region getName]]} continue
    set box [lindex [$region getBoundaries] 0]
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] >= [$box yMin] && [$row_box yMax] <= [$box yMax] &&
            [$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin]} {
            set origin [lindex [$row getOrigin] 0]
            set left [expr {$origin + (max([$box xMin], [$row_box xMin]) - $origin + 2 * $site_width - 1) / $site_width * $site_width}]
            lappend rows [list $row $left [expr {min([$box xMax], [$row_box xMax]) - $site_width}]]
        }
    }
    set cells [lsort -integer -decreasing -index 1 [lmap inst [$region getRegionInsts] {
        list $inst [[$inst getMaster] getWidth]
    }]]
    foreach entry $cells {
        lassign $entry inst width
        set best -1
        for {set index 0} {$index < [llength $rows]} {incr index} {
            lassign [lindex $rows $index] row left right
            if {$left + $width <= $right && ($best < 0 || $right - $left > $room)} {
                set best $index
                set room [expr {$right - $left}]
            }
        }
        if {$best < 0} {
            error "the cells of region [$region getName] do not fit on its rows"
        }
        lassign [lindex $rows $best] row left right
        $inst setOrient [$row getOrient]
        $inst setLocation $left [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        lappend boundary_cells $inst
        lset rows $best 1 [expr {$left + $width + 2 * $site_width}]
    }
}
puts "[llength $boundary_cells] boundary cells placed in their regions"

# a group in every other recorded region, as a fence for this stage only. The packer stays free, because its band
# is so sparse that its fence ends at the initial placement, away from the output pads.
set free_units {packer}
set fences [dict create]
foreach region [$block getRegions] {
    if {[$region getName] in $free_units || [string match boundary_* [$region getName]]} continue
    set group [odb::dbGroup_create $region [$region getName]]
    foreach inst [$region getRegionInsts] {
        $group addInst $inst
    }
    dict set fences [$region getName] $group
}

# a new cell joins the fence it stands in
proc join_fences {insts} {
    set joined 0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict for {unit group} $::fences {
            set area [lindex [[$group getRegion] getBoundaries] 0]
            if {$x >= [$area xMin] && $x <= [$area xMax] && $y >= [$area yMin] && $y <= [$area yMax]} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    return $joined
}
set ties {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [$inst getRegion] eq "NULL"} {
        lappend ties $inst
    }
}
puts "ties in fences: [join_fences $ties] of [llength $ties]"

# every blockage counts in the fixed area of every fence, which drives the fence's target density below zero
# (GPL-0304), so the blockages are opened for the placer. The halos have no rows anyway, and the channel rows
# between the macros are taken out instead.
set blockage_density {}
foreach blockage [$block getBlockages] {
    lappend blockage_density $blockage [$blockage getMaxDensity]
    $blockage setMaxDensity 100
}
set channel_rows {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set channel [$blockage getBBox]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= [$channel xMin] && [$box xMax] <= [$channel xMax] &&
            [$box yMin] >= [$channel yMin] && [$box yMax] <= [$channel yMax]} {
            lappend channel_rows [list [$row getName] [$row getSite] {*}[$row getOrigin] [$row getOrient] \
                [$row getDirection] [$row getSiteCount] [$row getSpacing]]
            odb::dbRow_destroy $row
        }
    }
}
puts "channel rows taken out: [llength $channel_rows]"

# first pass untimed, then electrical repair, whose buffers join the fence they stand in
global_placement -routability_driven -density $place_density -pad_left 1 -pad_right 1

set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed $inst 1
}
# the sram read nets are held, because their registers move to the macro pins below, and a register that this
# pass leaves far from its macro would otherwise get a buffer between them
estimate_parasitics -placement
set read_nets [get_nets -of_objects [get_pins *.u_macro/A_DOUT*]]
set_dont_touch $read_nets
repair_design
unset_dont_touch $read_nets
set buffers {}
foreach inst [$block getInsts] {
    if {![dict exists $placed $inst]} {
        lappend buffers $inst
    }
}
puts "repair buffers in fences: [join_fences $buffers] of [llength $buffers]"

# timed pass with every net held, because the placer's own repair stops on loads stacked at a fence edge
# (RSZ-2008), so the pass only weights the nets. A weight of up to 4, above the default, keeps the deep estimator
# paths in the long centre strip together.
set nets [get_nets *]
set_dont_touch $nets
global_placement -timing_driven -timing_driven_net_weight_max 4 -routability_driven -density $place_density \
    -pad_left 1 -pad_right 1
unset_dont_touch $nets

# channel rows and blockages back, the fences dissolved, the regions left as records of the unit areas
foreach row $channel_rows {
    odb::dbRow_create $block {*}$row
}
foreach {blockage density} $blockage_density {
    $blockage setMaxDensity $density
}
dict for {unit group} $fences {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}

set dbu [$block getDbUnitsPerMicron]

# the read registers sit at the macro's pin edge, as the read path allows no wire ahead of them, and the global
# placer pulls them towards the lanes (up to 300 um, 78 fF on A_DOUT against its 64 fF limit); they move ahead
# of the stitching, which orders each chain by location
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    set below [expr {[$inst getOrient] eq "R0"}]
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        foreach load [$net getITerms] {
            set flop [$load getInst]
            if {$flop eq $inst || ![string match sg13g2_*df* [[$flop getMaster] getName]]} continue
            set height [[$flop getMaster] getHeight]
            if {$below} {
                set y [expr {[$box yMin] - round(12 * $dbu) - $height}]
            } else {
                set y [expr {[$box yMax] + round(12 * $dbu)}]
            }
            $flop setLocation [expr {$pin_x - [[$flop getMaster] getWidth] / 2}] $y
            incr moved
        }
    }
}
if {$moved != 128} {
    error "moved $moved sram read registers, expected 128"
}
puts "$moved sram read registers placed at their macro pins"

source flow/scan_stitch.tcl

# picture of the units
write_def $build/3_1_global.def
exec python3 flow/unit_image.py $build/3_1_global.def $build/3_1_global_units.png >@ stdout 2>@ stderr

save_stage 3_1_global
