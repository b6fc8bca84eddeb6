source flow/common/libraries.tcl

# DESIGN
# The partition's netlist defines pfc_antenna, so every copy at the top is linked to its own gates.
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier yass_pfc

# Before the clock tree is built the clocks stay ideal, and the port budgets count from zero latency.
set propagated [expr {$::env(CLOCKS) eq "propagated"}]
if {$propagated} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$propagated} {
    set_propagated_clock [all_clocks]
}

# PARASITICS
read_spef $::env(TOP_SPEF)
set copies 0
foreach inst [get_cells -filter "ref_name =~ pfc_antenna*" *] {
    read_spef -path [get_name $inst] $::env(PARTITION_SPEF)
    incr copies
}
if {$copies != 8} {
    puts "FAIL flat_timing $corner: $copies copies of pfc_antenna linked, 8 expected"
    exit 1
}
report_parasitic_annotation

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
if {$setup < 0 || $hold < 0} {
    puts "FAIL flat_timing $corner: negative slack"
    exit 1
}
puts "PASS flat_timing $corner"
