# DESIGN AND CONSTRAINTS
# The constraints are read once the tree is marked built and before the parasitics, as the ECO and
# finish stages read them, so that the port budgets count from the register the flow chose. A flat
# session reads both netlists and the functional constraints at one corner, as flat timing does.
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set flat [expr {[info exists ::env(FLAT)] && $::env(FLAT) eq "1"}]
set top [expr {[info exists ::env(BLOCK_LIBS)] && $::env(BLOCK_LIBS) ne ""}]
file mkdir $out_dir

if {$flat} {
    source flow/common/libraries.tcl
    read_verilog $::env(PARTITION_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design -hier $::env(DESIGN_NAME)
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
} else {
    if {$top} {
        source flow/yass_pfc/corners.tcl
    } else {
        source flow/common/corners.tcl
    }
    read_db $::env(DB)
    set ::clock_tree_built 1
    source flow/common/constraints.tcl
    source $::env(LEVEL_SETTINGS)
    source $::env(LAYOUT_SETTINGS)
    set_propagated_clock [all_clocks]
}

# REFERENCE PINS AS READ
set clocks [lmap clock [all_clocks] { get_name $clock }]
set chosen {}
foreach clock $clocks {
    set variable [expr {$clock eq "core_clk" ? "::core_arrival" : "::mac_arrival"}]
    if {[info exists $variable] && [llength [set $variable]] == 4} {
        dict set chosen $clock [get_full_name [lindex [set $variable] 3]]
    } else {
        dict set chosen $clock ""
    }
}

# PARASITICS
if {$flat} {
    read_spef $::env(TOP_SPEF)
    foreach inst [get_cells -filter "ref_name =~ pfc_antenna*" *] {
        read_spef -path [get_name $inst] $::env(PARTITION_SPEF)
    }
    source $::env(TIMER_SETTINGS)
} else {
    read_spef $::env(SPEF)
}
set scenes [lmap scene [sta::scenes] { $scene name }]
set corner_of [dict create slow SS fast FF]
foreach scene $scenes {
    if {![dict exists $corner_of $scene]} { dict set corner_of $scene $::env(CORNER) }
}

# CLOCK ARRIVALS
# Early and late arrival in ps of a clock's rising edge at a pin, in one scene.
proc clock_arrival {pin clock scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {}
    }
    return [list $early $late]
}

proc mid_arrival {pin clock scene} {
    set times [clock_arrival $pin $clock $scene]
    if {![llength $times]} { return "" }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

proc rise_slew {pin scene} {
    with_output_to_variable text { report_slews -scenes $scene -digits 3 $pin }
    if {[regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> low high]} { return $high }
    return 0.0
}

proc mean {values} {
    if {![llength $values]} { return "" }
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc is_clock_gate_cell {cell} {
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $out]} { return 1 }
    }
    return 0
}

proc is_block {cell} {
    set master [[ord::get_db] findMaster [get_property $cell ref_name]]
    expr {$master ne "NULL" && [$master isBlock]}
}

# A spare is free while every input is on its own cluster's tie nets and no output is on a net, and
# the tie cells belong to their cluster. A spare that a fix has wired in is an ordinary cell.
proc is_spare {cell} {
    if {![regexp {^(.*/)?(spare_\d+_)([a-z0-9]+)$} [get_full_name $cell] -> path prefix kind]} { return 0 }
    if {$kind in {tiehi tielo}} { return 1 }
    set ties [list $path${prefix}high $path${prefix}low]
    foreach pin [get_pins -of_objects $cell] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "NULL"} { set net {} }  ;# an open pin
        set direction [get_property $pin direction]
        if {$direction eq "output" && [llength $net]} { return 0 }
        if {$direction eq "input" && (![llength $net] || [get_full_name $net] ni $ties)} { return 0 }
    }
    return 1
}

