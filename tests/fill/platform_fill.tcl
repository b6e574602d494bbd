# copy of the finished chip with fill objects from the platform's own fill rules (density_fill), for the
# sign-off's extraction to read
set build $::env(BUILD)
set out $::env(FILL_OBJECTS_DIR)
file mkdir $out
read_db $build/final/clary_bdm.odb
density_fill -rules $::env(PLATFORM_DIR)/fill.json
set counted [dict create]
foreach fill [[ord::get_db_block] getFills] {
    dict incr counted [[$fill getTechLayer] getName]
}
puts "fill objects by layer: $counted"
if {[dict size $counted] == 0} {
    error "density_fill wrote no fill"
}
write_db $out/clary_bdm.odb
file copy -force $build/final/clary_bdm.gds $out/clary_bdm.gds
