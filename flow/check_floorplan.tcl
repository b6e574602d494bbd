source flow/setup.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/3_2_place.odb"}]
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0
set lines {}

proc result {name passed detail} {
    global failures lines
    if {!$passed} {
        incr failures
    }
    lappend lines [format "%-4s %-22s %s" [expr {$passed ? "pass" : "FAIL"}] $name $detail]
}

# loads of a net, also behind buffers that repair inserted
proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} {
            set found [concat $found [sinks [[$inst findITerm X] getNet]]]
        } else {
            lappend found $iterm
        }
    }
    return $found
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# utilization of cells and macros over the core, 52% when routed, which the tree and repair reach
# from no less than 44% at placement
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] || [$master isBlock]} {
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $used / $core_area}]
result utilization [expr {$utilization >= 44.0 && $utilization <= 56.0}] [format "%.1f%% (44 to 56)" $utilization]
set aspect [expr {double([$core dx]) / [$core dy]}]
result "square core" [expr {abs($aspect - 1.0) < 0.01}] [format "%.1f x %.1f um" [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}]]

# sram rows: even banks north in R0 against the top edge, odd banks south in MX against the bottom edge, bank then
# buffer west to east
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend macros $inst
    }
}
set row_problems {}
set rows [dict create north {} south {}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![regexp {u_sram_([0-3])_([01])\.u_macro$} $name -> bank buffer]} {
        lappend row_problems "$name unexpected"
        continue
    }
    if {$bank % 2 == 0} {
        set row north
        set flush [expr {[$box yMax] == [$core yMax]}]
        set wanted R0
    } else {
        set row south
        set flush [expr {[$box yMin] == [$core yMin]}]
        set wanted MX
    }
    if {[$inst getOrient] ne $wanted} {
        lappend row_problems "$name is [$inst getOrient], not $wanted"
    }
    if {!$flush} {
        lappend row_problems "$name is not flush with the $row core edge"
    }
    dict lappend rows $row [list [$box xMin] [expr {($bank / 2) * 2 + $buffer}] $name [$box xMax]]
}
foreach row {north south} {
    set sorted [lsort -integer -index 0 [dict get $rows $row]]
    if {[llength $sorted] != 4} {
        lappend row_problems "$row row has [llength $sorted] macros"
        continue
    }
    for {set column 0} {$column < 4} {incr column} {
        if {[lindex $sorted $column 1] != $column} {
            lappend row_problems "[lindex $sorted $column 2] is in column $column"
        }
        if {$column > 0 && [lindex $sorted $column 0] - [lindex $sorted [expr {$column - 1}] 3] < 40 * $dbu} {
            lappend row_problems "[lindex $sorted $column 2] is less than 40 um from its neighbour"
        }
    }
}
result "macro rows" [expr {[llength $row_problems] == 0 && [llength $macros] == 8}] \
    [expr {[llength $row_problems] ? [join $row_problems "; "] : "8 macros, north R0, south MX, 40 um apart"}]

# keep-outs: a placement blockage tied to every macro, 10 um beyond it
set missing {}
foreach inst $macros {
    set found 0
    foreach blockage [$block getBlockages] {
        if {[$blockage getInstance] ne $inst || [$blockage isSoft]} continue
        set halo [$blockage getBBox]
        set box [$inst getBBox]
        if {[$halo xMin] <= [$box xMin] - 10 * $dbu && [$halo xMax] >= [$box xMax] + 10 * $dbu &&
            [$halo yMin] <= [$box yMin] - 10 * $dbu && [$halo yMax] >= [$box yMax] + 10 * $dbu} {
            set found 1
        }
    }
    if {!$found} {
        lappend missing [$inst getName]
    }
}
result "macro keep-outs" [expr {[llength $missing] == 0}] [expr {[llength $missing] ? "missing on $missing" : "10 um halo on every macro"}]

