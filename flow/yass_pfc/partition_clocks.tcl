# PARTITION CLOCK PINS BALANCED AT THE FAST CORNER
# The tree takes each partition's clock pin as a sink, but one tree cannot be balanced at every
# corner: the partition's own tree scales by about 1.9 from the fast corner to the slow one, and the
# top's by about 1.6. The short paths, from a partition's registers into the top's flops that capture
# from them, are at the fast corner, so the pin is balanced there: clock buffers go in front of the
# pin until the partition's registers, at the pin's arrival plus the midpoint of the view's earliest
# and latest register latency (or the latency of its output registers, where the partition gives
# it), fire within half a buffer's delay of the mean arrival of those capture flops. The residual at
# the slow corner (the partition later than the top) is timed, not assumed: it costs
# partition-to-top setup and top-to-partition hold there. The ECO stage makes the balance again on
# the routed wires.

# Earliest and latest register latency behind a clock pin in a Liberty view, at a rising input slew:
# {min max} in the view's time unit, from its min_ and max_clock_tree_path tables.
proc view_clock_tree_paths {lib_file pin slew} {
    set handle [open $lib_file]
    set text [read $handle]
    close $handle
    set templates {}
    foreach {-> name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]+)"\)} $text] {
        dict set templates $name [split $index ,]
    }
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} { error "view_clock_tree_paths: no pin $pin in $lib_file" }
    set found {}
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}]
        if {![regexp -start $start $pattern $text -> template values]} {
            error "view_clock_tree_paths: no ${kind}_clock_tree_path on $pin in $lib_file"
        }
        lappend found [table_at [dict get $templates $template] [split $values ,] $slew]
    }
    return $found
}

# Linear interpolation in a one-dimensional table, held at its ends.
proc table_at {index values x} {
    if {$x <= [lindex $index 0]} { return [lindex $values 0] }
    for {set i 1} {$i < [llength $index]} {incr i} {
        set x1 [lindex $index $i]
        if {$x <= $x1} {
            set x0 [lindex $index $i-1]
            set y0 [lindex $values $i-1]
            set y1 [lindex $values $i]
            return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
        }
    }
    return [lindex $values end]
}

# The rising clock's arrival at a pin in ps, midway between early and late, at one scene.
proc clock_pin_arrival {pin clock scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "partition_clocks: no arrival of $clock at [get_full_name $pin] in scene $scene"
    }
    return [expr {($early + $late) / 2.0}]
}

# The clock pins of the registers whose data inputs a partition's outputs reach through logic.
proc capture_clock_pins {inst_name} {
    set block [ord::get_db_block]
    set queue {}
    foreach iterm [[$block findInst $inst_name] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
    }
    set seen {}
    set clocks {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[$master isSequential]} {
                if {[string match SDFH* [$master getName]] && [[$load getMTerm] getName] eq "D"} {
                    dict set clocks "[$inst getName]/CLK" 1
                }
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            }
        }
    }
    return [dict keys $clocks]
}

# Where a partition hands over the latency of the registers that launch its outputs, as an offset
# from the midpoint of its view's earliest and latest register latency (PARTITION_PORT_LATENCY), the
# balance aims those registers at the capture flops, since a register inside the partition that is
# clocked early or late for its own paths moves the midpoint but not them.
proc port_register_offset {clock lib_file} {
    if {![info exists ::env(PARTITION_PORT_LATENCY)]} { return 0.0 }
    if {![regexp {_(slow|typical|fast)\.lib$} $lib_file -> view]} {
        error "partition_clocks: no corner in the view's name $lib_file"
    }
    set handle [open $::env(PARTITION_PORT_LATENCY)]
    set lines [split [read $handle] \n]
    close $handle
    foreach line $lines {
        if {[lindex $line 0] eq $clock && [lindex $line 1] eq $view} { return [lindex $line 2] }
    }
    error "partition_clocks: no $clock $view offset in $::env(PARTITION_PORT_LATENCY)"
}

