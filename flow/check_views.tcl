source flow/view_corners.tcl
if {[info exists ::env(VIEWS)]} {
    set views $::env(VIEWS)
} else {
    set views $::env(BUILD)/views
}
set modes {func shift bist}
set corners [dict keys $view_corners]
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

proc finish {} {
    if {[llength $::failures]} {
        error "[llength $::failures] view checks failed in $::views, first: [lindex $::failures 0]"
    }
    puts "views in $::views: all checks passed"
}

proc read_file {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# present and not empty
set files {clary_bdm.lef clary_bdm.gds clary_bdm.v clary_bdm_pg.v}
foreach corner $corners {
    lappend files clary_bdm_$corner.lib clary_bdm_$corner.spef
}
foreach mode $modes {
    lappend files clary_bdm_$mode.sdc
}
foreach name $files {
    if {![file isfile $views/$name] || [file size $views/$name] == 0} {
        fail "$name is missing or empty"
    }
}
if {[llength $failures]} {
    finish
}

# gds stream framing, a header record first and an end-of-library record last
set handle [open $views/clary_bdm.gds rb]
binary scan [read $handle 4] H8 head
seek $handle -4 end
binary scan [read $handle 4] H8 tail
close $handle
if {$head ne "00060002" || $tail ne "00040400"} {
    fail "clary_bdm.gds is not a complete GDSII stream (header $head, end $tail)"
}

# abstract, with the kit's technology and the cells of the netlist
set kit_lefs [list \
    $kit_libs/sg13g2_stdcell/lef/sg13g2_tech.lef \
    $kit_libs/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $kit_libs/sg13g2_io/lef/sg13g2_io.lef \
    $kit_libs/sg13g2_sram/lef/$sram_master.lef]
foreach lef $kit_lefs {
    read_lef $lef
}
if {[catch {read_lef $views/clary_bdm.lef} message]} {
    fail "clary_bdm.lef: $message"
}
set master [[ord::get_db] findMaster clary_bdm]
if {$master eq "NULL"} {
    fail "clary_bdm.lef has no macro clary_bdm"
    finish
}
set lef_pins {}
foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    dict set lef_pins $pin [list [$mterm getSigType] [$mterm getIoType]]
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    if {[lsort -unique $layers] ne "TopMetal2"} {
        fail "clary_bdm.lef pin $pin is not a bond pad on TopMetal2 ($layers)"
    }
}

# netlist linked against the kit's Liberty of every corner
define_corners {*}$corners
foreach corner $corners {
    foreach lib [corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
if {[catch {read_verilog $views/clary_bdm.v; link_design clary_bdm} message]} {
    fail "clary_bdm.v: $message"
    finish
}
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [[$inst getMaster] getName] 1
}
foreach name [dict keys $masters] {
    if {![llength [get_lib_cells -quiet */$name]]} {
        fail "clary_bdm.v instantiates $name, which has no Liberty"
    }
}
set ports {}
foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
}
dict for {name direction} $ports {
    if {![dict exists $lef_pins $name] || [lindex [dict get $lef_pins $name] 1] ne [string toupper $direction]} {
        fail "port $name ($direction) has no matching pin in clary_bdm.lef"
    }
}
set supplies {}
dict for {pin types} $lef_pins {
    if {[lindex $types 0] in {POWER GROUND}} {
        lappend supplies $pin
    } elseif {![dict exists $ports $pin]} {
        fail "clary_bdm.lef pin $pin is not a port of clary_bdm.v"
    }
}

# netlist for LVS, every cell with a LEF view, every instance of the timing netlist and the supplies as ports
read_lef $::env(PLATFORM_DIR)/lef/bondpad_70x70.lef
set text [read_file $views/clary_bdm_pg.v]
set pg_insts {}
foreach {line master inst} [regexp -all -inline -line {^ (\S+) (\S+) +\(} $text] {
    dict set pg_insts [string map {\\ ""} $inst] $master
}
foreach master [lsort -unique [dict values $pg_insts]] {
    if {[[ord::get_db] findMaster $master] eq "NULL"} {
        fail "clary_bdm_pg.v instantiates $master, which has no LEF view"
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $pg_insts [string map {\\ ""} [$inst getName]]]} {
        fail "clary_bdm_pg.v lacks [$inst getName] of clary_bdm.v"
        break
    }
}
foreach supply $supplies {
    if {![regexp -line "^ inout $supply;" $text]} {
        fail "clary_bdm_pg.v has no supply port $supply"
    }
}
unset text

