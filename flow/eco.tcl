source flow/setup.tcl
source flow/routing.tcl
set ::clock_tree_built 1
load_stage 5_2_route

# macro input slews after extraction, measured in a session of its own, since extraction rewrites
# the router's patches and the router then stops on them (DRT-1010)
exec openroad -no_init -exit flow/eco_slews.tcl >@ stdout 2>@ stderr
set macro_pins {}
set handle [open $reports/eco_pins.txt]
foreach line [lrange [split [string trim [read $handle]] "\n"] 1 end] {
    lappend macro_pins [lindex $line 0]
}
close $handle
puts "[llength $macro_pins] macro inputs get a buffer"

set block [ord::get_db_block]
remove_fillers
global_route -start_incremental

# one buffer a pin, placed just outside the macro's pin edge
set touched_nets {}
set index 0
foreach name $macro_pins {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
        error "no pin $name in the database"
    }
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found x y
    set y [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - 4000 : [$box yMax] + 4000}]
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $pin -location $location \
        -buffer_name eco_macro_buf_$index -net_name eco_macro_net_$index
    incr index
}

# a diode beside every macro input, since the macro's abstract carries no antenna figures, and the kit's deck
# counts the gates inside the macro against the wires outside it
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set index 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getIoType] ne "INPUT" || $net eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set y [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - 4000 : [$box yMax] + 4000}]
        set diode [odb::dbInst_create $block $diode_master eco_macro_diode_$index]
        [$diode findITerm A] connect $net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr index
    }
}
puts "$index macro inputs get a diode"

# the buffers and diodes go onto the nearest row below or above the pin, and the legalizer makes room for them;
# with the other cells locked it moved nothing, so every cell it moves has its nets rerouted
set rows [$block getRows]
foreach inst [$block getInsts] {
    if {![string match eco_macro_* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set nearest ""
    foreach row $rows {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x > [$box xMax]} {
            continue
        }
        set distance [expr {abs([$box yMin] - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $row
            set nearest_distance $distance
        }
    }
    set box [$nearest getBBox]
    set site_width [[$nearest getSite] getWidth]
    $inst setOrient [$nearest getOrient]
    $inst setLocation [expr {[$box xMin] + round(($x - [$box xMin]) / double($site_width)) * $site_width}] [$box yMin]
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}
detailed_placement
check_placement -verbose

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match eco_macro_* $name] || [dict get $before $name] ne [$inst getLocation]} {
        lappend moved $name
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                lappend touched_nets $net
            }
        }
    }
}
puts "[llength $moved] cells placed or moved, [llength [lsort -unique $touched_nets]] nets rerouted"
foreach net [lsort -unique $touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

route_and_fill eco_route

save_stage 5_3_eco
