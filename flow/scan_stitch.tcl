set block [ord::get_db_block]
set db [ord::get_db]

proc net_of {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "instance $inst_name not found"
    }
    return [[$inst findITerm $pin] getNet]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# output net of a flop, made where the design leaves Q open
proc output_net {flop} {
    set iterm [$flop findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$flop getName]_scan]
        $iterm connect $net
    }
    return $net
}

# a synchronizer's first stage takes its data from another clock, a pad or a constant
proc first_stage {flop} {
    set driver [[[$flop findITerm D] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        return 1
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_IOPad* $master] || [string match sg13g2_tie* $master]} {
        return 1
    }
    return [expr {[string match sg13g2_df* $master] || [string match sg13g2_dl* $master]}]
}

set scan_select NULL
foreach name {u_core.scan_sel u_core.u_tap.scan_sel} {
    set scan_select [$block findNet $name]
    if {$scan_select ne "NULL"} break
}
if {$scan_select eq "NULL"} {
    error "scan select net not found"
}

# chains k = 0..7 run from in_i[k] to out_soft[k], chains 8..15 from in_q[k-8] to out_soft[k]
set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
    set source [expr {$chain < 8 ? "u_pad_in_i_$chain" : "u_pad_in_q_[expr {$chain - 8}]"}]
    set y [lindex [centre [$block findInst $source]] 1]
    lappend chains [list $chain $source u_pad_out_soft_$chain $y]
}
set chains [lsort -integer -index 3 $chains]

set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        lappend flops [concat [list $inst] [centre $inst]]
    }
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]
if {$total < 16} {
    error "only $total scan flops"
}

# horizontal bands of equal length, south to north, each stitched west to east
set handle [open $reports/scan_chains.txt w]
set start 0
foreach chain_entry $chains band {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    lassign $chain_entry chain source sink
    set end [expr {($band + 1) * $total / 16}]
    set members [lsort -integer -index 1 [lrange $flops $start [expr {$end - 1}]]]
    set start $end

    set last [expr {[llength $members] - 1}]
    while {$last > 0 && [first_stage [lindex $members $last 0]]} {
        incr last -1
    }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

    set previous [net_of $source p2c]
    foreach member $members {
        set flop [lindex $member 0]
        set input [$flop findITerm SCD]
        $input disconnect
        $input connect $previous
        set previous [output_net $flop]
    }

    # the chain end takes over the core's value ahead of the boundary multiplexer, which shift mode holds on
    # the core side, and the scan multiplexer starts beside the boundary cell's region, towards the core
    set pad [$block findInst $sink]
    set boundary_name u_boundary.u_[string range $sink 6 end].u_mux.u_cell
    set boundary_mux [$block findInst $boundary_name]
    if {$boundary_mux eq "NULL"} {
        error "boundary multiplexer $boundary_name not found"
    }
    set core_input [$boundary_mux findITerm A0]
    set functional [$core_input getNet]
    set selected [odb::dbNet_create $block u_core.scan_out_$chain]
    set mux [odb::dbInst_create $block [$db findMaster sg13g2_mux2_1] u_core.u_scan_mux_$chain]
    [$mux findITerm A0] connect $functional
    [$mux findITerm A1] connect $previous
    [$mux findITerm S] connect $scan_select
    $core_input disconnect
    $core_input connect $selected
    [$mux findITerm X] connect $selected
    set region [$block findRegion boundary_[string range $sink 6 end]]
    if {$region eq "NULL"} {
        error "no boundary region for $sink"
    }
    set area [lindex [$region getBoundaries] 0]
    set core [$block getCoreArea]
    set mux_y [expr {max([$core yMin], min([$core yMax] - 10000, [lindex [centre $pad] 1]))}]
    $mux setLocation [expr {[$area xMin] - 10 * [$block getDbUnitsPerMicron]}] $mux_y
    $mux setPlacementStatus PLACED

    puts $handle [format "chain %2d %-16s %-20s %5d flops  first %s  last %s" $chain $source $sink [llength $members] \
        [[lindex $members 0 0] getName] [[lindex $members end 0] getName]]
}
close $handle
puts [exec cat $reports/scan_chains.txt]
