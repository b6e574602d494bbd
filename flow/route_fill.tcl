source flow/setup.tcl
read_db $build/5_2_route.odb

# the seal ring and metal fill of the routed layout, so that the ECO stage repairs on parasitics with the fill;
# the finish stage fills the final layout again, which differs from this one only around the nets that the
# ECO stage reroutes
set objects $build/objects
write_def $objects/5_2_route.def
exec python3 flow/merge_gds.py $objects/5_2_route.def $objects/5_2_route_unfilled.gds >@ stdout 2>@ stderr
exec env PDK=ihp-sg13g2 KLAYOUT_PATH=$::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz \
    -r flow/seal_fill.py -rd gds_in=$objects/5_2_route_unfilled.gds -rd gds_out=$objects/5_2_route_filled.gds \
    -rd report=$reports/route_fill_density.txt >@ stdout 2>@ stderr
exec klayout -b -r flow/fill_shapes.py -rd gds=$objects/5_2_route_filled.gds -rd boxes=$objects/5_2_fill_boxes.txt \
    >@ stdout 2>@ stderr
file delete $objects/5_2_route.def $objects/5_2_route_unfilled.gds $objects/5_2_route_filled.gds
