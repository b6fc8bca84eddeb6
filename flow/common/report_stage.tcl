# STAGE REPORT
proc report_stage {stage} {
    foreach scene [sta::scenes] {
        set setup [sta::worst_slack_scene $scene max]
        set hold [sta::worst_slack_scene $scene min]
        set tns [sta::total_negative_slack_scene_cmd $scene max]
        puts [format "%s %-5s setup slack %7.1f tns %9.1f hold slack %7.1f ps" $stage [$scene name] \
            [expr {$setup * 1e12}] [expr {$tns * 1e12}] [expr {$hold * 1e12}]]
    }
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_clock_skew -digits 1
    report_clock_skew -hold -digits 1
    report_design_area
    report_cell_counts $stage
}

# Spare cells are counted among the cells, as sign-off counts them, and again on a row of their own.
proc report_cell_counts {stage} {
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            dict incr counts macro
            continue
        }
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            dict incr counts physical
            continue
        }
        dict incr counts cells
        if {[string match *_SL $name]} { dict incr counts slvt }
        if {[string match spare_* [$inst getName]]} { dict incr counts spare }
    }
    dict for {kind count} $counts {
        puts [format "%s cells %-9s %7d" $stage $kind $count]
    }
    set slvt [expr {[dict exists $counts slvt] ? [dict get $counts slvt] : 0}]
    puts [format "%s slvt share %.1f%%" $stage [expr {100.0 * $slvt / [dict get $counts cells]}]]
}