# pads: each on its edge, clocks at the middle of theirs, spi and tap at the west ends, core supplies spread
set edges [dict create west {} east {} north {} south {}]
foreach inst [$block getInsts] {
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
    lassign [centre $inst] x y
    set size [expr {[$die dx] / $dbu}]
    set distances [list [list west $x] [list east [expr {$size - $x}]] [list south $y] [list north [expr {$size - $y}]]]
    set edge [lindex [lsort -real -index 1 $distances] 0 0]
    dict lappend edges $edge [list [expr {$edge in {west east} ? $y : $x}] [$inst getName]]
}
set rules {
    west {^u_pad_(in_i_[0-7]|in_q_[0-7]|in_valid|in_clk)$}
    east {^u_pad_(out_soft_([0-9]|1[0-5])|out_valid|out_clk)$}
    north {^u_pad_(spi_sck|spi_cs_n|spi_mosi|spi_miso|test_mode|irq|vdd_n[0-2]|vss_n[01]|iovdd_n[01]|iovss_n[01])$}
    south {^u_pad_(tck|tms|tdi|tdo|trst_n|rst_n|vdd_s[01]|vss_s[0-2]|iovdd_s[01]|iovss_s[01])$}
}
set counts {west 18 east 18 north 15 south 15}
set pad_problems {}
set middle [expr {[$die dx] / $dbu / 2.0}]
dict for {edge pads} $edges {
    set pads [lsort -real -index 0 $pads]
    dict set edges $edge $pads
    if {[llength $pads] != [dict get $counts $edge]} {
        lappend pad_problems "$edge has [llength $pads] pads"
    }
    foreach pad $pads {
        if {![regexp [dict get $rules $edge] [lindex $pad 1]]} {
            lappend pad_problems "[lindex $pad 1] on $edge"
        }
    }
}
foreach {edge clock} {west u_pad_in_clk east u_pad_out_clk} {
    foreach pad [dict get $edges $edge] {
        if {[lindex $pad 1] eq $clock && abs([lindex $pad 0] - $middle) > 50.0} {
            lappend pad_problems "$clock is [format %.0f [expr {[lindex $pad 0] - $middle}]] um from the middle"
        }
    }
}
foreach {edge group} {north {spi_sck spi_cs_n spi_mosi spi_miso} south {tck tms tdi tdo trst_n rst_n}} {
    set signals {}
    foreach pad [dict get $edges $edge] {
        set name [string range [lindex $pad 1] 6 end]
        if {![regexp {^(io)?v(dd|ss)_} $name]} {
            lappend signals $name
        }
    }
    if {[lsort [lrange $signals 0 [expr {[llength $group] - 1}]]] ne [lsort $group]} {
        lappend pad_problems "the west end of $edge holds $signals"
    }
    set positions {}
    foreach pad [dict get $edges $edge] {
        if {[regexp {^u_pad_v(dd|ss)_} [lindex $pad 1]]} {
            lappend positions [lindex $pad 0]
        }
    }
    set gaps {}
    foreach left [lrange $positions 0 end-1] right [lrange $positions 1 end] {
        lappend gaps [expr {$right - $left}]
    }
    if {[llength $gaps] != 4 || [tcl::mathfunc::max {*}$gaps] > 1.5 * [tcl::mathfunc::min {*}$gaps]} {
        lappend pad_problems "core supplies on $edge are not spread ([llength $positions] pads)"
    }
}
result "pad sides" [expr {[llength $pad_problems] == 0}] \
    [expr {[llength $pad_problems] ? [join [lrange $pad_problems 0 5] "; "] : "66 pads on their edges and in order"}]

