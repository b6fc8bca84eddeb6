source flow/common/corners.tcl
read_db $::env(RESULTS_DIR)/eco.odb
read_spef $::env(RESULTS_DIR)/eco.spef
set ::clock_tree_built 1
source flow/common/constraints.tcl
source $::env(LEVEL_SETTINGS)
source $::env(LAYOUT_SETTINGS)
source flow/common/report_stage.tcl
set_propagated_clock [all_clocks]

# FILL
# Every gap in the rows is filled, because the DRC deck checks the wells and implants row by row.
filler_placement $fill_cells
global_connect
check_placement -verbose
source flow/common/checks.tcl

# The database and DEF are written before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog $::env(RESULTS_DIR)/final.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/final.spef
read_spef $::env(RESULTS_DIR)/final.spef
report_stage final