# Rising-edge register clock pins of a clock, without macros, partitions, clock gates and free spare flops.
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [is_clock_gate_cell $cell] || [is_spare $cell]} continue
        if {!$::flat && [is_block $cell]} continue
        lappend pins $pin
    }
    return $pins
}

# PARTITION VIEW LATENCY
# The earliest and latest register latency behind the partition's clock pin, from the view's
# min_clock_tree_path and max_clock_tree_path rise tables, at the pin's slew.
proc interpolate {index values x} {
    if {$x <= [lindex $index 0]} { return [lindex $values 0] }
    for {set i 1} {$i < [llength $index]} {incr i} {
        if {$x <= [lindex $index $i]} {
            set x0 [lindex $index $i-1]
            set y0 [lindex $values $i-1]
            set step [expr {([lindex $values $i] - $y0) / ([lindex $index $i] - $x0)}]
            return [expr {$y0 + $step * ($x - $x0)}]
        }
    }
    return [lindex $values end]
}

proc read_view_latency {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set templates {}
    foreach {-> name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]+)"\)} $text] {
        dict set templates $name [split $index ,]
    }
    set start [string first {pin("core_clk")} $text]
    if {$start < 0} { set start [string first {pin(core_clk)} $text] }
    set tables {}
    foreach kind {min max} {
        set pattern "timing_type : ${kind}_clock_tree_path;"
        append pattern {\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}
        if {$start < 0 || ![regexp -start $start $pattern $text -> template values]} {
            error "hold_trace: no ${kind}_clock_tree_path on core_clk in $file"
        }
        dict set tables $kind [list [dict get $templates $template] [split $values ,]]
    }
    return $tables
}

# {min max} latency of the view of a corner at a slew.
proc view_latency {view slew} {
    lmap kind {min max} {
        lassign [dict get $::view_tables $view $kind] index values
        interpolate $index $values $slew
    }
}

set view_tables {}
if {$top && !$flat} {
    foreach view {slow fast} {
        dict set view_tables $view [read_view_latency [regsub {_slow\.lib$} $::env(BLOCK_LIBS) _$view.lib]]
    }
}

# PIN ROLES
proc is_port {pin} { $pin is_top_level_port }

proc pin_cell {pin} {
    if {[is_port $pin]} { return "" }
    return [get_cells -of_objects $pin]
}

proc is_partition_pin {pin} {
    set cell [pin_cell $pin]
    expr {$cell ne "" && !$::flat && [is_block $cell] && ![get_property $cell is_memory]}
}

proc is_memory_pin {pin} {
    set cell [pin_cell $pin]
    if {$cell eq ""} { return 0 }
    if {[get_property $cell is_memory]} { return 1 }
    expr {[is_block $cell] && ![string match pfc_antenna* [get_property $cell ref_name]]}
}

proc clock_pin_of {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[sta::is_clock $pin]} { return $pin }
    }
    return ""
}

proc reference_pin {clock} {
    set name [dict get $::chosen $clock]
    if {$name eq ""} { return "" }
    return [get_pins $name]
}

