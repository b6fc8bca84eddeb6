if {$::env(VIEW) eq "constraints"} {
    source flow/common/view_corners.tcl
} else {
    source flow/common/libraries.tcl
}
set views $::env(RESULTS_DIR)/views
set level $::env(LEVEL)
file mkdir $views

# PARASITICS
# Extracted in OpenROAD as sign-off extracts, for the reason given in the partition's views script.
# The partitions are read as their abstracts, so the SPEF stops at their pins.
if {$::env(VIEW) eq "parasitics"} {
    read_def $::env(RESULTS_DIR)/final.def

    # setRC.tcl gives the via resistances in kohm, and the extractor reads them from the technology in ohm.
    set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
    foreach {-> layer resistance} [regexp -all -inline {set_layer_rc -via (\S+) -resistance (\S+)} [read $handle]] {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000}]
    }
    close $handle

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $views/${level}_SS.spef
    foreach corner {TT FF} {
        file copy -force $views/${level}_SS.spef $views/${level}_$corner.spef
    }
    exit
}

read_db $::env(RESULTS_DIR)/final.odb

# MODE CONSTRAINTS
# As for the partition: port drivers kept, and each budget counted from the register clock pin
# nearest the mean arrival of its clock at all three corners.
if {$::env(VIEW) eq "constraints"} {
    read_spef $views/${level}_SS.spef
    set ::clock_tree_built 1
    source flow/common/constraints.tcl
    set_propagated_clock [all_clocks]
    set sdc $views/${level}_$::env(MODE)[expr {[info exists ::env(CORNER)] ? "_$::env(CORNER)" : ""}].sdc
    write_sdc $sdc

    # With three corners loaded the writer names the slow corner's library on each driving cell,
    # which a session at another corner lacks, so the name is taken out.
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    set handle [open $sdc w]
    puts -nonewline $handle [regsub -all { -library \S+} $text ""]
    close $handle
    exit
}

# TIMING VIEW
# The view is written without the port drivers, because the chip drives each pin with its own cells.
# The top's port constraints set the drivers whatever the session, so the command is stubbed while
# they are read.
# It reads the parasitics extracted above, as flat timing of the views does. With the flow's own
# extraction, 295 of the 858 port checks at SS were more than 5 ps from flat timing (14.6 ps at worst),
# against 25 (9.4 ps) with these. The timer is set to time as sign-off's does, since its own timing of
# inputs that share a net left 18 hold ports up to 9.2 ps pessimistic.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
set_propagated_clock [all_clocks]
read_spef $views/${level}_$corner.spef
source $::env(TIMER_SETTINGS)
set view [dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name ${level}_$view $views/${level}_$view.lib

# PHYSICAL VIEW
# The abstract blocks every layer in use over the whole die, which covers the keep-out on M1 to M5.
if {$view eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
