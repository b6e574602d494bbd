# copy of the finished chip with the metal fill of its GDS as fill objects, which the DEF writes as FILLS and the
# layer map streams to purpose 22, for the sign-off's extraction to read
set build $::env(BUILD)
set out $::env(FILL_OBJECTS_DIR)
file mkdir $out

exec klayout -b -r flow/fill_shapes.py -rd gds=$build/final/clary_bdm.gds -rd boxes=$out/fill_boxes.txt \
    >@ stdout 2>@ stderr
read_db $build/final/clary_bdm.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[llength [$block getFills]] > 0} {
    error "the database already holds [llength [$block getFills]] fill boxes"
}

set handle [open $out/fill_boxes.txt]
gets $handle header
if {$header ne "units_per_micron [$block getDbUnitsPerMicron]"} {
    error "fill boxes in other units than the database: $header"
}
set scale [expr {1.0 / [$block getDbUnitsPerMicron] ** 2}]
set boxes [dict create]
set area [dict create]
while {[gets $handle line] >= 0} {
    if {[llength $line] != 5} {
        error "unread line in $out/fill_boxes.txt: $line"
    }
    lassign $line name x1 y1 x2 y2
    set layer [$tech findLayer $name]
    odb::dbFill_create $block 0 0 $layer $x1 $y1 $x2 $y2
    if {![dict exists $boxes $name]} {
        dict set boxes $name 0
        dict set area $name 0.0
    }
    dict incr boxes $name
    dict set area $name [expr {[dict get $area $name] + ($x2 - $x1) * ($y2 - $y1) * $scale}]
}
close $handle

# fill objects by layer, read back from the database
set counted [dict create]
foreach fill [$block getFills] {
    dict incr counted [[$fill getTechLayer] getName]
}
set report [open $out/fill_objects.txt w]
puts $report [format "%-10s %8s %8s %12s" layer boxes objects "area um2"]
dict for {name count} $boxes {
    puts $report [format "%-10s %8d %8d %12.1f" $name $count [dict get $counted $name] [dict get $area $name]]
    if {[dict get $counted $name] != $count} {
        error "$name holds [dict get $counted $name] fill objects for $count boxes"
    }
}
close $report
puts [exec cat $out/fill_objects.txt]

write_db $out/clary_bdm.odb
write_def $out/clary_bdm.def
file copy -force $build/final/clary_bdm.gds $out/clary_bdm.gds
