source flow/yass_pfc/corners.tcl
read_db $::env(RESULTS_DIR)/route.odb

# ROUTED TIMING
# The wires go in before the constraints, so that the port budgets' reference register is picked
# with them, as sign-off picks it.
read_spef $::env(RESULTS_DIR)/route.spef
set ::clock_tree_built 1
source flow/common/constraints.tcl
source $::env(LEVEL_SETTINGS)
source $::env(LAYOUT_SETTINGS)
source flow/common/report_stage.tcl
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DHL* DLL* SDF* ICG*}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# PARTITION CLOCK PINS AGAIN
# The tree stage balanced the pins on wires estimated from placement, and on the routed wires the
# partitions fired up to 18 ps after their capture flops at FF (R20f), so the balance is made again
# here. The changed clock nets are routed and extracted before hold is repaired on them.
global_route -start_incremental
source flow/yass_pfc/partition_clocks.tcl
rebalance_partition_clocks core_clk core_clk [regsub {_slow\.lib$} $::env(BLOCK_LIBS) _fast.lib] fast \
    $partition_clock_buffer $partition_clock_step
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(RESULTS_DIR)/eco_clock_drc.rpt -droute_end_iter $detail_route_iterations \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/eco_clock.spef
read_spef $::env(RESULTS_DIR)/eco_clock.spef

# HOLD REPAIR ON EXTRACTED WIRES
# Only the touched nets are routed again. A hold cell can be left driving a macro's write data bits
# over a long wire (0.51 ns of slew at SS on one layout), so the limits are repaired after it.
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
repair_design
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
