# CLOCK REPORT
# Latency and skew per clock, with the partitions' own insertion delay counted in. Then the capture
# latency at each partition and register file at the slow corner, read off its worst setup path, against
# the mean over the top's own registers.
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -include_internal_latency -digits 1
report_clock_skew -hold -include_internal_latency -digits 1
foreach clock {core_clk mac_clk} {
    puts [format "clock %s mean latency %.1f ps" $clock [mean_clock_arrival $clock slow]]
}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach end [find_timing_paths -to [get_pins [$inst getName]/*] -path_delay max -group_path_count 1] {
        set latency [expr {[sta::time_sta_ui [$end target_clk_arrival]] - [get_property [$end target_clk] period]}]
        puts [format "clock latency %-48s %6.1f ps" [$inst getName] $latency]
    }
}
