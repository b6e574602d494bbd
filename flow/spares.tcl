set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# logic cells, ties aside
set logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$master getType] eq "CORE" && ![string match sg13g2_tie* [$master getName]]} {
        incr logic_cells
    }
}

# one cluster: gates for small fixes, a mux, a flop with reset, and two ties so that no tie drives more than
# the library's fanout limit of 8
set spare_cells {
    inv0 sg13g2_inv_2 inv1 sg13g2_inv_2 nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1
    nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1 mux sg13g2_mux2_1 flop sg13g2_dfrbp_1
}
set spare_ties {tie0 tie1}
set tie_fanout 8
set spare_share 0.01
set cluster_size [expr {[dict size $spare_cells] + [llength $spare_ties]}]
set cluster_count [expr {max(1, round($spare_share * $logic_cells / $cluster_size))}]

# keep-outs: macro halos, the channels between macros, and a margin inside the core edge
set cluster_width [expr {round(24.0 * $dbu)}]
set cluster_height [expr {round(16.0 * $dbu)}]
set edge_margin [expr {round(10.0 * $dbu)}]
set keep_outs {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc cluster_fits {x y} {
    global core keep_outs cluster_width cluster_height edge_margin
    set x0 [expr {$x - $cluster_width / 2}]
    set y0 [expr {$y - $cluster_height / 2}]
    set x1 [expr {$x0 + $cluster_width}]
    set y1 [expr {$y0 + $cluster_height}]
    if {$x0 < [$core xMin] + $edge_margin || $y0 < [$core yMin] + $edge_margin ||
        $x1 > [$core xMax] - $edge_margin || $y1 > [$core yMax] - $edge_margin} {
        return 0
    }
    foreach box $keep_outs {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return 0
        }
    }
    return 1
}

proc grid_points {columns rows} {
    global core
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
            set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $rows)}]
            if {[cluster_fits $x $y]} {
                lappend points [list $column $row $x $y]
            }
        }
    }
    return $points
}

# the smallest near-square grid over the core whose free points hold the clusters; of two grids of one size,
# the one with fewer free points
set size [expr {int(ceil(sqrt($cluster_count)))}]
set points {}
while {![llength $points]} {
    foreach shape [list [list $size $size] [list $size [expr {$size + 1}]] [list [expr {$size + 1}] $size]] {
        set found [grid_points {*}$shape]
        if {[llength $found] >= $cluster_count && (![llength $points] || [llength $found] < [llength $points])} {
            set points $found
            lassign $shape grid_columns grid_rows
        }
        if {[lindex $shape 0] == [lindex $shape 1] && [llength $points]} break
    }
    incr size
    if {$size > 100} {
        error "no grid over the core leaves room for $cluster_count spare clusters"
    }
}

# rows by their lower edge, to snap each cluster onto two of them
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] $row
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc row_at {x y} {
    if {![dict exists $::rows $y]} {
        error "no row at [ord::dbu_to_microns $y] um for a spare cell"
    }
    foreach row [dict get $::rows $y] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax]} {
            return $row
        }
    }
    error "no row at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um for a spare cell"
}

proc place_spare {inst x y} {
    set row [row_at $x $y]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# clusters: ties and the flop on the lower row, gates and the mux on the upper
set spares {}
set cluster 0
foreach point $points {
    lassign $point column row x y
    set left [expr {[$core xMin] + (($x - $cluster_width / 2 - [$core xMin]) / $site_width) * $site_width}]
    set bottom [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]

    set ties {}
    set lower_x $left
    foreach kind $spare_ties {
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_${cluster}_$kind]
        set net [odb::dbNet_create $block spare_${cluster}_${kind}_lo]
        [$tie findITerm L_LO] connect $net
        place_spare $tie $lower_x $bottom
        set lower_x [expr {$lower_x + [[$tie getMaster] getWidth] + 2 * $site_width}]
        lappend ties $net
        lappend spares $tie
    }

    set upper_x $left
    set tied 0
    dict for {kind master_name} $spare_cells {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master spare_${cluster}_$kind]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set tie [lindex $ties [expr {$tied / $tie_fanout}]]
            if {$tie eq ""} {
                error "cluster $cluster has more inputs than its ties may drive"
            }
            $iterm connect $tie
            incr tied
        }
        if {$kind eq "flop"} {
            place_spare $inst $lower_x $bottom
        } else {
            place_spare $inst $upper_x [expr {$bottom + $row_height}]
            set upper_x [expr {$upper_x + [$master getWidth] + 2 * $site_width}]
        }
        lappend spares $inst
    }
    incr cluster
}

# combinational spares and ties are held against repair; the flops stay free for the tree builder. global_connect
# skips cells that are held, so the supplies are joined first
global_connect
foreach inst $spares {
    if {![string match sg13g2_df* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}

# every net of a spare joins spares alone, so none lies on a scan chain or on a functional net
set shared {}
foreach inst $spares {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            if {![string match spare_* [[$other getInst] getName]]} {
                lappend shared [$net getName]
            }
        }
        if {[llength [$net getBTerms]]} {
            lappend shared [$net getName]
        }
    }
}
if {[llength $shared]} {
    error "spare nets reach design cells or ports: [lrange [lsort -unique $shared] 0 4]"
}

# report
set counts [dict create]
foreach inst $spares {
    dict incr counts [[$inst getMaster] getName]
}
set pitch_x [expr {[$core dx] / double($grid_columns) / $dbu}]
set pitch_y [expr {[$core dy] / double($grid_rows) / $dbu}]
set handle [open $reports/spares.txt w]
puts $handle [format "logic cells          %d" $logic_cells]
puts $handle [format "target               %.1f%%, %d clusters of %d cells" [expr {100 * $spare_share}] $cluster_count $cluster_size]
puts $handle [format "grid                 %d columns x %d rows over the core, pitch %.1f x %.1f um" \
    $grid_columns $grid_rows $pitch_x $pitch_y]
puts $handle [format "clusters             %d, %d grid points fall on macros, their halos, channels or the core margin" \
    [llength $points] [expr {$grid_columns * $grid_rows - [llength $points]}]]
puts $handle [format "%-20s %6s" master count]
dict for {master count} $counts {
    puts $handle [format "%-20s %6d" $master $count]
}
puts $handle [format "%-20s %6d (%.2f%% of the logic cells)" total [llength $spares] \
    [expr {100.0 * [llength $spares] / $logic_cells}]]
puts $handle [format "%-8s %6s %6s %9s %9s" cluster column row "x (um)" "y (um)"]
set cluster 0
foreach point $points {
    lassign $point column row x y
    puts $handle [format "%-8d %6d %6d %9.1f %9.1f" $cluster $column $row [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr cluster
}
close $handle
puts [exec head -n [expr {[dict size $counts] + 6}] $reports/spares.txt]

# the spares were made in the database behind the estimator's back, and repair stops on stale parasitics
# (EST-0104) unless they are estimated again
estimate_parasitics -placement
