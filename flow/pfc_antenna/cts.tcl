source flow/common/corners.tcl
read_db $::env(RESULTS_DIR)/place.odb
source flow/common/constraints.tcl
source $::env(LEVEL_SETTINGS)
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
delay_macro_launch {u_store.u_bank0.u_macro u_store.u_bank1.u_macro} wd_in* $macro_launch_buffer $macro_launch_buffers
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

# SCAN CHAINS IN TREE ORDER
source flow/common/scan_stitch.tcl
source flow/common/scan_reorder.tcl
source flow/common/spare_cells.tcl
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![is_spare $inst]} { lappend flops $inst }
}
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend chains [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
scan_reorder partition $flops core_clk $chains {fast slow}
plain_names
estimate_parasitics -placement

# SPARE CELLS
# The clusters go in after the tree and the chain order, so that the tree is built on the placement
# it had without them. Inserted after global placement, they moved sinks in legalization, and the
# one-lane top's tree came out with 148 BUFx12f against 52 and 0.26 mW more (run R26).
insert_spares $spare_radius $macro_halo
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
allow_slvt
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options

# SPARE CELLS AGAIN
# Repair rebuilds some synthesized logic away from where global placement left it, into the channels
# too, so every synthesized cell that no cluster serves any more gets one of its own.
insert_spares $spare_top_up_radius $macro_halo
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_stage cts

write_db $::env(RESULTS_DIR)/cts.odb
write_def $::env(RESULTS_DIR)/cts.def
