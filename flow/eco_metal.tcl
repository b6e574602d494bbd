source flow/setup.tcl
set ::clock_tree_built 1

set base $::env(ECO_BASE)
set change $::env(ECO_CHANGE)
if {[file normalize [file dirname $base.odb]] eq [file normalize $build]} {
    error "the ECO writes into $build, which holds its base $base.odb"
}
foreach file [list $base.odb $base.spef $change] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}
set started [clock seconds]
set steps {}
proc step_done {name since} {
    lappend ::steps [list $name [expr {[clock seconds] - $since}]]
}

read_db $base.odb
read_constraints
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# edits, for the change file
set touched_nets {}
set changed_pins {}
set taken {}

proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

# names as the netlist writes them, without the database's escapes
proc plain {name} {
    return [string map {\\ ""} $name]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# an unused spare has every input on a tie of its own cluster and no load on its outputs
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_lo [$net getName]])} {
            return 0
        }
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
            return 0
        }
    }
    return 1
}

# the nearest free spare of a kind (inv, nand, nor, mux, flop)
proc spare_near {kind target} {
    lassign [centre $target] x y
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp "^spare_\\d+_${kind}\\d*\$" $name] || $name in $::taken || ![spare_free $inst]} continue
        lassign [centre $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no free spare $kind left"
    }
    lappend ::taken [$best getName]
    lappend ::spare_lines [format "%-24s %-16s for %-36s %7.1f um away" [$best getName] [[$best getMaster] getName] \
        [plain [$target getName]] [expr {$best_distance / double($::dbu)}]]
    return $best
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "net $name exists already"
    }
    return $net
}

# input pins on a net, as instance and pin
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found [list [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    return $found
}

# moves one pin to a net; a dont_touch spare is released for the edit and held again after it
proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::touched_nets $old
    }
    $iterm connect $net
    $inst setDoNotTouch $held
    lappend ::touched_nets $net
    lappend ::changed_pins [list [plain [$inst getName]] $pin [expr {$old eq "NULL" ? "-" : [plain [$old getName]]}] \
        [plain [$net getName]]]
}

# timing before the change, from the base parasitics, with the soft outputs left out as in the finish stage
proc slack_figures {} {
    set soft_outputs [get_ports {out_soft[*] out_valid}]
    set_false_path -to $soft_outputs
    set figures {}
    foreach corner {slow fast} {
        foreach {check min_max} {setup max hold min} {
            lappend figures [list $corner $check [sta::worst_slack -corner $corner -$min_max] \
                [sta::total_negative_slack -corner $corner -$min_max]]
        }
    }
    unset_path_exceptions -to $soft_outputs
    return $figures
}

# pins whose slack the report gives before and after; named ahead of the edits, while the timing is the base's
set watched {}
set pins_before {}
proc watch {args} {
    if {[llength $::changed_pins]} {
        error "watch pins ahead of the edits"
    }
    foreach pin $args {
        if {[get_pins -quiet $pin] eq ""} {
            error "no pin $pin"
        }
        lappend ::watched $pin
    }
    set ::pins_before [pin_slacks $::watched]
}

proc pin_slacks {pins} {
    set slacks {}
    foreach pin $pins {
        set sta_pin [get_pins $pin]
        lappend slacks [list $pin [get_property $sta_pin slack_max] [get_property $sta_pin slack_min]]
    }
    return $slacks
}

set since [clock seconds]
foreach corner {slow fast} {
    read_spef -corner $corner $base.spef
}
set slack_before [slack_figures]
step_done "timing before" $since

# the change
set since [clock seconds]
set spare_lines {}
global_route -start_incremental
source $change
if {![llength $changed_pins]} {
    error "$change changes nothing"
}
set touched_nets [lsort -unique $touched_nets]

# metal only: the same cells, of the same masters, in the same places
set cell_changes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        lappend cell_changes "$name added"
    } elseif {[dict get $base_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend cell_changes "$name changed"
    }
}
if {[llength $cell_changes] || [llength [$block getInsts]] != [dict size $base_cells]} {
    error "not a metal-only change: [llength $cell_changes] cells added or changed, first [lrange $cell_changes 0 4]"
}

foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
step_done "edits and global route" $since

# detailed route; a diode would be a new cell, so an antenna violation stops the change
set since [clock seconds]
detailed_route -output_drc $reports/eco_metal_drc.rpt -output_maze $build/objects/eco_metal_maze.log \
    -drc_report_iter_step 10 -verbose 1
step_done "detailed route" $since
set antennas [check_antennas -report_file $reports/eco_metal_antennas.txt]
if {$antennas} {
    error "$antennas nets break the antenna rules after the change, see $reports/eco_metal_antennas.txt"
}
if {![design_is_routed]} {
    error "unrouted nets remain"
}
global_connect

# layout and netlist, written before extraction, which drops the router's patches
set since [clock seconds]
write_db $build/clary_bdm.odb
write_def $build/clary_bdm.def
write_verilog $build/clary_bdm.v
write_sdc -no_timestamp $build/clary_bdm.sdc
exec python3 flow/merge_gds.py $build/clary_bdm.def $build/clary_bdm_unfilled.gds >@ stdout 2>@ stderr
exec env PDK=ihp-sg13g2 KLAYOUT_PATH=$::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz \
    -r flow/seal_fill.py -rd gds_in=$build/clary_bdm_unfilled.gds -rd gds_out=$build/clary_bdm.gds >@ stdout 2>@ stderr
step_done "layout, netlist and GDS" $since

# timing after, on extracted parasitics
set since [clock seconds]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/clary_bdm.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/clary_bdm.spef
}
set slack_after [slack_figures]
set pins_after [pin_slacks $watched]
step_done "extraction and timing" $since

# report
set handle [open $reports/eco_metal.txt w]
puts $handle "base     $base.odb"
puts $handle "change   $change"
puts $handle "spares used"
foreach line $spare_lines {
    puts $handle "  $line"
}
puts $handle [format "pins moved %d, nets rerouted %d" [llength $changed_pins] [llength $touched_nets]]
puts $handle [format "  %-40s %-6s %-36s %s" instance pin from to]
foreach line $changed_pins {
    puts $handle [format "  %-40s %-6s %-36s %s" {*}$line]
}
puts $handle [format "%-5s %-5s %10s %10s %10s %10s" corner check "wns before" "tns before" "wns after" "tns after"]
foreach before $slack_before after $slack_after {
    lassign $before corner check wns tns
    puts $handle [format "%-5s %-5s %10.3f %10.3f %10.3f %10.3f" $corner $check $wns $tns [lindex $after 2] [lindex $after 3]]
}
puts $handle [format "%-40s %13s %13s %13s %13s" pin "setup before" "setup after" "hold before" "hold after"]
foreach before $pins_before after $pins_after {
    lassign $before pin setup hold
    puts $handle [format "%-40s %13s %13s %13s %13s" [plain $pin] {*}[lmap value [list $setup [lindex $after 1] $hold [lindex $after 2]] {
        expr {[string is double -strict $value] ? [format %.3f $value] : $value}
    }]]
}
puts $handle "run time"
foreach line $steps {
    puts $handle [format "  %-26s %6d s" {*}$line]
}
puts $handle [format "  %-26s %6d s" total [expr {[clock seconds] - $started}]]
close $handle
puts [exec cat $reports/eco_metal.txt]
