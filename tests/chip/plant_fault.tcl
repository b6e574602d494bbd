# usage: FAULT=slow_root|ungated|no_macros|swapped_pads|observer_in_tree FAULT_SOURCE=X.odb FAULT_TARGET=Y.odb openroad -no_init -exit tests/chip/plant_fault.tcl
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]

proc instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

switch $::env(FAULT) {
    slow_root {
        # a delay cell in place of the tree's root buffer, with the net names kept for the parasitics
        [instance clkbuf_root] swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
    }
    ungated {
        # loads of the unit gates moved onto their ungated clock
        set gates {u_core.u_cg_writer.u_gate u_core.u_cg_estimator.u_gate}
        foreach inst [$block getInsts] {
            if {[string match u_core.g_lane*.u_cg.u_gate [$inst getName]]} {
                lappend gates [$inst getName]
            }
        }
        foreach name $gates {
            set gate [instance $name]
            set clock [[$gate findITerm CLK] getNet]
            foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
                if {[$iterm isOutputSignal]} continue
                $iterm disconnect
                $iterm connect $clock
            }
        }
    }
    no_macros {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                odb::dbInst_destroy $inst
            }
        }
    }
    swapped_pads {
        # in_clk off the middle of the west edge, and a west input pad traded with an east output pad
        foreach {first second} {u_pad_in_clk u_pad_in_i_7 u_pad_in_q_0 u_pad_out_soft_8} {
            foreach prefix {"" IO_BOND_} {
                set a [instance $prefix$first]
                set b [instance $prefix$second]
                lassign [$a getLocation] ax ay
                lassign [$b getLocation] bx by
                set status [$a getPlacementStatus]
                $a setPlacementStatus PLACED
                $b setPlacementStatus PLACED
                set a_orient [$a getOrient]
                $a setOrient [$b getOrient]
                $b setOrient $a_orient
                $a setLocation $bx $by
                $b setLocation $ax $ay
                $a setPlacementStatus $status
                $b setPlacementStatus $status
            }
        }
    }
    observer_in_tree {
        # the in_clk boundary cell behind the root buffer, on the tree's root net
        set root [[[instance clkbuf_root] findITerm X] getNet]
        foreach iterm [[[[instance u_pad_in_clk] findITerm p2c] getNet] getITerms] {
            if {[string match u_boundary.u_in_clk.* [[$iterm getInst] getName]]} {
                $iterm disconnect
                $iterm connect $root
            }
        }
    }
    default {
        error "unknown fault $::env(FAULT)"
    }
}
write_db $::env(FAULT_TARGET)
