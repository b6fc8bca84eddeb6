source flow/common/corners.tcl
read_db $::env(RESULTS_DIR)/cts.odb
set ::clock_tree_built 1
source flow/common/constraints.tcl
source $::env(LEVEL_SETTINGS)
source $::env(LAYOUT_SETTINGS)
source flow/common/report_stage.tcl
set_propagated_clock [all_clocks]
allow_slvt

# GLOBAL ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt -verbose

# TIMING REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_stage global_route
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage repaired

# ANTENNAS ON GLOBAL ROUTES
# The kit's LEF has no antenna rules, so this normally finds nothing. Any violation is cured with
# wire bridges, because the library has no diode.
if {[check_antennas] > 0} {
    repair_antennas -jumper_only
}

# DETAILED ROUTE
detailed_route -output_drc $::env(RESULTS_DIR)/route_drc.rpt -droute_end_iter $detail_route_iterations \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
set antenna_violations [check_antennas -report_file $::env(RESULTS_DIR)/antenna.rpt]
puts "antenna violations $antenna_violations"
check_placement -verbose

write_db $::env(RESULTS_DIR)/route.odb
write_def $::env(RESULTS_DIR)/route.def