proc reset_name {name} {
    regexp {(^|[./_])(reset|rst)|(reset|rst)(_n)?(\[|\$|/|$)} $name
}

# Where a path starts and ends, in the order of precedence that the classes take.
proc path_class {start end role} {
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set start_port [is_port $start]
    set end_port [is_port $end]
    set end_pin [expr {$end_port ? "" : [get_property $end lib_pin_name]}]
    set start_inst [expr {$start_port ? $start_name : [get_full_name [pin_cell $start]]}]
    if {$role in {removal recovery} || $end_pin eq "SE" || $start_name in {core_rst_n mac_rst_n scan_en}
        || ([reset_name $start_inst] && $end_pin ne "SI") || ([is_partition_pin $end] && [reset_name $end_pin])} {
        return reset_scan_enable
    }
    if {[is_memory_pin $end]} { return macro_pin }
    if {$start_port && [string match {scan_in*} $start_name]} { return scan_input }
    if {$start_port} { return port_input }
    if {$end_port} {
        return [expr {[string match {scan_out*} $end_name] ? "scan_output" : "port_output"}]
    }
    if {[is_partition_pin $start] && [is_partition_pin $end]} { return partition_to_partition }
    if {[is_partition_pin $start]} { return partition_output }
    if {[is_partition_pin $end]} { return partition_input }
    if {$end_pin eq "SI"} { return scan_link }
    return register
}

# HOLD CELLS
set hold_cells [lsort -dictionary [lmap cell [get_cells -quiet hold*] {
    expr {[regexp {^hold[0-9]+$} [get_name $cell]] ? [get_full_name $cell] : [continue]}
}]]

# The hold cells on a path and their summed cell delay, from the arrivals at their pins.
proc hold_cells_on {end} {
    set delay 0.0
    set names {}
    set previous ""
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        if {[regexp {^hold[0-9]+/} $name] && [get_property $pin direction] eq "output" && $previous ne ""} {
            set delay [expr {$delay + [get_property $point arrival] - $previous}]
            lappend names [file dirname $name]
        }
        set previous [get_property $point arrival]
    }
    return [list $delay $names]
}

# The hold paths through a pin at every corner, as {end scene slack slack_without}.
set paths_per_cell 500
set paths_per_endpoint 100
proc hold_paths {through} {
    set found {}
    foreach scene $::scenes {
        foreach end [find_timing_paths -path_delay min -scenes $scene -through $through -sort_by_slack \
                -group_path_count $::paths_per_cell -endpoint_path_count $::paths_per_endpoint] {
            if {[$end check_role] ni {hold removal}} continue
            set slack [expr {[$end slack] * 1e12}]
            lappend found [list $end $scene $slack [expr {$slack - [lindex [hold_cells_on $end] 0]}]]
        }
    }
    return $found
}

# Launch and capture as the hold check sees them. A partition's registers fire at its pin's
# arrival plus the view's earliest (launch) or latest (capture) latency at the pin's slew.
proc path_facts {end scene} {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set clock [get_name [get_property $end startpoint_clock]]
    set role [$end check_role]
    lassign [hold_cells_on $end] hold_delay hold_names

    set launch_latency 0.0
    if {[is_port $start]} {
        set launch_pin [reference_pin $clock]
    } else {
        set launch_pin [clock_pin_of [pin_cell $start]]
    }
    if {$launch_pin eq ""} {
        set launch_name "$clock"
        set launch_arrival 0.0
    } else {
        set launch_name [get_full_name $launch_pin]
        set launch_arrival [lindex [clock_arrival $launch_pin $clock $scene] 0]
        if {[is_partition_pin $start]} {
            set launch_latency [lindex [view_latency $scene [rise_slew $launch_pin $scene]] 0]
        }
    }

    set capture_path [$end target_clk_path]
    set capture_latency 0.0
    if {$capture_path eq "NULL" || $capture_path eq ""} {
        set capture_name [get_name [get_property $end endpoint_clock]]
    } else {
        set capture_pin [$capture_path pin]
        set capture_name [get_full_name $capture_pin]
        if {[is_partition_pin $capture_pin]} {
            set capture_latency [lindex [view_latency $scene [rise_slew $capture_pin $scene]] 1]
        }
    }
    set capture_arrival [expr {([$end target_clk_arrival] - [$end target_clk_time]) * 1e12}]
    set crpr [expr {[$end check_crpr] * 1e12}]
    set slack [expr {[$end slack] * 1e12}]
    set arrival [expr {[$end data_arrival_time] * 1e12}]

    set launch_fire [expr {$launch_arrival + $launch_latency}]
    set capture_fire [expr {$capture_arrival + $capture_latency}]
    set skew [expr {$capture_fire + $crpr - $launch_fire}]
    set data_delay [expr {$arrival - $launch_fire}]
    dict create start [get_full_name $start] end [get_full_name $finish] role $role clock $clock \
        class [path_class $start $finish $role] slack $slack hold_delay $hold_delay hold_names $hold_names \
        launch_pin $launch_name launch_arrival $launch_arrival launch_latency $launch_latency \
        capture_pin $capture_name capture_arrival $capture_arrival capture_latency $capture_latency \
        crpr $crpr skew $skew data_delay $data_delay port [expr {[is_port $start] || [is_port $finish]}]
}

