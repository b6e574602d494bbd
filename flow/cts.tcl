source flow/setup.tcl
load_stage 3_2_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the scan enable is constant under the functional case analysis, so repair_design leaves its 3,587 loads on
# one inverter until test_mode is freed (read_constraints sets it again after the tree)
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
set_max_fanout 8 [current_design]
repair_design

# the out_clk boundary multiplexer would pull the root net across the die, so its core input joins the packer
# branch after the tree
set out_clk_pin [[$block findInst u_boundary.u_out_clk.u_mux.u_cell] findITerm A0]
$out_clk_pin disconnect

# the boundary cells that observe in_clk and spi_sck, and the capture of out_clk, are no sinks of the trees;
# they leave the pad nets now and come back to them, ahead of every tree buffer, once the trees are built
set observers {}
foreach pad {u_pad_in_clk u_pad_spi_sck} {
    foreach iterm [[[[$block findInst $pad] findITerm p2c] getNet] getITerms] {
        if {[string match u_boundary.* [[$iterm getInst] getName]]} {
            lappend observers $iterm $pad
        }
    }
}
if {[llength $observers] != 6} {
    error "found [expr {[llength $observers] / 2}] boundary pins on the clock pad nets, expected 3"
}
foreach {iterm pad} $observers {
    $iterm disconnect
}

