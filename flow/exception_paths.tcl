set root $::env(EXCEPTION_ROOT)
set mode_sdc $::env(EXCEPTION_SDC)
set corner $::env(EXCEPTION_CORNER)
set facts [open $::env(EXCEPTION_FACTS) w]
fconfigure $facts -buffering line
set same_clocks {clk out_clk}

proc emit {args} { puts $::facts [join [lmap word $args { string map {\t { } \n { }} $word }] \t] }
proc name {object} {
    if {$object in {NULL {}}} { return "" }
    if {[kind_of $object] eq ""} { return $object }
    sta::get_full_name $object
}
proc kind_of {object} { lindex [regexp -inline {_p_(\w+)$} $object] 1 }
proc ends {side args} { sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 {*}$args }

# design at one corner
source $::env(EXCEPTION_CORNERS)
foreach lib [corner_libs $corner] { read_liberty $lib }
read_db $::env(EXCEPTION_ODB)
read_spef $::env(EXCEPTION_SPEF)

# sdc call sites
proc site {} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] ne "source"} continue
        set file [file normalize [dict get $frame file]]
        return [string map [list [file normalize $::root]/ {}] $file]:[dict get $frame line]
    }
    return ?
}

# path exceptions are held back and replayed step by step below, so that each one's paths are found with none
# of the others in force, as the sign-off's audit finds them
set held_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set passed_commands {set_case_analysis set_disable_timing set_logic_zero set_logic_one set_logic_dc set_clock_sense set_sense
    set_disable_inferred_clock_gating set_min_pulse_width set_max_time_borrow}
set held {}
set input_clocks {}
set output_clocks {}
set masters {}

