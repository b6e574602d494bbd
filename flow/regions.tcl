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

# a boundary cell is a unit of its own, named after its pad in the register's table
set boundary_pads [dict create]
set handle [open rtl/boundary_cells.csv]
gets $handle
while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} continue
    lassign [split [string trim $line] ,] bit port pad kind edge
    set unit boundary_[string range $pad 6 end]
    dict set boundary_pads $unit [list $pad $edge]
    dict set unit_area $unit 0.0
    dict set unit_insts $unit {}
}
close $handle
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    set name [$inst getName]
    set unit ""
    if {[regexp $lane_pattern $name -> lane]} {
        set unit lane$lane
    } elseif {[string match u_boundary.* $name]} {
        if {![regexp {^u_boundary\.u_([^.]+)\.} $name -> port] || ![dict exists $boundary_pads boundary_$port]} {
            error "boundary cell $name has no pad in rtl/boundary_cells.csv"
        }
        set unit boundary_$port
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

# the boundary cells keep a band along the core edges, 24 um deep on the west and east edges and four rows on
# the north and south edges, so the unit regions start inside it
set band_side 24.0
set band_top [expr {4 * $row_height}]
set inner_left [expr {$core_x + $band_side}]
set inner_right [expr {$core_right - $band_side}]
set inner_top [expr {$core_top - $band_top}]

# spi and registers in the north-west corner, tap in the south-west corner
set spi_side [expr {max(40.0, sqrt([region_size spi]))}]
set tap_side [expr {max(40.0, sqrt([region_size tap]))}]
set regions [dict create]
dict set regions spi [list $inner_left [expr {$inner_top - $spi_side}] [expr {$inner_left + $spi_side}] $inner_top]
dict set regions tap [list $inner_left $core_y [expr {$inner_left + $tap_side}] [expr {$core_y + $tap_side}]]

# writer band along the west edge, between the two corners
set writer_bottom [expr {$core_y + $tap_side + $region_gap}]
set writer_top [expr {$inner_top - $spi_side - $region_gap}]
set writer_width [expr {max(20.0, [region_size writer] / ($writer_top - $writer_bottom))}]
dict set regions writer [list $inner_left $writer_bottom [expr {$inner_left + $writer_width}] $writer_top]

# packer band along the east edge, over the span of the output pads
set packer_bottom [expr {max($core_y, $middle - 9 * $side_pitch)}]
set packer_top [expr {min($core_top, $middle + 8 * $side_pitch)}]
set packer_width [expr {max(20.0, [region_size packer] / ($packer_top - $packer_bottom))}]
dict set regions packer [list [expr {$inner_right - $packer_width}] $packer_bottom $inner_right $packer_top]

# lane 0 under the north row (banks 0 and 2), lane 1 over the south row (banks 1 and 3), both beyond the
# wrapper registers, and the estimator and mbist on the centre line, all between the writer and packer bands
set strip_left [expr {$inner_left + $writer_width + $region_gap}]
set strip_right [expr {$inner_right - $packer_width - $region_gap}]
set strip_width [expr {$strip_right - $strip_left}]
set lane_top [expr {$core_top - $sram_height - $macro_halo - $wrapper_space}]
set lane_bottom [expr {$core_y + $sram_height + $macro_halo + $wrapper_space}]
dict set regions lane0 [list $strip_left [expr {$lane_top - [region_size lane0] / $strip_width}] $strip_right $lane_top]
dict set regions lane1 [list $strip_left $lane_bottom $strip_right [expr {$lane_bottom + [region_size lane1] / $strip_width}]]

set strip_height [expr {[region_size strip] / $strip_width}]
set centre_y [expr {$core_y + $core_height / 2}]
dict set regions strip [list $strip_left [expr {$centre_y - $strip_height / 2}] $strip_right [expr {$centre_y + $strip_height / 2}]]

set halos {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    lappend halos [list [expr {double([$box xMin]) / $dbu - $macro_halo}] [expr {double([$box yMin]) / $dbu - $macro_halo}] \
        [expr {double([$box xMax]) / $dbu + $macro_halo}] [expr {double([$box yMax]) / $dbu + $macro_halo}]]
}

# boundary cells beside their pads. Along each edge a box is centred on its pad where the band is free. A
# pad in front of an sram row gets the nearest free stretch of its edge instead, a channel between two
# macros or the end of the row, and two boxes that share a channel are stacked inwards from the edge.
set boundary_length 24.0
set edge_span [dict create west [list $core_y $core_top] east [list $core_y $core_top] \
    north [list $core_x $core_right] south [list $core_x $core_right]]
set edge_depth [dict create west $band_side east $band_side north $band_top south $band_top]

proc free_stretches {edge} {
    global core_x core_y core_right core_top halos edge_span edge_depth
    set depth [dict get $edge_depth $edge]
    switch $edge {
        west { set band [list $core_x $core_y [expr {$core_x + $depth}] $core_top] }
        east { set band [list [expr {$core_right - $depth}] $core_y $core_right $core_top] }
        north { set band [list $core_x [expr {$core_top - $depth}] $core_right $core_top] }
        south { set band [list $core_x $core_y $core_right [expr {$core_y + $depth}]] }
    }
    lassign $band bx0 by0 bx1 by1
    set stretches [list [dict get $edge_span $edge]]
    foreach halo $halos {
        lassign $halo hx0 hy0 hx1 hy1
        if {!($hx0 < $bx1 && $bx0 < $hx1 && $hy0 < $by1 && $by0 < $hy1)} continue
        if {$edge in {west east}} {
            lassign [list $hy0 $hy1] cut_low cut_high
        } else {
            lassign [list $hx0 $hx1] cut_low cut_high
        }
        set kept {}
        foreach stretch $stretches {
            lassign $stretch low high
            if {$cut_low > $low} {
                lappend kept [list $low [expr {min($high, $cut_low)}]]
            }
            if {$cut_high < $high} {
                lappend kept [list [expr {max($low, $cut_high)}] $high]
            }
        }
        set stretches $kept
    }

    # a stretch narrower than a flop with its padding holds no cell
    set usable {}
    foreach stretch $stretches {
        if {[lindex $stretch 1] - [lindex $stretch 0] >= 16.0} {
            lappend usable $stretch
        }
    }
    return $usable
}

# each cell to the nearest free stretch of its pad's edge
set placements [dict create]
dict for {unit entry} $boundary_pads {
    lassign $entry pad edge
    if {![dict exists $unit_insts $unit] || [llength [dict get $unit_insts $unit]] == 0} {
        error "no boundary cells found for $pad"
    }
    set box [[$block findInst $pad] getBBox]
    set centre [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2.0 / $dbu : ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set best ""
    foreach stretch [free_stretches $edge] {
        lassign $stretch low high
        set distance [expr {$centre < $low ? $low - $centre : ($centre > $high ? $centre - $high : 0.0)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $stretch
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no free stretch of the $edge core edge for $pad"
    }
    dict lappend placements [list $edge {*}$best] [list $unit $centre]
}

dict for {key members} $placements {
    lassign $key edge low high
    set depth [dict get $edge_depth $edge]
    set width [expr {$high - $low}]
    set members [lsort -real -index 1 $members]
    set lengths [lmap member $members {
        expr {min($width, max($boundary_length, [region_size [lindex $member 0]] / $depth))}
    }]
    set spans {}
    if {[::tcl::mathop::+ {*}$lengths] <= $width} {
        # side by side, each as near its pad as its neighbours allow
        set end $low
        foreach member $members length $lengths {
            set start [expr {max($end, [lindex $member 1] - $length / 2.0)}]
            set end [expr {$start + $length}]
            lappend spans [list $start $end 0.0 [expr {max($depth, [region_size [lindex $member 0]] / $length)}]]
        }
        set limit $high
        for {set index [expr {[llength $spans] - 1}]} {$index >= 0} {incr index -1} {
            lassign [lindex $spans $index] start end inner outer
            if {$end > $limit} {
                set start [expr {$start - ($end - $limit)}]
                set end $limit
            }
            lset spans $index [list $start $end $inner $outer]
            set limit $start
        }
    } else {
        # stacked, the cell nearest the stretch at the edge
        set middle_point [expr {($low + $high) / 2.0}]
        set order [lsort -real -index 1 [lmap member $members {
            list [lindex $member 0] [expr {abs([lindex $member 1] - $middle_point)}]
        }]]
        set stacked [dict create]
        set inner 0.0
        foreach member $order {
            set outer [expr {$inner + max($depth, [region_size [lindex $member 0]] / $width)}]
            dict set stacked [lindex $member 0] [list $low $high $inner $outer]
            set inner $outer
        }
        set spans [lmap member $members {dict get $stacked [lindex $member 0]}]
    }
    foreach member $members span $spans {
        lassign $span start end inner outer
        switch $edge {
            west { set box [list [expr {$core_x + $inner}] $start [expr {$core_x + $outer}] $end] }
            east { set box [list [expr {$core_right - $outer}] $start [expr {$core_right - $inner}] $end] }
            north { set box [list $start [expr {$core_top - $outer}] $end [expr {$core_top - $inner}]] }
            south { set box [list $start [expr {$core_y + $inner}] $end [expr {$core_y + $outer}]] }
        }
        dict set regions [lindex $member 0] $box
    }
}

# regions must not overlap each other or the macro halos
set boxes [concat [dict values $regions] $halos]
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
    set line [format "%-20s %6d cells %9.0f um2 needed  box %7.1f %7.1f %7.1f %7.1f  density %.2f" $unit \
        [llength [dict get $unit_insts $unit]] [dict get $unit_area $unit] $x0 $y0 $x1 $y1 \
        [expr {[dict get $unit_area $unit] / (($x1 - $x0) * ($y1 - $y0))}]]
    puts $line
    puts $handle $line
}
close $handle