# scan chains: 16 from the west sample pads to the east soft pads, west to east, not ending on a first stage
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set chain_problems {}
set stitched 0
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
    set source [expr {$chain < 8 ? "u_pad_in_i_$chain" : "u_pad_in_q_[expr {$chain - 8}]"}]
    set net [[[$block findInst $source] findITerm p2c] getNet]
    set length 0
    set last_x -1.0
    set backwards 0.0
    set last_flop ""
    while {1} {
        set next ""
        foreach iterm [sinks $net] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} break
        incr length
        set x [lindex [centre $next] 0]
        if {$last_x > $x} {
            set backwards [expr {max($backwards, $last_x - $x)}]
        }
        set last_x $x
        set last_flop $next
        set net [[$next findITerm Q] getNet]
        if {$length > $scan_flops} {
            lappend chain_problems "chain $chain loops"
            break
        }
    }
    # the scan multiplexer drives the core input of the pad's boundary multiplexer
    set end ""
    foreach iterm [sinks $net] {
        set inst [$iterm getInst]
        if {![string match sg13g2_mux2_* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "A1"} continue
        foreach load [sinks [[$inst findITerm X] getNet]] {
            set boundary [$load getInst]
            if {[[$load getMTerm] getName] eq "c2p"} {
                lappend chain_problems "chain $chain bypasses the boundary multiplexer of [$boundary getName]"
            }
            if {![string match u_boundary.*.u_mux.u_cell [$boundary getName]] || [[$load getMTerm] getName] ne "A0"} continue
            foreach pad_iterm [sinks [[$boundary findITerm X] getNet]] {
                if {[[$pad_iterm getMTerm] getName] eq "c2p"} {
                    set end [[$pad_iterm getInst] getName]
                }
            }
        }
    }
    if {$end ne "u_pad_out_soft_$chain"} {
        lappend chain_problems "chain $chain from $source ends at '$end'"
    }
    if {$backwards > 100.0} {
        lappend chain_problems "chain $chain steps [format %.0f $backwards] um west"
    }
    if {$last_flop ne ""} {
        set driver [[[$last_flop findITerm D] getNet] getFirstOutput]
        if {$driver ne "NULL" && [regexp {^sg13g2_(df|sdf|dl|IOPad|tie)} [[[$driver getInst] getMaster] getName]]} {
            lappend chain_problems "chain $chain ends on the first stage [$last_flop getName]"
        }
    }
    incr stitched $length
    lappend lengths $length
}
if {$stitched != $scan_flops} {
    lappend chain_problems "$stitched of $scan_flops scan flops are stitched"
}
result "scan chains" [expr {[llength $chain_problems] == 0}] [expr {[llength $chain_problems] ? [join [lrange $chain_problems 0 5] "; "] : \
    "16 chains, $stitched flops, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] long"}]

# signal layers: Metal1 to Metal5 in the flow, and no signal wire above
set layer_problems {}
if {$max_signal_layer ne "Metal5"} {
    lappend layer_problems "the flow routes signals up to $max_signal_layer"
}
set top_level [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
            lappend layer_problems "[$net getName] on [[$shape getTechLayer] getName]"
            break
        }
    }
}
result "signal layers" [expr {[llength $layer_problems] == 0}] \
    [expr {[llength $layer_problems] ? [join [lrange $layer_problems 0 3] "; "] : "$min_signal_layer to $max_signal_layer, Metal1 for pins"}]

# unit regions. Global placement fences every unit but the packer, and each fenced unit must keep at least 95%
# of its cells inside its region through repair and legalization. The packer band is only reported.
set region_share 95.0
set free_regions {packer}
set region_problems {}
set shares {}
foreach region [$block getRegions] {
    if {[string match boundary_* [$region getName]]} continue
    set box [lindex [$region getBoundaries] 0]
    set inside 0
    set members [$region getRegionInsts]
    foreach inst $members {
        lassign [centre $inst] x y
        if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
            incr inside
        }
    }
    set share [expr {[llength $members] ? 100.0 * $inside / [llength $members] : 0.0}]
    lappend lines [format "note region %-8s %5d of %5d cells inside (%.1f%%)" [$region getName] $inside [llength $members] $share]
    if {[$region getName] in $free_regions} continue
    lappend shares $share
    if {$share < $region_share} {
        lappend region_problems [format "%s %.1f%% inside" [$region getName] $share]
    }
}
if {[llength $shares] == 0} {
    lappend region_problems "no fenced unit regions in the database"
}
result "unit regions" [expr {[llength $region_problems] == 0}] [expr {[llength $region_problems] ? [join $region_problems "; "] : \
    [format "%d fenced units, %.1f%% to %.1f%% inside (at least %.0f%%)" [llength $shares] [tcl::mathfunc::min {*}$shares] \
    [tcl::mathfunc::max {*}$shares] $region_share]}]

