source flow/common/libraries.tcl
source flow/common/spare_cells.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set level $::env(LEVEL)
set out [open $::env(REPORT) w]

proc report {line} {
    puts $line
    puts $::out $line
}

proc fail {reason} {
    report "FAIL clock_report $::level: $reason"
    close $::out
    exit 1
}

# UTILIZATION
# Taps, fill and decap cells are left out, and macros and partitions are counted apart. Free spare
# cells and their tie cells are counted among the cells, as sign-off counts them, and shown apart. A
# spare in use is an ordinary cell.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set macro_area 0.0
set spare_cells 0
set spare_area 0.0
set spares_in_use {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        if {[is_spare $inst] || [is_tie_of_spares $inst]} {
            incr spare_cells
            set spare_area [expr {$spare_area + $area}]
        } elseif {[regexp "^$spare_prefix\\d+_" [$inst getName]]} {
            lappend spares_in_use [$inst getName]
        }
    }
}
set dbu [$block getDbUnitsPerMicron]
report "clock_report $level [file rootname [file tail $::env(DB)]] corner $corner"
report [format "utilization %.1f%% of the core with macros, %.1f%% of the area macros leave (%.0f um2 of cells)" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100 * $cell_area / ($core_area - $macro_area)}] \
    [expr {$cell_area / $dbu / $dbu}]]
report [format "spare cells %d, %.1f um2 of the cells' area" $spare_cells [expr {$spare_area / $dbu / $dbu}]]

# CLOCK TREE PRESENCE
# Each clock port is followed through buffers, inverters and clock gates. Before the tree is built a few
# nets carry hundreds of sinks, and a built tree keeps every net small.
set fanout_limit 64
set tree_found 0
set register_pattern {^(DFF|SDF|ASYNC_DFF|DHL|DLL)}
set clocked {}
foreach port {core_clk mac_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} continue
    set nets [list [$bterm getNet]]
    set buffers 0
    set sinks 0
    set widest 0
    set widest_net ""
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
                incr buffers
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } else {
                incr sinks
                if {[regexp $register_pattern $name] && [[$iterm getMTerm] getName] eq "CLK"} {
                    dict set clocked [$inst getName] $port
                }
            }
        }
        if {$loads > $widest} {
            set widest $loads
            set widest_net [$net getName]
        }
    }
    report "$port network: $sinks sinks, $buffers buffers and inverters, widest net $widest_net with $widest loads"
    if {$buffers == 0 || $widest > $fanout_limit} {
        fail "no clock tree on $port in $::env(DB): net $widest_net drives $widest loads (a tree keeps each net at $fanout_limit or fewer)"
    }
    incr tree_found
}
if {!$tree_found} {
    fail "neither core_clk nor mac_clk is a port of $level"
}

# REGISTERS WITHOUT A CLOCK
# A free spare flop has its clock pin on its own cluster's tie-low net, so it is counted apart. A spare
# flop in use is a register like any other and must be a sink of a tree.
set registers 0
set spare_flops 0
set misclocked {}
set unclocked {}
set in_use_flops 0
set in_use_clocked 0
foreach inst [$block getInsts] {
    if {![regexp $register_pattern [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[is_spare $inst]} {
        regexp "^$spare_prefix\\d+_" $name prefix
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net eq "NULL" || [$clock_net getName] ne "${prefix}low"} {
            lappend misclocked $name
        }
        incr spare_flops
        continue
    }
    if {$name in $spares_in_use} {
        incr in_use_flops
        incr in_use_clocked [dict exists $clocked $name]
    }
    if {[dict exists $clocked $name]} {
        incr registers
    } else {
        lappend unclocked $name
    }
}
if {[llength $spares_in_use]} {
    set names [lrange [lsort $spares_in_use] 0 2]
    if {[llength $spares_in_use] > 3} { lappend names ... }
    report "spares in use [llength $spares_in_use] ([join $names {, }]), $in_use_flops of them flops,\
        $in_use_clocked on a clock network"
}
report "registers $registers on a clock network, [llength $unclocked] without a clock"
report "spare flops $spare_flops, on no clock network and counted apart from the registers"
if {[llength $misclocked]} {
    fail "[llength $misclocked] free spare flops with the clock off their own cluster's tie-low net, such as [join [lrange $misclocked 0 2] {, }]"
}
if {[llength $unclocked]} {
    fail "[llength $unclocked] registers without a clock, such as [join [lrange $unclocked 0 2] {, }]"
}

# TIMING
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    report "parasitics from $::env(SPEF)"
} else {
    source flow/$level/settings.tcl
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    report "parasitics estimated from placement, clock wires at $clock_wire_layer"
}

