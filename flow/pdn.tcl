source flow/setup.tcl
load_stage 2_2_scan

# supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the core ring joins the pad ring's vdd and vss rails, which only the five VDD and five VSS pads feed, so no
# grid pins are made
set supply_pads {}
set ground_pads {}
foreach inst [[ord::get_db_block] getInsts] {
    switch [[$inst getMaster] getName] {
        sg13g2_IOPadVdd { lappend supply_pads [$inst getName] }
        sg13g2_IOPadVss { lappend ground_pads [$inst getName] }
    }
}
if {[llength $supply_pads] != 5 || [llength $ground_pads] != 5} {
    error "expected five core supply pads of each kind, found $supply_pads and $ground_pads"
}

define_pdn_grid -name core -voltage_domains CORE
# the rings are 10 um wide, so the kit's recommended rule TM2.bR asks for 5 um between them on TopMetal2, where they
# run the whole width of the core; both layers keep the same spacing so that the corners meet
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 -core_offsets 6.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# the sram supplies run upright on Metal4, so Metal5 straps cross them and reach TopMetal1
define_pdn_grid -macro -name sram -cells $sram_master -voltage_domains CORE -halo 1.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_supplies
check_power_grid -net VDD -error_file $reports/pdn_vdd.rpt
check_power_grid -net VSS -error_file $reports/pdn_vss.rpt

save_stage 2_3_pdn