# a buf_16 after the driver of a net, which keeps its loads and its name
proc buffer_after_driver {net name x y} {
    set block [ord::get_db_block]
    set driver [$net getFirstOutput]
    set input [odb::dbNet_create $block ${name}_in]
    $input setSigType CLOCK
    $driver disconnect
    $driver connect $input
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# root buffer beside the in_clk pad, just beyond the boundary cell's region, since the pad drives a long wire
# slowly
lassign [[[$block findInst u_pad_in_clk] findITerm p2c] getAvgXY] found pad_x pad_y
set observer_region [lindex [[$block findRegion boundary_in_clk] getBoundaries] 0]
buffer_after_driver [$block findNet clk] clkbuf_root [expr {[$observer_region xMax] + 5 * $dbu}] $pad_y

# clock gates beside their loads, each with a buffer on its output, because slgcp_1 has a weak drive
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gates $inst
    }
}
foreach inst $gates {
    set net [[$inst findITerm GCLK] getNet]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    set master [$inst getMaster]
    set x [expr {round($sum_x / $count - [$master getWidth] / 2)}]
    set y [expr {round($sum_y / $count - [$master getHeight] / 2)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$count > 2} {
        buffer_after_driver $net clkbuf_[string map {. _} [$inst getName]] $x $y
    }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
global_connect

# tree
estimate_parasitics -placement
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 250 -apply_ndr none -repair_clock_nets

# out_clk from the ungated clk net that feeds the packer gate
insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins u_core.u_cg_packer.u_gate/CLK] \
    -buffer_name clkbuf_out_clk -net_name clk_out_tap
set packer_gate [$block findInst u_core.u_cg_packer.u_gate]
$out_clk_pin connect [[$packer_gate findITerm CLK] getNet]

# the fanout limit of 8 holds on clock nets too, and a few tree roots drive 16, so their loads are shared out
# among new buffers of eight loads each, placed at the middle of their loads
set split 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
    }
    if {[llength $loads] <= 8} continue
    set loads [lsort -integer -index 1 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
        set group [lrange $loads $first [expr {$first + 7}]]
        set branch [odb::dbNet_create $block clknet_split_$split]
        $branch setSigType CLOCK
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_split_$split]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        foreach load $group {
            [lindex $load 0] disconnect
            [lindex $load 0] connect $branch
        }
        set x [expr {round([::tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group])}]
        set y [expr {round([::tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr split
    }
}
puts "$split buffers share out wide clock nets"

foreach {iterm pad} $observers {
    $iterm connect [[[$block findInst $pad] findITerm p2c] getNet]
}
detailed_placement
global_connect

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# rising-edge clock arrival with the late derate, slow corner for max
proc clock_arrival {pin min_max} {
    sta::find_timing
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
    if {$path eq "NULL"} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return [expr {[$path arrival] * 1e9}]
}

proc mean {values} {
    return [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc flop_arrivals {pattern} {
    set arrivals {}
    foreach cell [get_cells -filter "ref_name =~ sg13g2_sdfrbp*" $pattern] {
        lappend arrivals [clock_arrival [get_pins [get_full_name $cell]/CLK] max]
    }
    return $arrivals
}

# register clock pins below a net, through the tree buffers
proc tree_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set found [concat $found [tree_sinks [[$inst findITerm X] getNet]]]
        } else {
            lappend found [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $found
}

# delay cells ahead of a pin, on the net that feeds it
proc delay_ahead {pin count name {cell sg13g2_dlygate4sd3_1}} {
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
            -buffer_name ${name}_$index -net_name ${name}_net_$index
    }
    estimate_parasitics -placement
}

# the ungated flops hang on the root with neither gate nor subtree, so a delay chain ahead of their own
# tree brings them to the mean of the gated flops
report_worst_slack -max -digits 3
set flop_mean [mean [flop_arrivals *]]
set ungated_root [[[$block findNet clk_regs] getFirstOutput] getInst]
set ungated_sinks [tree_sinks [$block findNet clk_regs]]
set ungated_start [mean [lmap pin $ungated_sinks {clock_arrival $pin max}]]
set ungated_delays 0
while {$flop_mean - [mean [lmap pin $ungated_sinks {clock_arrival $pin max}]] > 0.3} {
    delay_ahead [$ungated_root getName]/A 1 clkdly_ungated_$ungated_delays
    incr ungated_delays
}
puts [format "ungated flops from %.3f to %.3f ns with %d delay cells" $ungated_start \
    [mean [lmap pin $ungated_sinks {clock_arrival $pin max}]] $ungated_delays]

# the mbist branch is shallow and would clock its flops with the macros, which leaves no hold margin on
# the bist pins of the macros
delay_ahead u_core.u_cg_mbist.u_gate/CLK 1 clkdly_mbist

# out_clk leaves ahead of the packer gate, but the soft data still needs delay after its registers to hold
# at the fast corner, where the pad rises slower than it falls. The delay goes ahead of the boundary
# multiplexer, so that the update path of boundary test holds none of it. The sign-off gives out_clk no
# pessimism credit through its own multiplexer, 0.13 ns, so a dlygate4sd2 follows the dlygate4sd3, which took
# the hold slack without that credit from 0.07 to 0.21 ns after the tree, for 0.3 ns of setup at the slow corner.
foreach port [get_ports {out_soft[*] out_valid}] {
    set name [string map {[ _ ] {}} [get_full_name $port]]
    delay_ahead u_boundary.u_$name.u_mux.u_cell/A0 1 dly_$name
    delay_ahead u_boundary.u_$name.u_mux.u_cell/A0 1 dly_${name}_short sg13g2_dlygate4sd2_1
}

detailed_placement

# tree figures
proc report_tree {file} {
    set flops [flop_arrivals *]
    set macros [lmap pin [get_pins *.u_macro/A_CLK] {clock_arrival $pin max}]
    set handle [open $file w]
    puts $handle [format "%-12s %5s %7s %7s %7s" "sinks" count min max mean]
    puts $handle [format "%-12s %5d %7.3f %7.3f %7.3f" "scan flops" [llength $flops] \
        [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] [mean $flops]]
    puts $handle [format "%-12s %5d %7.3f %7.3f %7.3f" "sram clocks" [llength $macros] \
        [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros] [mean $macros]]
    puts $handle [format "sram lead %.3f ns, out_clk multiplexer %.3f ns, out_clk pad %.3f ns" \
        [expr {[mean $flops] - [mean $macros]}] [clock_arrival [get_pins u_boundary.u_out_clk.u_mux.u_cell/A0] max] \
        [clock_arrival [get_pins u_pad_out_clk/c2p] max]]
    close $handle
    puts [exec cat $file]
}

# every pin that a clock pad's net reaches, through tree buffers, inverters, delay cells and clock gates, with the
# net it hangs on
proc tree_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set output ""
        switch -glob [[$inst getMaster] getName] {
            sg13g2_buf_* - sg13g2_dlygate* { set output X }
            sg13g2_inv_* { set output Y }
            sg13g2_slgcp_* { if {[[$iterm getMTerm] getName] eq "CLK"} { set output GCLK } }
        }
        if {$output ne "" && ![string match u_boundary.* [$inst getName]] && [[$inst findITerm $output] getNet] ne "NULL"} {
            set found [concat $found [tree_loads [[$inst findITerm $output] getNet]]]
        } else {
            lappend found [list [$inst getName]/[[$iterm getMTerm] getName] [$net getName]]
        }
    }
    return $found
}

# clk and sck loads by net. The observing boundary cells must hang on their pad's own net, ahead of every tree
# buffer, and the only boundary pin in a tree is the core input of the out_clk multiplexer.
proc report_clock_loads {file} {
    set block [ord::get_db_block]
    set handle [open $file w]
    set problems {}
    foreach {pad observer} {u_pad_in_clk u_boundary.u_in_clk u_pad_spi_sck u_boundary.u_spi_sck} {
        set pad_net [[[$block findInst $pad] findITerm p2c] getNet]
        set loads [lsort -index 0 [tree_loads $pad_net]]
        set in_tree 0
        foreach load $loads {
            lassign $load pin net
            if {$net ne [$pad_net getName]} {
                incr in_tree
                if {[string match u_boundary.* $pin] && $pin ne "u_boundary.u_out_clk.u_mux.u_cell/A0"} {
                    lappend problems "$pin is in the tree of $pad"
                }
            }
        }
        set observing [lsearch -all -inline -index 0 $loads $observer.*]
        if {[llength $observing] == 0} {
            lappend problems "$observer is not on the net of $pad"
        }
        foreach load $observing {
            if {[lindex $load 1] ne [$pad_net getName]} {
                lappend problems "[lindex $load 0] is behind the tree of $pad"
            }
        }
        puts $handle "$pad drives [$pad_net getName], which reaches [llength $loads] pins, $in_tree of them below a tree buffer"
        foreach load $loads {
            puts $handle [format "  %-60s %s" {*}$load]
        }
    }
    close $handle
    if {[llength $problems]} {
        error "clock loads: [join [lrange $problems 0 4] {; }]"
    }
}

# tck reaches the TAP and the 43 boundary cells around the pad ring
proc report_tck {file} {
    set pins [all_registers -clock [get_clocks tck] -clock_pins]
    set boundary [llength [lsearch -all [lmap pin $pins {get_full_name $pin}] u_boundary.*]]
    set handle [open $file w]
    puts $handle "tck register clocks [llength $pins], $boundary of them in the boundary cells"
    close $handle
    # the latency report gives the skew of each edge pair, since report_clock_skew stops on -clocks in this release
    report_clock_latency -clocks [get_clocks tck] -digits 3 >> $file
    puts [exec cat $file]
}

# setup and hold by corner
proc report_slack {file} {
    set handle [open $file w]
    foreach corner {slow fast} {
        foreach {check min_max} {setup max hold min} {
            puts $handle [format "%-5s %-5s wns %7.3f tns %9.3f" $corner $check \
                [sta::worst_slack -corner $corner -$min_max] [sta::total_negative_slack -corner $corner -$min_max]]
        }
    }
    close $handle
    puts [exec cat $file]
}

# the soft outputs are left out of repair and of the slack figures, because with both corners loaded the
# forwarded clock's latency mixes them
set soft_outputs [get_ports {out_soft[*] out_valid}]
set_false_path -to $soft_outputs
report_tree $reports/cts_tree.txt
report_slack $reports/cts_slack_tree.txt

# repair, setup at the slow corner and hold at the fast one, with the delay cells kept as placed
set delay_cells [get_cells {clkdly_* dly_*}]
set_dont_touch $delay_cells
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05
unset_dont_touch $delay_cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
report_tree $reports/cts_tree.txt
report_slack $reports/cts_slack.txt
report_clock_skew -digits 3 > $reports/cts_skew.txt
report_clock_loads $reports/cts_clock_loads.txt
report_tck $reports/cts_tck.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout slew capacitance} \
    -format full_clock_expanded -digits 3 > $reports/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {fanout slew capacitance} \
    -format full_clock_expanded -digits 3 > $reports/cts_hold_paths.txt
utl::teeStringBegin
report_design_area
set handle [open $reports/cts_area.txt w]
puts $handle [utl::teeStringEnd]
close $handle

unset_path_exceptions -to $soft_outputs
save_stage 4_cts
