# LIBRARIES AND DESIGN
foreach lib [concat $::env(CELL_LIBS) $::env(BLOCK_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# NEW PATHS
# The worst setup and hold path through the output of each spare NOR that a metal-only change uses,
# in ps, the constraints' unit.
set found 0
foreach pin [get_pins -quiet spare_*_nor2/Y] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < 2} { continue }
    foreach {check side} {setup max hold min} {
        set path [lindex [find_timing_paths -through $pin -path_delay $side] 0]
        if {$path eq ""} {
            puts [format "new path %s %s %s %s: none timed" [get_full_name $pin] $::env(MODE) $::env(CORNER) $check]
            continue
        }
        puts [format "new path %s %s %s %s slack %.1f ps from %s to %s" [get_full_name $pin] $::env(MODE) $::env(CORNER) $check \
            [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    incr found
}
if {!$found} { error "no spare NOR in use" }