# CAUSES
# A hold cell is not needed where the path it pads meets the level's margin without the hold cells
# on it. Otherwise the path is short when it would miss the flow's 5 ps even with equal clock arrivals,
# and else the clock skew padded it (for a port path, the gap to its budget's reference register).
set skew_margin 5.0
proc cause {facts} {
    set without [expr {[dict get $facts slack] - [dict get $facts hold_delay]}]
    if {$without >= $::hold_margin} { return not_needed }
    if {$without + [dict get $facts skew] < $::skew_margin} { return short_path }
    if {[dict get $facts port]} { return reference_register }
    return clock_skew
}

set columns {level cell master area class cause margin corner slack hold_cells hold_delay slack_without start end check
    launch_pin launch_arrival launch_latency capture_pin capture_arrival capture_latency crpr skew
    data_delay data_delay_without slack_equal_clocks
    padded_corner padded_start padded_end padded_slack padded_hold_delay padded_slack_without padded_skew
    padded_slack_equal_clocks}
proc ps {value} { format %.3f $value }

proc traced_facts {end scene} {
    set key "$scene [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]"
    if {![dict exists $::traced $key]} {
        dict set ::traced $key [path_facts $end $scene]
    }
    return [dict get $::traced $key]
}

# The worst path through a hold cell is reported whole. The cell is classed by the path it pads,
# the one among its paths at both corners with the least slack once the hold cells on it are taken
# out, because the worst path can carry fewer of them than another through the same cell.
if {!$flat} {
    set handle [open $out_dir/${level}_hold.tsv w]
    puts $handle [join $columns \t]
    set traced {}
    foreach name $hold_cells {
        set cell [get_cells $name]
        set master [get_property $cell ref_name]
        set area [get_property $cell area]
        set paths [hold_paths [get_pins -of_objects $cell -filter "direction == output"]]
        if {![llength $paths]} {
            puts $handle [join [list $level $name $master $area unconstrained undecided $hold_margin {*}[lrepeat [expr {[llength $columns] - 7}] ""]] \t]
            continue
        }
        lassign [lindex [lsort -real -index 2 $paths] 0] end scene
        set facts [traced_facts $end $scene]
        lassign [lindex [lsort -real -index 3 $paths] 0] padded_end padded_scene
        set padded [traced_facts $padded_end $padded_scene]
        set row [list $level $name $master $area [dict get $padded class] [cause $padded] $hold_margin [dict get $corner_of $scene]]
        set slack [dict get $facts slack]
        set hold_delay [dict get $facts hold_delay]
        set without [expr {$slack - $hold_delay}]
        lappend row [ps $slack] [llength [dict get $facts hold_names]] [ps $hold_delay] [ps $without] \
            [dict get $facts start] [dict get $facts end] [dict get $facts role] \
            [dict get $facts launch_pin] [ps [dict get $facts launch_arrival]] [ps [dict get $facts launch_latency]] \
            [dict get $facts capture_pin] [ps [dict get $facts capture_arrival]] [ps [dict get $facts capture_latency]] \
            [ps [dict get $facts crpr]] [ps [dict get $facts skew]] [ps [dict get $facts data_delay]] \
            [ps [expr {[dict get $facts data_delay] - $hold_delay}]] [ps [expr {$without + [dict get $facts skew]}]]
        set padded_without [expr {[dict get $padded slack] - [dict get $padded hold_delay]}]
        lappend row [dict get $corner_of $padded_scene] [dict get $padded start] [dict get $padded end] \
            [ps [dict get $padded slack]] [ps [dict get $padded hold_delay]] [ps $padded_without] \
            [ps [dict get $padded skew]] [ps [expr {$padded_without + [dict get $padded skew]}]]
        puts $handle [join $row \t]
    }
    close $handle
    puts "hold_trace $level: [llength $hold_cells] hold cells, [dict size $traced] paths, in $out_dir/${level}_hold.tsv"
}

