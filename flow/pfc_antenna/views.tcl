source flow/common/libraries.tcl
read_db $::env(RESULTS_DIR)/final.odb

# TIMING VIEW
# The view is written without the constraints' port drivers, which the top's own cells replace, and
# with the routed parasitics and the built tree.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/final.spef
set views $::env(RESULTS_DIR)/views
file mkdir $views
set view [dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name pfc_antenna_$view $views/pfc_antenna_$view.lib

# PHYSICAL VIEW
if {$view eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/pfc_antenna.lef
}
