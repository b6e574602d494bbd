# unit of every core cell, by instance name
set unit_patterns {
    writer {^u_core\.u_(cg_)?writer\.}
    strip {^u_core\.u_(cg_)?(estimator|mbist)\.}
    packer {^u_core\.u_(cg_)?packer\.}
    spi {^u_core\.u_(spi|regs)\.}
    tap {^u_core\.u_tap\.}
}
# lane cells and lane clock gates sit in a generate block that carries the lane index, with the brackets
# escaped in the database
set lane_pattern {^u_core\.[a-z_]*lane\\?\[([0-9]+)\\?\]\.}

set unit_area [dict create]
set unit_insts [dict create]
foreach unit {writer lane0 lane1 strip packer spi tap} {
    dict set unit_area $unit 0.0
    dict set unit_insts $unit {}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    set name [$inst getName]
    set unit ""
    if {[regexp $lane_pattern $name -> lane]} {
        set unit lane$lane
    } else {
        foreach {candidate pattern} $unit_patterns {
            if {[regexp $pattern $name]} {
                set unit $candidate
                break
            }
        }
    }
    if {$unit eq ""} continue
    if {![dict exists $unit_area $unit]} {
        error "the regions are laid out for two lanes, found $name"
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match sg13g2_*df* [$master getName]]} {
        set area [expr {$area + 14.5}]
    }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area * $growth}]
    dict lappend unit_insts $unit $inst
}
dict for {unit insts} $unit_insts {
    if {[llength $insts] == 0} {
        error "no cells found for unit $unit"
    }
}

# each region is sized for its unit at this density
set region_density 0.55
proc region_size {unit} {
    return [expr {[dict get $::unit_area $unit] / $::region_density}]
}

set core_right [expr {$core_x + $core_width}]
set wrapper_space 20.0
set region_gap 10.0

# spi and registers in the north-west corner, tap in the south-west corner
set spi_side [expr {max(40.0, sqrt([region_size spi]))}]
set tap_side [expr {max(40.0, sqrt([region_size tap]))}]
set regions [dict create]
dict set regions spi [list $core_x [expr {$core_top - $spi_side}] [expr {$core_x + $spi_side}] $core_top]
dict set regions tap [list $core_x $core_y [expr {$core_x + $tap_side}] [expr {$core_y + $tap_side}]]

# writer band along the west edge, between the two corners
set writer_bottom [expr {$core_y + $tap_side + $region_gap}]
set writer_top [expr {$core_top - $spi_side - $region_gap}]
set writer_width [expr {max(20.0, [region_size writer] / ($writer_top - $writer_bottom))}]
dict set regions writer [list $core_x $writer_bottom [expr {$core_x + $writer_width}] $writer_top]

# packer band along the east edge, over the span of the output pads
set packer_bottom [expr {max($core_y, $middle - 9 * $side_pitch)}]
set packer_top [expr {min($core_top, $middle + 8 * $side_pitch)}]
set packer_width [expr {max(20.0, [region_size packer] / ($packer_top - $packer_bottom))}]
dict set regions packer [list [expr {$core_right - $packer_width}] $packer_bottom $core_right $packer_top]

# lane 0 under the north row (banks 0 and 2), lane 1 over the south row (banks 1 and 3), both beyond the
# wrapper registers, and the estimator and mbist on the centre line, all between the writer and packer bands
set strip_left [expr {$core_x + $writer_width + $region_gap}]
set strip_right [expr {$core_right - $packer_width - $region_gap}]
set strip_width [expr {$strip_right - $strip_left}]
set lane_top [expr {$core_top - $sram_height - $macro_halo - $wrapper_space}]
set lane_bottom [expr {$core_y + $sram_height + $macro_halo + $wrapper_space}]
dict set regions lane0 [list $strip_left [expr {$lane_top - [region_size lane0] / $strip_width}] $strip_right $lane_top]
dict set regions lane1 [list $strip_left $lane_bottom $strip_right [expr {$lane_bottom + [region_size lane1] / $strip_width}]]

set strip_height [expr {[region_size strip] / $strip_width}]
set centre_y [expr {$core_y + $core_height / 2}]
dict set regions strip [list $strip_left [expr {$centre_y - $strip_height / 2}] $strip_right [expr {$centre_y + $strip_height / 2}]]

# regions must not overlap each other or the macro halos
set boxes [dict values $regions]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {double([$box xMin]) / $dbu - $macro_halo}] [expr {double([$box yMin]) / $dbu - $macro_halo}] \
        [expr {double([$box xMax]) / $dbu + $macro_halo}] [expr {double([$box yMax]) / $dbu + $macro_halo}]]
}
for {set first 0} {$first < [llength $boxes]} {incr first} {
    lassign [lindex $boxes $first] ax0 ay0 ax1 ay1
    for {set second [expr {$first + 1}]} {$second < [llength $boxes]} {incr second} {
        lassign [lindex $boxes $second] bx0 by0 bx1 by1
        if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            error "placement regions overlap: [lindex $boxes $first] and [lindex $boxes $second]"
        }
    }
}

# the regions hold their members as a record, global placement turns them into fences of its own
set handle [open $reports/floorplan_regions.txt w]
dict for {unit box} $regions {
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create $block $unit]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
    foreach inst [dict get $unit_insts $unit] {
        $region addInst $inst
    }
    set line [format "%-8s %6d cells %9.0f um2 needed  box %7.1f %7.1f %7.1f %7.1f  density %.2f" $unit \
        [llength [dict get $unit_insts $unit]] [dict get $unit_area $unit] $x0 $y0 $x1 $y1 \
        [expr {[dict get $unit_area $unit] / (($x1 - $x0) * ($y1 - $y0))}]]
    puts $line
    puts $handle $line
}
close $handle
