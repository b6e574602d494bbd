# nominal parasitics of the routed database, with the kit's extraction rules and cut resistances as the sign-off
# extracts them; with FILL_BOXES, the metal fill joins as the boxes of one grounded special net, which the
# extraction treats as it treats the grid
set_thread_count $::env(THREADS)
read_db $::env(FILL_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
}

if {$::env(FILL_BOXES) ne ""} {
    set net [odb::dbNet_create $block clary_bdm_fill]
    $net setSigType GROUND
    $net setSpecial
    set swire [odb::dbSWire_create $net ROUTED]
    set handle [open $::env(FILL_BOXES)]
    gets $handle header
    if {$header ne "units_per_micron [$block getDbUnitsPerMicron]"} {
        error "fill boxes in other units than the database: $header"
    }
    set boxes 0
    while {[gets $handle line] >= 0} {
        if {[llength $line] != 5} {
            error "unread line in $::env(FILL_BOXES): $line"
        }
        lassign $line name x1 y1 x2 y2
        if {![info exists layers($name)]} {
            set layers($name) [$tech findLayer $name]
            if {$layers($name) eq "NULL"} {
                error "the technology has no layer $name"
            }
        }
        odb::dbSBox_create $swire $layers($name) $x1 $y1 $x2 $y2 STRIPE
        incr boxes
    }
    close $handle
    puts "$boxes fill boxes on the grounded net [$net getName]"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(FILL_SPEF)
