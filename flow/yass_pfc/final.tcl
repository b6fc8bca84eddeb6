source flow/yass_pfc/corners.tcl
read_db $::env(RESULTS_DIR)/route.odb
set ::clock_tree_built 1
source flow/common/constraints.tcl
source flow/yass_pfc/settings.tcl
source flow/common/report_stage.tcl
set_propagated_clock [all_clocks]

# FILL
# Every gap in the rows is filled, because the DRC deck checks the wells and implants row by row.
filler_placement $fill_cells
global_connect
check_placement -verbose

# UNREAD INPUTS
# Bits 31 to 16 and 63 to 48 of a configuration beat are ignored, so their ports drive nothing. Once
# the input delays count from a register's clock pin, the timer lists such a port as an unconstrained
# endpoint. Their delays are set again against the clock alone before the stage checks, as before the
# tree; no path starts at them either way.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
        set port [get_ports [$bterm getName]]
        unset_input_delay -clock mac_clk $port
        set_input_delay -clock mac_clk -max 1000 $port
        set_input_delay -clock mac_clk -min 0 $port
    }
}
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
source flow/yass_pfc/clock_report.tcl
