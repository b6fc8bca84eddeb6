source flow/common/libraries.tcl

# DESIGN
# The partition's netlist defines pfc_antenna, so every copy at the top is linked to its own gates.
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier $::env(DESIGN_NAME)

# Before the clock tree is built the clocks stay ideal, and the port budgets count from zero latency.
set propagated [expr {$::env(CLOCKS) eq "propagated"}]
if {$propagated} {
    set ::clock_tree_built 1
}

# REFERENCE REGISTERS
# Behind the trees, port budgets count from the top registers that sign-off picks at this corner
# (scripts/reference_pins.tcl), not from the register nearest the mean of both levels' registers.
if {$propagated && ![info exists ::env(REFERENCE_FILE)]} {
    puts "FAIL flat_timing $::env(CORNER): propagated clocks and no reference registers"
    exit 1
}
if {$propagated} {
    set handle [open $::env(REFERENCE_FILE)]
    foreach line [split [string trim [read $handle]] \n] {
        lassign $line clock pin
        set ::port_reference($clock) $pin
        puts "flat reference register of $clock: $pin"
    }
    close $handle
    foreach clock {core_clk mac_clk} {
        if {![info exists ::port_reference($clock)]} {
            puts "FAIL flat_timing $::env(CORNER): $::env(REFERENCE_FILE) names no reference register of $clock"
            exit 1
        }
    }
}
read_sdc $::env(SDC)
if {$propagated} {
    set_propagated_clock [all_clocks]
}

# PARASITICS
read_spef $::env(TOP_SPEF)
set copies {}
foreach inst [get_cells -filter "ref_name =~ pfc_antenna*" *] {
    read_spef -path [get_name $inst] $::env(PARTITION_SPEF)
    lappend copies [get_name $inst]
}
if {[llength $copies] != 8} {
    puts "FAIL flat_timing $corner: [llength $copies] copies of pfc_antenna linked, 8 expected"
    exit 1
}
report_parasitic_annotation
source $::env(TIMER_SETTINGS)

# REPORTS
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
if {$propagated} {
    report_clock_latency -include_internal_latency -digits 1
}
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set tns [sta::total_negative_slack_cmd max]
puts [format "flat %s setup slack %.1f ps, tns %.1f ps, hold slack %.1f ps, %s clocks, parasitics %s and %s" $corner \
    [expr {$setup * 1e12}] [expr {$tns * 1e12}] [expr {$hold * 1e12}] $::env(CLOCKS) \
    [file tail $::env(TOP_SPEF)] [file tail $::env(PARTITION_SPEF)]]

# PATH REPORTS
# Each path is classed by where its pins lie (top-internal, inside one copy, or across a copy's pin)
# and by what it starts or ends on. Cells named hold<N> were inserted by hold repair, and the slack
# less their delay shows the path without them, with the load they isolate left out.
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set partition_ports {}
foreach pin [get_pins [lindex $copies 0]/*] {
    dict set partition_ports [get_name $pin] 1
}

proc pin_copy {name} {
    foreach copy $::copies {
        if {[string first $copy/ $name] == 0} {
            return $copy
        }
    }
    return top
}

# A partition's port nets keep the name of their port, so the inner pin's net names the pin crossed.
proc crossed_pin {inner copy} {
    set port [string range [get_full_name [get_nets -of_objects $inner]] [string length $copy/] end]
    if {[dict exists $::partition_ports $port]} {
        return $copy/$port
    }
    return $copy
}

proc is_macro {pin} {
    if {[$pin is_top_level_port]} {
        return 0
    }
    set cell [get_property [get_property $pin instance] liberty_cell]
    return [expr {$cell ne "NULL" && [get_property $cell is_memory]}]
}

# A path end's points property is not used, because its entry for an input port can be freed memory
# (seen with ideal clocks). The pins come from the path, and a hold cell's delay from its report.
proc hold_cell_delays {path_end min_max outputs} {
    with_output_to_variable text {
        report_checks -path_delay $min_max -to [get_property $path_end endpoint] -format full -fields {input_pin} \
            -digits 2
    }
    set delays {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+(\S+)\s+\((\S+)\)$} $line -> delay pin master]
            && $pin in $outputs} {
            dict set delays $pin [list $master $delay]
        }
    }
    return $delays
}

proc path_facts {path_end min_max} {
    set first [get_property $path_end startpoint]
    set last [get_property $path_end endpoint]
    set start [get_full_name $first]
    set end [get_full_name $last]
    set pins [lreverse [[$path_end path] pins]]
    set pins [lrange $pins [lsearch -exact [lmap pin $pins {get_full_name $pin}] $start] end]

    set domain ""
    set previous ""
    set crossings {}
    set hold_outputs {}
    foreach pin $pins {
        set name [get_full_name $pin]
        set copy [pin_copy $name]
        if {$domain ne "" && $copy ne $domain} {
            set crossed [expr {$copy eq "top" ? [crossed_pin $previous $domain] : [crossed_pin $pin $copy]}]
            lappend crossings "$domain>$copy at $crossed"
        }
        if {[regexp {^(.*/)?hold[0-9]+/[^/]+$} $name] && [get_property $pin direction] eq "output"} {
            lappend hold_outputs $name
        }
        set domain $copy
        set previous $pin
    }
    set hold_cells {}
    set hold_delay 0.0
    if {[llength $hold_outputs]} {
        set delays [hold_cell_delays $path_end $min_max $hold_outputs]
        foreach output $hold_outputs {
            lassign [dict get $delays $output] master delay
            lappend hold_cells [list [file dirname $output] $master $delay]
            set hold_delay [expr {$hold_delay + $delay}]
        }
    }

    set end_copy [pin_copy $end]
    if {[llength $crossings]} {
        set classes boundary
    } elseif {$end_copy eq "top"} {
        set classes top-internal
    } else {
        set classes inside
    }
    if {[is_macro $first] || [is_macro $last]} {
        lappend classes macro
    }
    set names [list $start $end {*}$crossings]
    if {[get_name $last] eq "SI" || [regexp {(^|[/ ])scan_(in|out)\[} [join $names " "]]} {
        lappend classes scan
    }
    if {[$path_end check_role] in {removal recovery}
        || [regexp {(^|[./ ])(\w+_)?(reset|rst)(_|\.|\$|$)} [join $names " "]]} {
        lappend classes reset
    }
    return [dict create slack [get_property $path_end slack] start $start end $end class [join $classes ", "] \
        crossings $crossings hold_cells $hold_cells hold_delay $hold_delay]
}

