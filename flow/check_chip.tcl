set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/final/clary_bdm.odb"}]
set target [expr {[info exists ::env(UTILIZATION_PCT)] ? $::env(UTILIZATION_PCT) : 52.0}]
set tolerance 2.0
set gated_limit [expr {[info exists ::env(GATED_MIN_PCT)] ? $::env(GATED_MIN_PCT) : 90.0}]
if {![file readable $database]} {
    error "cannot read $database"
}
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set failures 0
set lines [list "database $database"]

proc result {name passed detail} {
    global failures lines
    if {!$passed} {
        incr failures
    }
    lappend lines [format "%-4s %-12s %s" [expr {$passed ? "pass" : "FAIL"}] $name $detail]
}

# cell area by kind, with fill and decap apart since they only fill the rows after placement
set areas [dict create logic 0.0 tap 0.0 macro 0.0 decap 0.0 fill 0.0]
set counts [dict create logic 0 tap 0 macro 0 decap 0 fill 0]
set outside 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {![$master isCore]} {
        continue
    } elseif {[string match sg13g2_decap_* $name]} {
        set kind decap
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set kind tap
    } elseif {[$master getType] eq "CORE_SPACER"} {
        set kind fill
    } else {
        set kind logic
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr outside
    }
    dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr counts $kind
}
if {$outside} {
    error "$outside core cells or macros lie outside the core"
}
if {[dict get $counts logic] == 0 || $core_area <= 0} {
    error "no standard cells or no core in $database"
}
lappend lines [format "%-28s %8s %12s %7s" kind count "area (um2)" core]
foreach kind {logic tap macro decap fill} label {"standard cells" "tap cells" "macros" "decap cells" "fill cells"} {
    lappend lines [format "%-28s %8d %12.0f %6.1f%%" $label [dict get $counts $kind] [dict get $areas $kind] \
        [expr {100.0 * [dict get $areas $kind] / $core_area}]]
}
set size [format "core, %.2f x %.2f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
lappend lines [format "%-28s %8s %12.0f" $size "" $core_area]

# placement utilization: standard cells, taps and macros over the core
set used [expr {[dict get $areas logic] + [dict get $areas tap] + [dict get $areas macro]}]
set utilization [expr {100.0 * $used / $core_area}]
set filled [expr {$used + [dict get $areas decap] + [dict get $areas fill]}]
result utilization [expr {abs($utilization - $target) <= $tolerance}] \
    [format "%.1f%%, %+.1f points from %.1f%%, band %.0f points (%.1f%% with decap and fill)" \
    $utilization [expr {$utilization - $target}] $target $tolerance [expr {100.0 * $filled / $core_area}]]
set aspect [expr {double([$core dx]) / [$core dy]}]
result "square core" [expr {abs($aspect - 1.0) < 0.01}] [format "aspect %.4f" $aspect]

# clock of each flop, traced back through buffers, inverters, delay cells and clock gates to its pad
proc clock_root {iterm} {
    set gated 0
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
            return [list undriven $gated]
        }
        set inst [[$net getFirstOutput] getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_IOPad* $master]} {
            return [list [$inst getName] $gated]
        }
        if {[regexp {^sg13g2_s?lgcp_} $master]} {
            set gated 1
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return [list "[$inst getName] ($master)" $gated]
        }
    }
}
set flops 0
set gated 0
set spare_flops 0
set roots [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue

    # an unused spare flop has its clock on a tie cell of its cluster, and is counted apart
    set clock_driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {[string match spare_* [$inst getName]] && $clock_driver ne "NULL" &&
        [string match sg13g2_tie* [[[$clock_driver getInst] getMaster] getName]]} {
        incr spare_flops
        continue
    }
    incr flops
    lassign [clock_root [$inst findITerm CLK]] root behind_gate
    dict incr roots $root
    if {$root eq "u_pad_in_clk" && $behind_gate} {
        incr gated
    }
}
set domain [expr {[dict exists $roots u_pad_in_clk] ? [dict get $roots u_pad_in_clk] : 0}]
set strays [dict filter $roots script {root count} {expr {![string match u_pad_* $root]}}]
if {$domain == 0 || [dict size $strays]} {
    error "flop clocks not traced to a pad: $strays, from the in_clk pad $domain"
}
set share [expr {100.0 * $gated / $domain}]
result "clock gates" [expr {$share >= $gated_limit}] \
    [format "%d of %d clk flops behind a gate (%.1f%%), limit %.1f%%" $gated $domain $share $gated_limit]
lappend lines [format "     %d of all %d flops (%.1f%%), flops by clock pad: %s, unused spare flops %d" $gated $flops \
    [expr {100.0 * $gated / $flops}] $roots $spare_flops]

set handle [open $reports/check_chip.txt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
if {$failures} {
    error "$failures chip checks failed"
}
