# PLACED TIMING AT THE SLOW CORNER
# Ideal clocks: the tree is not built yet. Derates and uncertainty come from the constraints.
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_wns -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# CELL COUNTS
# Spare cells are a row of their own, so that the flop, buffer and logic rows hold the design's cells.
set block [ord::get_db_block]
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match TAPCELL* [$master getName]]} {
        set kind tap
    } elseif {[string match spare_* [$inst getName]]} {
        set kind spare
    } elseif {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
        set kind flop
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        set kind buffer
    } else {
        set kind logic
    }
    dict incr counts $kind
    if {[string match *_SL [$master getName]]} { dict incr counts slvt }
}
dict for {kind count} $counts {
    puts [format "cells %-8s %7d" $kind $count]
}
puts [format "cells %-8s %7d" placed [expr {[llength [$block getInsts]] - [dict get $counts tap] - [dict get $counts macro]}]]