proc report_path {out label facts} {
    set slack [dict get $facts slack]
    puts $out [format "%-11s %7.1f  %-8s  %-26s  %s -> %s" $label $slack \
        [expr {$slack < 0 ? "VIOLATED" : "MET"}] [dict get $facts class] [dict get $facts start] [dict get $facts end]]
    foreach crossing [dict get $facts crossings] {
        puts $out [format "%-31s  crosses %s" "" $crossing]
    }
    if {[llength [dict get $facts hold_cells]]} {
        foreach cell [dict get $facts hold_cells] {
            lassign $cell name master delay
            puts $out [format "%-31s  hold cell %s (%s) %.1f ps" "" $name $master $delay]
        }
        set delay [dict get $facts hold_delay]
        puts $out [format "%-31s  without them %.1f - %.1f = %.1f ps" "" $slack $delay [expr {$slack - $delay}]]
    }
}

proc report_header {out title} {
    puts $out $title
    puts $out [format "flat %s, %s clocks, parasitics %s and %s" $::corner $::env(CLOCKS) \
        $::env(TOP_SPEF) $::env(PARTITION_SPEF)]
    set counts [list "[llength [get_cells -quiet hold*]] at the top"]
    foreach copy $::copies {
        lappend counts "[llength [get_cells -quiet $copy/hold*]] in $copy"
    }
    puts $out "hold cells: [join $counts {, }]"
    puts $out ""
    puts $out [format "%-11s %7s  %-8s  %-26s  %s" path slack status class "start -> end"]
}

# Hold paths
set hold_worst 10
set hold_ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
set worst {}
set by_copy {}
set across_copy {}
foreach path_end $hold_ends {
    if {[llength $worst] == $hold_worst && [dict size $by_copy] == [llength $copies]
        && [dict size $across_copy] == [llength $copies]} break
    set start [pin_copy [get_full_name [get_property $path_end startpoint]]]
    set end [pin_copy [get_full_name [get_property $path_end endpoint]]]
    set touched [lsearch -all -inline -not [lsort -unique [list $start $end]] top]
    set facts ""
    if {[llength $worst] < $hold_worst} {
        set facts [path_facts $path_end min]
        lappend worst $facts
    }
    foreach copy $touched {
        foreach table {by_copy across_copy} {
            if {[dict exists [set $table] $copy] || ($table eq "across_copy" && $start eq $end)} continue
            if {$facts eq ""} {
                set facts [path_facts $path_end min]
            }
            dict set $table $copy $facts
        }
    }
}
set out [open $report_dir/hold_paths_$corner.rpt w]
report_header $out "HOLD, THE $hold_worst WORST ENDPOINTS"
set rank 0
foreach facts $worst {
    report_path $out [incr rank] $facts
}
foreach {title table} {"THE WORST ENDPOINT OF EACH COPY" by_copy "THE WORST PATH ACROSS EACH COPY'S PINS" across_copy} {
    puts $out ""
    puts $out "HOLD, $title"
    foreach copy $copies {
        if {[dict exists [set $table] $copy]} {
            report_path $out $copy [dict get [set $table] $copy]
        } else {
            puts $out [format "%-11s no timed path" $copy]
        }
    }
}
close $out

# Setup paths
set setup_worst 5
set out [open $report_dir/setup_paths_$corner.rpt w]
report_header $out "SETUP, THE $setup_worst WORST ENDPOINTS"
set rank 0
foreach path_end [find_timing_paths -path_delay max -group_path_count $setup_worst -endpoint_path_count 1 -sort_by_slack] {
    if {$rank == $setup_worst} break
    report_path $out [incr rank] [path_facts $path_end max]
}
close $out
puts "flat $corner paths in $report_dir/hold_paths_$corner.rpt and setup_paths_$corner.rpt"

# FURTHER REPORTS
# A script named in EXTRA_REPORTS is sourced with the hierarchy timed, before the verdict, so that it
# can report on the same session and use the procs above.
if {[info exists ::env(EXTRA_REPORTS)]} {
    source $::env(EXTRA_REPORTS)
}

# VERDICT
if {$setup < 0 || $hold < 0} {
    puts "FAIL flat_timing $corner: negative slack"
    exit 1
}
puts "PASS flat_timing $corner"
