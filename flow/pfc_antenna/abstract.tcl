source flow/common/libraries.tcl
read_db $::env(RESULTS_DIR)/place.odb

# TIMING VIEW
# The view is written without the constraints' port drivers, which the top's own cells replace.
set ::timing_view 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
file mkdir $::env(RESULTS_DIR)/abstract
set view [dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name $::env(LEVEL)_$view $::env(RESULTS_DIR)/abstract/$::env(LEVEL)_$view.lib

# PHYSICAL VIEW
if {$view eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/abstract/$::env(LEVEL).lef
}
