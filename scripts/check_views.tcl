set step $::env(STEP)

# LIBRARIES
foreach lib [concat $::env(CELL_LIBS) $::env(BLOCK_LIBS)] {
    read_liberty $lib
}

# DESIGN
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $::env(DESIGN)
read_sdc $::env(SDC)

# PARASITICS
# In the flat session each copy of the partition takes the partition's own SPEF under its instance.
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
}
if {$step eq "flat"} {
    set copies [get_cells -filter "ref_name == pfc_antenna" *]
    foreach copy $copies {
        read_spef -path [get_full_name $copy] $::env(PARTITION_SPEF)
    }
    puts "copies [llength $copies]"
}

# WORST SLACK
if {$step eq "slack"} {
    foreach {check side} {setup max hold min} {
        set path [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
        set endpoint [expr {$path eq "" ? "none" : [get_full_name [get_property $path endpoint]]}]
        puts [format "slack %s %.4f %s" $check [expr {[sta::worst_slack_cmd $side] * 1e12}] $endpoint]
    }
}

# PORTS
# The worst setup and hold slack of the paths that start at each input or end at each output, in ps,
# or INF where none is timed. Paths are searched, since a port's own slack is wrong for a port that
# drives nothing. Common clock path credit is left out, because the Liberty cell shares no clock path
# with the pins that the budgets count from, and the search takes a third of the time without it.
if {$step in {flat context}} {
    set ::sta_crpr_enabled 0
    foreach side {max min} {
        foreach end [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
            set name [get_full_name [get_property $end endpoint]]
            if {![info exists worst($name,$side)] || [get_property $end slack] < $worst($name,$side)} {
                set worst($name,$side) [get_property $end slack]
            }
        }
        foreach port [all_inputs -no_clocks] {
            set end [lindex [find_timing_paths -from $port -path_delay $side -sort_by_slack] 0]
            if {$end ne ""} {
                set worst([get_full_name $port],$side) [get_property $end slack]
            }
        }
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set slacks {}
        foreach side {max min} {
            lappend slacks [expr {[info exists worst($name,$side)] ? [format %.4f $worst($name,$side)] : "INF"}]
        }
        puts "port $name [join $slacks]"
    }
}

# REFERENCE PINS
# The clock arrivals at the pins that the budgets count from, late and early, so that the budgets can
# be given to a design that lacks these pins.
if {$step eq "flat" && $::env(REFERENCE_PINS) ne ""} {
    set handle [open $::env(REFERENCE_PINS)]
    foreach name [split [string trim [read $handle]] \n] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            puts "reference $name missing"
            continue
        }
        puts "reference $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
    }
    close $handle
}
puts "done"