proc partition_clock_facts {inst_name pin_name clock lib_file scene} {
    set pin [get_pins $inst_name/$pin_name]
    set arrival [clock_pin_arrival $pin $clock $scene]
    set slew [expr {[get_property $pin slew_max] * 1.0}]
    lassign [view_clock_tree_paths $lib_file $pin_name $slew] earliest latest
    set capture {}
    foreach name $::capture_pins($inst_name) {
        lappend capture [clock_pin_arrival [get_pins $name] $clock $scene]
    }
    set capture_mean [expr {[tcl::mathop::+ {*}$capture] / [llength $capture]}]
    set registers [expr {$arrival + ($earliest + $latest) / 2.0 + [port_register_offset $clock $lib_file]}]
    list $arrival $registers $capture_mean [expr {$registers - $capture_mean}] [llength $capture]
}

# The buffer that drives a pin's net, once insert_buffer has put it there.
proc pin_driver {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { return [$other getInst] }
    }
    error "partition_clocks: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no driver"
}

# Takes a buffer out in front of a pin again.
proc unbuffer_pin {iterm buffer} {
    set above [[$buffer findITerm A] getNet]
    set below [[$buffer findITerm Y] getNet]
    $iterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $below
    $iterm connect $above
}

# Buffers each partition's clock pin until its registers meet their capture flops at the scene, to
# within half the delay that the last buffer added. A buffer that leaves the gap wider than before
# goes again. Wires are estimated from placement after each change.
proc balance_partition_clocks {clock pin_name lib_file scene buffer_cell max_buffers} {
    foreach name [partition_names] {
        set iterm [[[ord::get_db_block] findInst $name] findITerm $pin_name]
        set gap [report_partition_clock $name $pin_name $clock $lib_file $scene before]
        set added 0
        set step 0.0
        while {$added < $max_buffers && $gap < -$step / 2.0} {
            add_partition_clock_buffer $name $pin_name $buffer_cell tree$added
            estimate_parasitics -placement
            set new_gap [lindex [partition_clock_facts $name $pin_name $clock $lib_file $scene] 3]
            if {abs($new_gap) > abs($gap)} {
                unbuffer_pin $iterm [pin_driver $iterm]
                estimate_parasitics -placement
                break
            }
            incr added
            set step [expr {$new_gap - $gap}]
            set gap $new_gap
        }
        report_partition_clock $name $pin_name $clock $lib_file $scene "after $added buffers"
    }
}

# The same on routed wires, where a changed net has no parasitics until it is routed again: the
# number of buffers to add, or to take out of those that the tree stage put there, is the gap over
# the delay of one buffer (step), rounded, and each partition is changed once.
proc rebalance_partition_clocks {clock pin_name lib_file scene buffer_cell step} {
    foreach name [partition_names] {
        set iterm [[[ord::get_db_block] findInst $name] findITerm $pin_name]
        set gap [report_partition_clock $name $pin_name $clock $lib_file $scene "on routed wires"]
        set count [expr {round(-$gap / $step)}]
        set changed 0
        for {set index 0} {$index < $count} {incr index} {
            add_partition_clock_buffer $name $pin_name $buffer_cell eco$index
            incr changed
        }
        for {set index 0} {$index < -$count} {incr index} {
            set driver [pin_driver $iterm]
            if {![string match partition_clock_${name}_* [$driver getName]]} break
            unbuffer_pin $iterm $driver
            incr changed -1
        }
        puts [format "partition clock %s %+d buffers on routed wires" $name $changed]
    }
}

proc partition_names {} {
    lmap inst [[ord::get_db_block] getInsts] {
        expr {[[$inst getMaster] getName] eq "pfc_antenna" ? [$inst getName] : [continue]}
    }
}

proc report_partition_clock {name pin_name clock lib_file scene label} {
    if {![info exists ::capture_pins($name)]} {
        set ::capture_pins($name) [capture_clock_pins $name]
        if {![llength $::capture_pins($name)]} { error "partition_clocks: no register captures from $name" }
    }
    lassign [partition_clock_facts $name $pin_name $clock $lib_file $scene] arrival registers capture gap count
    puts [format "partition clock %s %s: pin %.1f ps, registers %.1f ps, %d capture flops %.1f ps, gap %+.1f ps at %s" \
        $name $label $arrival $registers $count $capture $gap $scene]
    return $gap
}

proc add_partition_clock_buffer {name pin_name buffer_cell suffix} {
    set iterm [[[ord::get_db_block] findInst $name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $name/$pin_name] \
        -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] - 1.0}]] \
        -buffer_name partition_clock_${name}_$suffix -net_name partition_clock_${name}_$suffix
}