# SPARE CELLS
# Free spare cells pad no path and the free spare flops have their clock tied low, so the trace leaves
# them out and counts them here. A spare in use is traced as an ordinary cell.
if {!$flat} {
    set spare_cells {}
    set spares_in_use {}
    foreach cell [get_cells -quiet spare_*] {
        if {[is_spare $cell]} {
            lappend spare_cells $cell
        } else {
            lappend spares_in_use [get_full_name $cell]
        }
    }
    set spare_flops 0
    set spare_area 0.0
    foreach cell $spare_cells {
        incr spare_flops [regexp {^(DFF|SDF|ASYNC_DFF)} [get_property $cell ref_name]]
        set spare_area [expr {$spare_area + [get_property $cell area]}]
    }
    set handle [open $out_dir/${level}_spares.tsv w]
    puts $handle [join {level cells flops area} \t]
    puts $handle [join [list $level [llength $spare_cells] $spare_flops [format %.3f $spare_area]] \t]
    close $handle
    puts [format "hold_trace %s: %d spare cells, %d of them flops, %.2f um2, left out" $level \
        [llength $spare_cells] $spare_flops $spare_area]
    if {[llength $spares_in_use]} {
        set names [lrange [lsort $spares_in_use] 0 2]
        if {[llength $spares_in_use] > 3} { lappend names ... }
        puts "hold_trace $level: [llength $spares_in_use] spares in use ([join $names {, }]), traced as ordinary cells"
    }
}

# ENDPOINTS
# The worst hold slack of every endpoint below 100 ps at each corner, so that a trace of the
# database before the ECO shows which endpoints met the margin before their hold cells came.
if {!$flat} {
    set handle [open $out_dir/${level}_endpoints.tsv w]
    puts $handle [join {level corner endpoint slack check} \t]
    foreach scene $scenes {
        foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
                -slack_max 100] {
            puts $handle [join [list $level [dict get $corner_of $scene] [get_full_name [get_property $end endpoint]] \
                [ps [expr {[$end slack] * 1e12}]] [$end check_role]] \t]
        }
    }
    close $handle
}

# CLOCK SPREAD
# Every register's clock arrival (midway between early and late) at each corner, by clock.
set handle [open $out_dir/${level}_registers.tsv w]
puts $handle [join {level clock corner register arrival} \t]
foreach clock $clocks {
    foreach pin [register_clock_pins $clock] {
        foreach scene $scenes {
            set arrival [mid_arrival $pin $clock $scene]
            if {$arrival ne ""} {
                puts $handle [join [list $level $clock [dict get $corner_of $scene] [get_full_name $pin] [ps $arrival]] \t]
            }
        }
    }
}
close $handle

# REFERENCE REGISTERS
# The pin that the constraints chose when they were read, the pin they would choose on this
# session's parasitics, and the arrival of each at every corner.
set handle [open $out_dir/${level}_reference.tsv w]
puts $handle [join {level session clock when pin corner early late mid} \t]
set session [expr {$flat ? "flat" : "level"}]
foreach clock $clocks {
    set again [at_mean_arrival $clock]
    set picks [list read [dict get $chosen $clock] parasitics [expr {[llength $again] == 4 ? [get_full_name [lindex $again 3]] : ""}]]
    if {[info exists ::env(REFERENCE_PINS)]} {
        foreach name $::env(REFERENCE_PINS) {
            set pin [get_pins -quiet $name]
            if {[llength $pin] == 1 && [llength [clock_arrival $pin $clock [lindex $scenes 0]]]} {
                lappend picks given $name
            }
        }
    }
    foreach {when name} $picks {
        if {$name eq ""} {
            puts $handle [join [list $level $session $clock $when none] \t]
            continue
        }
        foreach scene $scenes {
            lassign [clock_arrival [get_pins $name] $clock $scene] early late
            puts $handle [join [list $level $session $clock $when $name [dict get $corner_of $scene] $early $late \
                [ps [expr {($early + $late) / 2.0}]]] \t]
        }
    }
}
close $handle
if {$flat} {
    puts "hold_trace $level flat: references [dict values $chosen] in $out_dir/${level}_reference.tsv"
    exit
}

