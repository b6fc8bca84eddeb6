source flow/common/corners.tcl
read_db $::env(RESULTS_DIR)/route.odb

# ROUTED TIMING
# The wires go in before the constraints, so that the port budgets' reference register is picked
# with them, as sign-off picks it.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/route.spef
read_spef $::env(RESULTS_DIR)/route.spef
set ::clock_tree_built 1
source flow/common/constraints.tcl
source $::env(LEVEL_SETTINGS)
source $::env(LAYOUT_SETTINGS)
source flow/common/report_stage.tcl
set_propagated_clock [all_clocks]
allow_slvt
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

report_stage routed

# HOLD REPAIR ON EXTRACTED WIRES
# Hold is repaired once more on the routed wires, and only the touched nets are routed again.
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(RESULTS_DIR)/eco_drc.rpt -droute_end_iter $detail_route_iterations \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
set antenna_violations [check_antennas -report_file $::env(RESULTS_DIR)/eco_antenna.rpt]
puts "antenna violations $antenna_violations"
check_placement -verbose

write_db $::env(RESULTS_DIR)/eco.odb
write_def $::env(RESULTS_DIR)/eco.def

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/eco.spef
read_spef $::env(RESULTS_DIR)/eco.spef
report_stage eco