proc held_call {command args} {
    lappend ::held [list $command [site] $args]
    emit call [site] $command
}
proc passed_call {command args} {
    emit call [site] $command
    real_$command {*}$args
}
proc clock_of_delay {table command args} {
    set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
    foreach port [lindex $args end] { dict lappend ::$table [name $port] [name $clock] }
    real_$command {*}$args
}
proc clock_call {args} {
    if {[kind_of [lindex $args end]] eq "Pin"} { emit call [site] create_clock }
    real_create_clock {*}$args
}
proc generated_call {args} {
    set source [lindex $args [expr {[lsearch -exact $args -source] + 1}]]
    set clock [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
    dict set ::masters $clock [lmap object $source { name $object }]
    if {[kind_of [lindex $args end]] eq "Pin"} { emit call [site] create_generated_clock }
    real_create_generated_clock {*}$args
}

foreach command $held_commands {
    rename $command real_$command
    interp alias {} $command {} held_call $command
}
foreach command $passed_commands {
    if {[info commands $command] eq ""} continue
    rename $command real_$command
    interp alias {} $command {} passed_call $command
}
rename set_input_delay real_set_input_delay
interp alias {} set_input_delay {} clock_of_delay input_clocks set_input_delay
rename set_output_delay real_set_output_delay
interp alias {} set_output_delay {} clock_of_delay output_clocks set_output_delay
rename create_clock real_create_clock
interp alias {} create_clock {} clock_call
rename create_generated_clock real_create_generated_clock
interp alias {} create_generated_clock {} generated_call

set ::clock_tree_built 1
cd $root
source $mode_sdc
# out_clk is no clock in extest
set same_clocks [lmap clock $same_clocks { if {[llength [get_clocks -quiet $clock]]} { set clock } else continue }]
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
# endpoints asked for before any arrival leave out the inferred gating checks
sta::worst_slack_cmd max

# clock families, a generated clock with its master
set families {}
foreach clock [all_clocks] {
    set family [name $clock]
    if {[dict exists $masters $family]} {
        set source [lindex [dict get $masters $family] 0]
        foreach other [all_clocks] {
            if {[lsearch -exact [lmap pin [get_property $other sources] { name $pin }] $source] >= 0} {
                set family [name $other]
            }
        }
    }
    dict set families [name $clock] $family
}

proc launch_clocks {object} {
    switch [kind_of $object] {
        Port { if {[dict exists $::input_clocks [name $object]]} { return [lsort -unique [dict get $::input_clocks [name $object]]] } }
        Pin {
            if {[$object is_top_level_port]} { return [launch_clocks [get_ports [name $object]]] }
            return [launch_clocks [$object instance]]
        }
        Instance {
            set clocks {}
            foreach pin [get_pins -of_objects $object] { lappend clocks {*}[lmap clock [get_property $pin clocks] { name $clock }] }
            return [lsort -unique $clocks]
        }
    }
    return {}
}

proc end_kind {end} {
    set pin [$end pin]
    set domain [name [$end target_clk]]
    if {$domain eq ""} { set domain none }
    if {[$pin is_top_level_port]} { return "output port ($domain)" }
    set role [$end check_role]
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {![$end is_check] && ![$end is_latch_check] && $domain eq "none"} { return "unchecked [$master getName] input" }
    if {$role in {recovery removal}} { return "async reset ($domain)" }
    if {[string match gating* $role]} { return "clock gate enable ($domain)" }
    if {[$master isBlock]} { return "SRAM input ($domain)" }
    if {$role in {setup hold}} { return "flop data ($domain)" }
    return "$role ($domain)"
}

# an exception's -from, -through and -to objects, as the audit reads them
proc filter_of {arguments} {
    set filter {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        if {$word in {-comment -name}} {
            incr at
        } elseif {[regexp {^-(rise_|fall_)?(fr|to|th)} $word]} {
            lappend filter $word [lindex $arguments [incr at]]
        }
    }
    return $filter
}

# clk to clk under any exception
# each exception is narrowed to paths launched and captured by clk or out_clk. A clock in -from or -to stays
# only if it is one of them. Other objects stay only if clk or out_clk launches from them, and an object with
# two launch clocks stops the check, because the timer then reports one path for both.
foreach call $held {
    lassign $call command at arguments
    set query {}
    set empty {}
    set has_from 0
    set has_to 0
    foreach {option objects} [filter_of $arguments] {
        set side [regsub {^-(rise_|fall_)?} $option {}]
        set clocks [lmap object $objects { if {[kind_of $object] eq "Clock"} { set object } else continue }]
        set others [lmap object $objects { if {[kind_of $object] ne "Clock"} { set object } else continue }]
        if {[string match fr* $side]} {
            set has_from 1
            set kept [lmap clock $clocks { if {[name $clock] in $same_clocks} { set clock } else continue }]
            foreach object $others {
                set launched [launch_clocks $object]
                if {[llength $launched] > 1} { emit inconclusive $at "[name $object] is launched by $launched" }
                if {[lindex $launched 0] in $same_clocks} { lappend kept $object }
            }
            if {[llength $clocks] && [llength $others]} { emit inconclusive $at "clocks and other objects in one $option" }
        } elseif {[string match to* $side]} {
            set has_to 1
            set kept [lmap clock $clocks { if {[name $clock] in $same_clocks} { set clock } else continue }]
            lappend kept {*}$others
            if {[llength $clocks] && [llength $others]} { emit inconclusive $at "clocks and other objects in one $option" }
        } else {
            set kept $objects
        }
        if {![llength $kept]} { lappend empty [expr {[string match fr* $side] ? "from" : "to"}] }
        lappend query $option $kept
    }
    if {!$has_from} { lappend query -from [get_clocks $same_clocks] }
    if {!$has_to} { lappend query -to [get_clocks $same_clocks] }
    if {[llength $empty]} {
        emit same_clock_checked $at 0 [lindex $empty 0]
        continue
    }
    # the path ends are read out before anything else asks the timer, which may search again and free them
    set rows {}
    foreach end [ends min_max {*}$query] {
        set launch [name [get_property $end startpoint_clock]]
        set capture [name [$end target_clk]]
        if {$launch ni $same_clocks || $capture ni $same_clocks} continue
        set instance [expr {[[$end pin] is_top_level_port] ? "" : [[$end pin] instance]}]
        lappend rows [list $instance [name [$end pin]] [name [get_property $end startpoint]] $launch $capture [$end min_max]]
    }
    foreach row $rows {
        lassign $row instance pin start launch capture side
        if {$instance ne "" && [llength [launch_clocks $instance]] > 1} { emit inconclusive $at "$pin is captured by more than one clock" }
        emit same_clock $at $pin $start $launch $capture $side
    }
    emit same_clock_checked $at [llength $rows] searched
}

# endpoints of each exception, with the delay limits in force and the false paths not yet
# the timer names the SDC line of an exception from its caller's frame, which a replayed call does not have
proc ::sta::sdc_filename {} { return SDC }
proc ::sta::sdc_file_line {} { return 1 }
proc replay {commands} {
    foreach call $::held {
        lassign $call command at arguments
        if {$command in $commands} { real_$command {*}$arguments }
    }
}
replay {set_max_delay set_min_delay}
foreach call $held {
    lassign $call command at arguments
    set kinds {}
    if {[catch { ends min_max {*}[filter_of $arguments] } found]} {
        emit error $at $found
        continue
    }
    foreach end $found { dict set kinds [name [$end pin]] [end_kind $end] 1 }
    dict for {pin kind} $kinds { emit endpoint $at $pin {*}[dict keys $kind] }
    emit covers $at $command [dict size $kinds]
}

# paths between clock families
# with the false paths in force, no hold check may remain between two families. Then every delay limit is made
# a false path too, and no setup check may remain, or a crossing would be timed against the clock edges. The one
# such crossing allowed is a clocked input port into its own boundary cell, whose capture keeps the port's
# setup and hold against the clock edges.
proc own_boundary_capture {start end} {
    set pin [$end pin]
    if {![dict exists $::input_clocks $start] || [$pin is_top_level_port]} { return 0 }
    set cell [string map {[ _ ] {}} $start]
    return [expr {[name [$pin instance]] eq "u_boundary.u_$cell.serial_out_reg"}]
}
replay {set_false_path set_multicycle_path set_clock_groups}
set real_clocks [lmap clock [all_clocks] { if {[$clock is_virtual]} continue; set clock }]
foreach {side step} {min hold max setup} {
    if {$side eq "max"} {
        foreach call $held {
            lassign $call command at arguments
            if {$command eq "set_max_delay"} { real_set_false_path -setup {*}[filter_of $arguments] }
        }
    }
    foreach from $real_clocks {
        foreach to $real_clocks {
            if {[dict get $families [name $from]] eq [dict get $families [name $to]]} continue
            set count 0
            foreach end [ends $side -from $from -to $to] {
                set start [name [get_property $end startpoint]]
                if {[own_boundary_capture $start $end]} {
                    emit edge_timed $step [name $from] [name $to] [name [$end pin]] $start
                    continue
                }
                emit unbounded $step [name $from] [name $to] [name [$end pin]] $start
                incr count
            }
            emit pair_checked $step [name $from] [name $to] $count
        }
    }
}

emit end
close $facts
