# CLOCK ARRIVAL OF THE PARTITION'S REGISTERS BY ROLE
# A bare timing session of the partition's hand-off netlist, parasitics and functional constraints at
# one corner. It prints the clock arrival behind the clock port of the registers that launch the
# partition's outputs, of those that capture its inputs and of every register, against the earliest
# and latest register latency that the corner's Liberty view gives the top (min_ and max_clock_tree_path,
# over its slew index). The top balances each partition pin on the midpoint of that view's two
# latencies; this shows where the registers that drive the top's capture flops stand against it.
# Environment: PLATFORM_DIR, CORNER (SS, TT or FF), VIEWS (the partition's views as a path less its
# ending, such as build/pfc_antenna/views/pfc_antenna).
set corner $::env(CORNER)
set views $::env(VIEWS)
set view [dict get {SS slow TT typical FF fast} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]] 0]
    }
}
foreach macro {fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
}
read_verilog $views.v
link_design pfc_antenna
read_sdc ${views}_func.sdc
read_spef ${views}_$corner.spef

# Mean of the early and late rising arrival of core_clk at a register's clock pin, in ps.
proc clock_arrival {pin} {
    sta::redirect_string_begin
    report_arrival -digits 3 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "partition_latency: no rising core_clk arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

# The clock pins of the registers among some pins, one entry a register: {name pin ...}.
proc clock_pins_of {pins} {
    set found {}
    foreach pin $pins {
        if {[get_property $pin is_port]} { continue }
        foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"] {
            dict set found [get_full_name $clock_pin] $clock_pin
        }
    }
    return $found
}

proc summary {name pins} {
    if {[dict size $pins] == 0} { error "partition_latency: no register in group $name" }
    set values [lsort -real [lmap pin [dict values $pins] { clock_arrival $pin }]]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    puts [format "%-8s %s registers %4d  earliest %6.1f  mean %6.1f  latest %6.1f ps" $name $::corner \
        [llength $values] [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

set outputs [get_ports -filter "direction == output"]
set inputs [lsearch -all -inline -not [get_ports -filter "direction == input"] [get_ports core_clk]]
set launch [clock_pins_of [get_fanin -to $outputs -startpoints_only -flat]]
set capture [clock_pins_of [get_fanout -from $inputs -endpoints_only -flat]]

# A spare is free while every input is on its own cluster's tie nets and no output is on a net. A free
# spare flop has its clock tied low, so it is counted apart from the registers. A spare flop in use is
# a register like any other.
proc is_spare {cell} {
    if {![regexp {^(spare_\d+_)([a-z0-9]+)$} [get_full_name $cell] -> prefix kind]} { return 0 }
    if {$kind in {tiehi tielo}} { return 1 }
    foreach pin [get_pins -of_objects $cell] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "NULL"} { set net {} }  ;# an open pin
        set direction [get_property $pin direction]
        if {$direction eq "output" && [llength $net]} { return 0 }
        if {$direction eq "input" && (![llength $net] || [get_full_name $net] ni [list ${prefix}high ${prefix}low])} { return 0 }
    }
    return 1
}

set registers {}
set spare_flops 0
foreach pin [all_registers -clock_pins] {
    if {[is_spare [get_cells -of_objects $pin]]} {
        incr spare_flops
        continue
    }
    dict set registers [get_full_name $pin] $pin
}
set spares_in_use 0
foreach cell [get_cells -quiet spare_*] {
    incr spares_in_use [expr {![is_spare $cell]}]
}
summary outputs $launch
summary inputs $capture
summary all $registers
puts [format "%-8s %s spare flops %4d  on no clock and not among the registers" all $corner $spare_flops]
if {$spares_in_use} {
    puts [format "%-8s %s spares in use %4d  counted by their function, the flops among the registers" all $corner $spares_in_use]
}

# The view's tables, as the top reads them.
set handle [open ${views}_$view.lib]
set text [read $handle]
close $handle
foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\("([^"]+)"\)}]
    if {![regexp $pattern $text -> values]} {
        error "partition_latency: no ${kind}_clock_tree_path in the $view view"
    }
    set values [split $values ,]
    puts [format "view     %s %s_clock_tree_path %6.1f to %6.1f ps over the slew index" $corner $kind [lindex $values 0] [lindex $values end]]
}
