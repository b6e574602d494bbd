# irq_enable[0] resets to 1 (eco/example_reset_value_rtl.patch)
set flop [find_inst {u_core.u_regs.irq_enable[0]_reg}]
watch [$flop getName]/D [$flop getName]/Q
set ahead [spare_near inv $flop]
set behind [spare_near inv $flop]

# the flop keeps the inverted bit, so that its reset to 0 reads as 1 after the second inverter
set next [new_net eco_irq_enable_0_next_n]
attach $ahead A [pin_net $flop D]
attach $ahead Y $next
attach $flop D $next

# the functional loads stay on the register's net, now driven by the second inverter, and the scan chain
# (the next flop's scan input, or the scan-out mux where the flop ends its chain) moves to the flop's own
# output, so that the chain keeps its polarity; a hold buffer or delay cell on the scan hop moves with it
proc scan_load {inst pin} {
    if {$pin eq "SCD" || ($pin eq "A1" && [string match u_core.u_scan_mux_* [$inst getName]])} {
        return 1
    }
    if {$pin ne "A" || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        return 0
    }
    set loads [loads [pin_net $inst X]]
    foreach load $loads {
        if {![scan_load {*}$load]} {
            return 0
        }
    }
    return [expr {[llength $loads] > 0}]
}
set value [pin_net $flop Q]
set stored [new_net eco_irq_enable_0_n]
foreach load [loads $value] {
    lassign $load inst pin
    if {[scan_load $inst $pin]} {
        attach $inst $pin $stored
    }
}
attach $flop Q $stored
attach $behind A $stored
attach $behind Y $value
