source flow/common/corners.tcl
read_db $::env(RESULTS_DIR)/place.odb
source flow/common/constraints.tcl
source flow/pfc_antenna/settings.tcl
source $::env(LAYOUT_SETTINGS)
source flow/common/macro_clock.tcl
source flow/common/report_stage.tcl
source flow/common/plain_names.tcl
plain_names

# CLOCK TREE
set_wire_rc -clock -layer $clock_wire_layer
set macro_clocks [detach_macro_clocks]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
attach_macro_clocks $macro_clocks $macro_clock_buffer $macro_clock_gate $macro_clock_gate_levels
estimate_parasitics -placement
detailed_placement
report_cts
report_clock_skew -digits 1

# PORT BUDGETS ON THE BUILT TREE
# The port delays count from the registers' mean clock arrival, which exists only once the tree does,
# so the constraints are read again here.
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
allow_slvt
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_stage cts

write_db $::env(RESULTS_DIR)/cts.odb
write_def $::env(RESULTS_DIR)/cts.def
