yosys -import

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

set stdcell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set pad_lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
set sram_lib $platform/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_slow_1p08V_125C.lib

# pads are instantiated by hand, and the remaining cells are reserved for the clock gates or have no layout in use
set dont_use {}
foreach cell {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2} {
    lappend dont_use -dont_use $cell
}

# read
read_liberty -lib $stdcell_lib
read_liberty -lib $pad_lib
read_liberty -lib $sram_lib
read_slang --keep-hierarchy --top clary_bdm {*}$::env(RTL_FILES)
hierarchy -check -top clary_bdm

# coarse synthesis per unit
synth -top clary_bdm -booth -run :fine

# clock gates for register enables, with the test enable tied low until scan stitching
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(GATE_MIN_FLOPS)

synth -top clary_bdm -noabc -run fine:check
opt_clean -purge
yosys rename -wire -suffix _reg

# mapping
dfflibmap -liberty $stdcell_lib {*}$dont_use
opt

set constraints $build/objects/abc.constr
file mkdir [file dirname $constraints]
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle

# delay-oriented mapping without the buffering and sizing steps, which placement redoes with wire loads
abc -liberty $stdcell_lib {*}$dont_use -constr $constraints -D 10000 \
    -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"
setundef -zero
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# unit report before flattening
tee -q -o $reports/synth_stat_units.json stat -json -liberty $stdcell_lib -liberty $pad_lib -liberty $sram_lib
tee -q -o $reports/synth_stat_units.txt stat -liberty $stdcell_lib -liberty $pad_lib -liberty $sram_lib

# flat netlist keeps unit names as instance prefixes (u_core.g_lane[0].u_lane.*)
yosys rename -enumerate
flatten
opt_clean -purge
splitnets
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge
check -assert -mapped
tee -q -o $reports/synth_stat.txt stat -liberty $stdcell_lib -liberty $pad_lib -liberty $sram_lib

# cells per unit, counted with the submodules below each unit
package require json
set handle [open $reports/synth_stat_units.json]
set modules [dict get [json::json2dict [read $handle]] modules]
close $handle
set unit_cells [dict create]
set unit_flops [dict create]
dict for {module stat} $modules {
    set path [split [lindex [split $module \$] end] .]
    set unit [expr {[llength $path] > 2 ? [lindex $path 2] : [llength $path] > 1 ? [lindex $path 1] : "pads"}]
    if {[lindex $path 1] eq "u_boundary"} {
        set unit u_boundary
    }
    dict for {type count} [dict get $stat num_cells_by_type] {
        if {[string match *\$* $type]} continue
        dict incr unit_cells $unit $count
        if {[string match sg13g2_*df* $type]} {
            dict incr unit_flops $unit $count
        }
    }
}

# gated share
set flops [llength [tee -q -s result.string select -list t:sg13g2_*df*]]
set gated [llength [tee -q -s result.string select -list t:sg13g2_slgcp_1 %x2:+\[GCLK,CLK\] t:sg13g2_*df* %i]]
set cells [llength [tee -q -s result.string select -list t:sg13g2_* t:sg13g2_IOPad* t:sg13g2_Filler* %d %d]]

set handle [open $reports/synth_units.txt w]
puts $handle [format "%-14s %7s %6s" unit cells flops]
foreach unit [lsort [dict keys $unit_cells]] {
    puts $handle [format "%-14s %7d %6d" $unit [dict get $unit_cells $unit] \
        [expr {[dict exists $unit_flops $unit] ? [dict get $unit_flops $unit] : 0}]]
}
puts $handle [format "%-14s %7d %6d" "standard cells" $cells $flops]
puts $handle [format "behind clock gates %d of %d flops (%.1f%%)" $gated $flops [expr {100.0 * $gated / $flops}]]
close $handle

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