# boundary cells. Every cell of a pad's boundary cell lies in the pad's region, and the region lies along the
# core edge that faces the pad, within 120 um of the pad along the edge and 50 um of the edge inwards.
set reach_along 120.0
set reach_in 50.0
set boundary_problems {}
set boundary_pads {}
set handle [open rtl/boundary_cells.csv]
gets $handle
while {[gets $handle line] >= 0} {
    if {[string trim $line] ne ""} {
        lappend boundary_pads [lindex [split [string trim $line] ,] 2]
    }
}
close $handle
set members [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_boundary\.u_([^.]+)\.} [$inst getName] -> port]} {
        dict lappend members u_pad_$port $inst
    }
}
set boundary_cells 0
set boundary_gaps {}
set mux_distances {}
foreach pad_name $boundary_pads {
    set pad [$block findInst $pad_name]
    set region [$block findRegion boundary_[string range $pad_name 6 end]]
    if {$pad eq "NULL" || $region eq "NULL" || ![dict exists $members $pad_name]} {
        lappend boundary_problems "$pad_name has no pad, region or cells"
        continue
    }
    set box [lindex [$region getBoundaries] 0]
    lassign [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]] x0 y0 x1 y1
    set outside {}
    foreach inst [dict get $members $pad_name] {
        lassign [centre $inst] x y
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
            lappend outside [$inst getName]
        }
        incr boundary_cells
    }
    if {[llength $outside]} {
        lappend boundary_problems "[llength $outside] cells of $pad_name outside its region, first [lindex $outside 0]"
    }
    set region_members [llength [$region getRegionInsts]]
    if {$region_members < [llength [dict get $members $pad_name]]} {
        lappend boundary_problems "region of $pad_name holds $region_members of [llength [dict get $members $pad_name]] cells"
    }

    # the core edge that faces the pad, and the region's distance from the pad along it and from it inwards
    lassign [centre $pad] pad_x pad_y
    set core_x0 [expr {[$core xMin] / $dbu}]
    set core_y0 [expr {[$core yMin] / $dbu}]
    set core_x1 [expr {[$core xMax] / $dbu}]
    set core_y1 [expr {[$core yMax] / $dbu}]
    set size [expr {[$die dx] / $dbu}]
    set distances [list [list west $pad_x] [list east [expr {$size - $pad_x}]] [list south $pad_y] [list north [expr {$size - $pad_y}]]]
    switch [lindex [lsort -real -index 1 $distances] 0 0] {
        west { lassign [list [expr {$x0 - $core_x0}] $pad_y $y0 $y1] inwards along low high }
        east { lassign [list [expr {$core_x1 - $x1}] $pad_y $y0 $y1] inwards along low high }
        north { lassign [list [expr {$core_y1 - $y1}] $pad_x $x0 $x1] inwards along low high }
        south { lassign [list [expr {$y0 - $core_y0}] $pad_x $x0 $x1] inwards along low high }
    }
    set gap [expr {$along < $low ? $low - $along : ($along > $high ? $along - $high : 0.0)}]
    lappend boundary_gaps $gap
    if {$gap > $reach_along || $inwards > $reach_in} {
        lappend boundary_problems [format "region of %s is %.0f um from the pad along the edge and %.0f um in" $pad_name $gap $inwards]
    }

    set mux [$block findInst u_boundary.u_[string range $pad_name 6 end].u_mux.u_cell]
    if {$mux ne "NULL"} {
        lassign [centre $mux] mux_x mux_y
        lassign [[$pad findITerm c2p] getAvgXY] found pin_x pin_y
        lappend mux_distances [expr {abs($mux_x - $pin_x / $dbu) + abs($mux_y - $pin_y / $dbu)}]
    }
}
if {[llength $boundary_pads] != 43 || $boundary_cells != [::tcl::mathop::+ {*}[lmap cells [dict values $members] {llength $cells}]]} {
    lappend boundary_problems "[llength $boundary_pads] pads in rtl/boundary_cells.csv and $boundary_cells of the boundary cells checked"
}
result "boundary cells" [expr {[llength $boundary_problems] == 0}] [expr {[llength $boundary_problems] ? [join [lrange $boundary_problems 0 4] "; "] : \
    [format "%d cells of %d pads in their regions, up to %.0f um from the pad along the edge" $boundary_cells \
    [llength $boundary_pads] [tcl::mathfunc::max {*}$boundary_gaps]]}]
if {[llength $mux_distances]} {
    lappend lines [format "note %d boundary multiplexers, %.0f to %.0f um from their pad inputs (Manhattan)" [llength $mux_distances] \
        [tcl::mathfunc::min {*}$mux_distances] [tcl::mathfunc::max {*}$mux_distances]]
}

set handle [open $reports/check_floorplan.txt w]
puts $handle "database $database"
foreach line $lines {
    puts $handle $line
}
close $handle
puts [join $lines "\n"]
if {$failures} {
    error "$failures floorplan checks failed"
}
