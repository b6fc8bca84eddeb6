if {$::env(VIEW) eq "constraints"} {
    source flow/common/view_corners.tcl
} else {
    source flow/common/libraries.tcl
}
set views $::env(RESULTS_DIR)/views
set level $::env(LEVEL)
file mkdir $views

# PARASITICS
# Sign-off extracts afresh with OpenROAD's extractor, from the DEF, and the layout tool's own
# extraction put the worst setup 10.6 ps below sign-off's. This step therefore runs in OpenROAD and
# extracts as sign-off does. ASAP7 has one set of rules, so the SS, TT and FF parasitics are the same.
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
# The constraints keep the port drivers, and every budget counts from the register clock pin that
# stands nearest the mean arrival at all three corners, so that the file reads without the sign-off
# budget script. Sign-off picks that pin again at each corner.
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
# The view is written without the constraints' port drivers, which the top's own cells replace, and
# with the built tree and the parasitics extracted above, which are sign-off's. The flow's own
# extraction made the model about 6 ps slower at the scan outputs than timing of the netlist. The
# timer is set to time as sign-off's does.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $views/${level}_$corner.spef
source $::env(TIMER_SETTINGS)
set view [dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name ${level}_$view $views/${level}_$view.lib

# PHYSICAL VIEW
if {$view eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
