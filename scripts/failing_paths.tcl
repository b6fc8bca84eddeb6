# FAILING SETUP PATHS
# Sourced in a timed session. Each path is reported with every pin and net of its clock and data
# paths, which scripts/timing_at_period.py splits. Under scripts/flat_timing.tcl its path_facts also
# gives each failing path's class and the partition pins it crosses.
set timing $::env(TIMING)
set report $::env(PATHS_REPORT)
set all_paths 1000000
set path_format {-path_delay max -endpoint_path_count 1 -format full_clock_expanded -fields {input_pin net} -digits 2}

# Figures
set failing [find_timing_paths -path_delay max -group_path_count $all_paths -endpoint_path_count 1 -slack_max 0]
set endpoints [llength [find_timing_paths -path_delay max -group_path_count $all_paths -endpoint_path_count 1 -slack_max 1e9]]
set out [open $report w]
puts $out "timing_at_period $timing"
puts $out [format "figures wns %.2f tns %.2f failing %d endpoints %d" [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}] [llength $failing] $endpoints]
puts $out "FAILING PATHS"
close $out

# Paths
sta::redirect_file_append_begin $report
report_checks -group_path_count $all_paths -slack_max 0 {*}$path_format
sta::redirect_file_end
set out [open $report a]
puts $out "WORST PATHS"
close $out
sta::redirect_file_append_begin $report
report_checks -group_path_count 5 -sort_by_slack {*}$path_format
sta::redirect_file_end

# Classes in flat timing
set out [open $report a]
if {[info procs path_facts] ne ""} {
    puts $out "CLASSES"
    foreach path_end $failing {
        set facts [path_facts $path_end max]
        puts $out [join [list [dict get $facts end] [dict get $facts class] [join [dict get $facts crossings] ";"]] \t]
    }
}
puts $out "END"
close $out
puts "timing_at_period $timing: [llength $failing] failing endpoints of $endpoints, paths in $report"