# SCAN LINKS
# Every scan input fed from a register of the level, with its hold check's capture less launch at each corner.
set scan_inputs [lmap pin [all_registers -data_pins] {
    expr {[get_property $pin lib_pin_name] eq "SI" && ![is_spare [get_cells -of_objects $pin]] ? $pin : [continue]}
}]
set handle [open $out_dir/${level}_links.tsv w]
puts $handle [join {level corner start end slack launch_arrival capture_arrival crpr skew hold_delay} \t]
foreach scene $scenes {
    set ends [find_timing_paths -path_delay min -scenes $scene -to $scan_inputs -group_path_count 1000000 \
        -endpoint_path_count 1]
    foreach end $ends {
        set start [get_property $end startpoint]
        if {[is_port $start] || [is_partition_pin $start] || [is_partition_pin [get_property $end endpoint]]} continue
        if {[$end check_role] ne "hold"} continue
        set facts [path_facts $end $scene]
        if {[dict get $facts class] ne "scan_link"} continue
        puts $handle [join [list $level [dict get $corner_of $scene] [dict get $facts start] [dict get $facts end] \
            [ps [dict get $facts slack]] [ps [dict get $facts launch_arrival]] [ps [dict get $facts capture_arrival]] \
            [ps [dict get $facts crpr]] [ps [dict get $facts skew]] [ps [dict get $facts hold_delay]]] \t]
    }
}
close $handle

# PARTITION CLOCK PINS
# Each copy's pin arrival, its view's latency at the pin's slew, the mean arrival of the top's flops
# that capture from its outputs, and the mean of every top register of the clock.
if {$top} {
    set handle [open $out_dir/${level}_partitions.tsv w]
    puts $handle [join {level instance corner pin_early pin_late pin_mid slew view min_latency max_latency
        capture_flops capture_mean top_mean} \t]
    set top_pins [register_clock_pins core_clk]
    foreach inst [get_cells -filter "ref_name =~ pfc_antenna*" *] {
        set name [get_full_name $inst]
        set outputs [get_pins -of_objects $inst -filter "direction == output"]
        set capture {}
        foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
            if {[is_port $pin]} continue
            set cell [get_cells -of_objects $pin]
            if {[get_full_name $cell] eq $name || [get_property $pin lib_pin_name] ne "D"} continue
            if {[is_block $cell] || ![string match SDFH* [get_property $cell ref_name]] || [is_spare $cell]} continue
            dict set capture [get_full_name $cell] [clock_pin_of $cell]
        }
        set pin [get_pins $name/core_clk]
        foreach scene $scenes {
            lassign [clock_arrival $pin core_clk $scene] early late
            set slew [rise_slew $pin $scene]
            set capture_mean [mean [lmap clock_pin [dict values $capture] { mid_arrival $clock_pin core_clk $scene }]]
            set top_mean [mean [lmap clock_pin $top_pins { mid_arrival $clock_pin core_clk $scene }]]
            foreach view {slow fast} {
                lassign [view_latency $view $slew] earliest latest
                puts $handle [join [list $level $name [dict get $corner_of $scene] $early $late [ps [expr {($early + $late) / 2.0}]] \
                    $slew $view [ps $earliest] [ps $latest] [dict size $capture] [ps $capture_mean] [ps $top_mean]] \t]
            }
        }
    }
    close $handle
}
puts "hold_trace $level: done"