# INSERTION DELAY AND SKEW
# Latency is the late arrival of the rising edge at each register's clock pin, from the clock port.
proc clock_arrival {pin} {
    set worst ""
    foreach vertex [$pin vertices] {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {$path ne "NULL"} { set worst [expr {[$path arrival] * 1e12}] }
    }
    return $worst
}

proc summary {values} {
    set sorted [lsort -real $values]
    set total 0.0
    foreach value $sorted { set total [expr {$total + $value}] }
    return [list [lindex $sorted 0] [expr {$total / [llength $sorted]}] [lindex $sorted end]]
}

# The port registers are those that a port reaches, or is driven from, through buffers and inverters alone.
proc through_buffers {net direction} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {$direction eq "in" && ![$iterm isInputSignal] || $direction eq "out" && ![$iterm isOutputSignal]} continue
            if {[regexp {^(BUF|INV|HB)} $name]} {
                lappend nets [[$inst findITerm [expr {$direction eq "in" ? "Y" : "A"}]] getNet]
            } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} $name]} {
                lappend found [$inst getName]
            }
        }
    }
    return $found
}

set port_registers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [regexp {^(core_clk|mac_clk|scan_en)$} [$bterm getName]]} continue
    foreach name [through_buffers $net [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]] {
        dict set port_registers $name 1
    }
}

# Macros and partitions are reported apart from the registers.
foreach clock [all_clocks] {
    set clock [get_name $clock]
    set latencies {}
    set port_latencies {}
    set macro_latencies {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        set arrival [clock_arrival $pin]
        if {$arrival eq ""} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} {
            lappend macro_latencies $arrival
            continue
        }
        lappend latencies $arrival
        if {[dict exists $port_registers [$inst getName]]} {
            lappend port_latencies $arrival
        }
    }
    if {![llength $latencies]} {
        fail "no register of $clock has a clock arrival"
    }
    lassign [summary $latencies] low mean high
    report [format "%s registers %d insertion delay min %.1f mean %.1f max %.1f ps, spread %.1f ps" \
        $clock [llength $latencies] $low $mean $high [expr {$high - $low}]]
    set ::clock_range($clock) [list $low $high]
    if {[llength $macro_latencies]} {
        lassign [summary $macro_latencies] macro_low macro_mean macro_high
        report [format "%s macro and partition clock pins %d arrival min %.1f max %.1f ps" \
            $clock [llength $macro_latencies] $macro_low $macro_high]
    }
    if {[llength $port_latencies]} {
        lassign [summary $port_latencies] port_low port_mean port_high
        report [format "%s port registers %d insertion delay min %.1f max %.1f ps, %+.1f to %+.1f ps from the mean of all registers" \
            $clock [llength $port_latencies] $port_low $port_high [expr {$port_low - $mean}] [expr {$port_high - $mean}]]
    }
}
report [format "setup skew %.1f ps, hold skew %.1f ps (worst pairs joined by a path, with the macros' own latency)" \
    [worst_clock_skew -setup -include_internal_latency] [worst_clock_skew -hold -include_internal_latency]]
report_clock_skew -include_internal_latency -digits 1
report_clock_skew -hold -include_internal_latency -digits 1

# FLAT
# At the top, each partition's own insertion delay (from its level's report at this corner) is added to
# the arrival at its clock pin.
if {[info exists ::env(PARTITION_REPORT)] && $::env(PARTITION_REPORT) ne ""} {
    if {![file exists $::env(PARTITION_REPORT)]} {
        fail "the flat figures need the partition's report $::env(PARTITION_REPORT)"
    }
    set inner ""
    set handle [open $::env(PARTITION_REPORT)]
    foreach line [split [read $handle] \n] {
        regexp {^core_clk registers \d+ insertion delay min ([-\d.]+) mean [-\d.]+ max ([-\d.]+) ps} $line -> inner_low inner_high
        if {[info exists inner_high]} { set inner [list $inner_low $inner_high] }
    }
    close $handle
    if {$inner eq ""} {
        fail "no core_clk insertion delay in $::env(PARTITION_REPORT)"
    }
    lassign $::clock_range(core_clk) low high
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "pfc_antenna"} continue
        set arrival [clock_arrival [get_pins [$inst getName]/core_clk]]
        if {$arrival eq ""} {
            fail "no clock arrival at [$inst getName]/core_clk"
        }
        report [format "%s clock pin %.1f ps, its registers %.1f to %.1f ps" [$inst getName] $arrival \
            [expr {$arrival + [lindex $inner 0]}] [expr {$arrival + [lindex $inner 1]}]]
        set low [expr {min($low, $arrival + [lindex $inner 0])}]
        set high [expr {max($high, $arrival + [lindex $inner 1])}]
    }
    report [format "core_clk flat insertion delay min %.1f max %.1f ps, spread %.1f ps" $low $high [expr {$high - $low}]]
}

report "PASS clock_report $level: figures written to $::env(REPORT)"
close $out
