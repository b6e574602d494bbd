read_db $::env(SDF_DB)
write_verilog -remove_cells {sg13g2_fill_* sg13g2_Filler* sg13g2_Corner sg13g2_decap_* sg13g2_antennanp bondpad_70x70} \
    $::env(SDF_NETLIST)