# timing models, ports as in the netlist and every output timed
set clock_tree_delays {}
foreach corner $corners {
    set library clary_bdm_$corner
    utl::teeStringBegin
    set status [catch {read_liberty -corner $corner $views/$library.lib} message]
    set log [utl::teeStringEnd]
    if {[regexp -nocase -line {^.*(warning|error).*$} $log message] || $status} {
        fail "$library.lib: $message"
        continue
    }
    set cell [get_lib_cells -quiet $library/clary_bdm]
    if {![llength $cell]} {
        fail "$library.lib has no cell clary_bdm"
        continue
    }
    dict for {name direction} $ports {
        set pin [get_lib_pins -quiet $library/clary_bdm/$name]
        if {![llength $pin] || [get_property $pin direction] ne $direction} {
            fail "$library.lib: port $name ($direction) missing or of another direction"
        }
    }
    set timed {}
    foreach arc_set [$cell timing_arc_sets] {
        dict set timed [get_name [$arc_set to]] 1
    }
    dict for {name direction} $ports {
        if {$direction eq "output" && ![dict exists $timed $name]} {
            fail "$library.lib: output $name has no timing arc"
        }
    }
    set text [read_file $views/$library.lib]
    foreach supply $supplies {
        if {![regexp "pg_pin\\(\"$supply\"\\)" $text]} {
            fail "$library.lib: supply $supply is not a pg_pin"
        }
    }
    if {[regexp {pin\("in_clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> delay]} {
        lappend clock_tree_delays $delay
    } else {
        fail "$library.lib: no clock tree delay on in_clk"
    }
}

# the corners in order, slow first, so no view carries another corner's delays
if {[llength $clock_tree_delays] == 3 && !([lindex $clock_tree_delays 0] > [lindex $clock_tree_delays 1]
        && [lindex $clock_tree_delays 1] > [lindex $clock_tree_delays 2])} {
    fail "clock tree delays of in_clk out of corner order: $clock_tree_delays ns"
}

# parasitics, where only unconnected outputs (clock tree dummy loads) and the bond pad nets of the ports have no wire
foreach corner $corners {
    if {[catch {read_spef -corner $corner -name $corner $views/clary_bdm_$corner.spef} message]} {
        fail "clary_bdm_$corner.spef: $message"
        continue
    }
    utl::redirectStringBegin
    report_parasitic_annotation -name $corner -report_unannotated
    set log [utl::redirectStringEnd]
    set unexpected {}
    set allowed 0
    set partial 0
    foreach line [split $log "\n"] {
        set name [string trim $line]
        if {[regexp {Found (\d+) partially} $name -> partial] || $name eq "" || [string match Found* $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set net [$pin net]
            set expected [expr {$net eq "NULL" || [llength [get_ports -quiet -of_objects $net]]}]
        } else {
            set expected [llength [get_ports -quiet $name]]
        }
        if {$expected} {
            incr allowed
        } else {
            lappend unexpected $name
        }
    }
    if {[llength $unexpected] || $partial} {
        fail "clary_bdm_$corner.spef: [llength $unexpected] drivers without parasitics, $partial partial, first [lrange $unexpected 0 4]"
    } else {
        puts "clary_bdm_$corner.spef: $allowed drivers without parasitics, all unconnected or on a bond pad net"
    }
}

# constraints of each mode, every object found and the modes distinct
set texts {}
foreach mode $modes {
    utl::teeStringBegin
    set status [catch {read_sdc -mode $mode $views/clary_bdm_$mode.sdc} message]
    set log [utl::teeStringEnd]
    if {[regexp -nocase -line {^.*(not found|matches nothing|warning|error).*$} $log message] || $status} {
        fail "clary_bdm_$mode.sdc: $message"
    }
    set text [read_file $views/clary_bdm_$mode.sdc]
    if {[lsearch -exact $texts $text] >= 0} {
        fail "clary_bdm_$mode.sdc equals the constraints of another mode"
    }
    lappend texts $text
}

finish
