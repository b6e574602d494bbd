set libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $libs/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $libs/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty $libs/sg13g2_sram/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_typ_1p20V_25C.lib

read_verilog $::env(POWER_NETLIST)
link_design clary_bdm
read_spef $::env(POWER_SPEF)
set ::clock_tree_built 1
read_sdc constraints/clary_bdm_func.sdc

read_saif -scope clary_bdm_tb/dut $::env(POWER_SAIF)
report_activity_annotation
report_power -digits 6

# macros and pads one by one
report_power -digits 6 -instances [get_cells -filter "ref_name =~ RM_IHPSG13_*"  *]
report_power -digits 6 -instances [get_cells -filter "ref_name =~ sg13g2_IOPad*"  *]
