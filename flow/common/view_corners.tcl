set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir $::env(PLATFORM_DIR)/lef

# PHYSICAL VIEWS
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $lef_dir/$macro.lef
}
foreach lef [split [string trim [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]]] {
    if {$lef ne ""} { read_lef $lef }
}

# TIMING VIEWS
# Every sign-off corner is loaded, so that each budget counts from the register clock pin that stays
# nearest the mean clock arrival at all three. Sign-off picks its pin at each corner alone, and a pin
# chosen at the slow corner alone read back 2.2 ps off at TT. A partition takes its own view of each
# corner, which lies beside the slow one.
# A session of one named corner writes that corner's own constraints, whose budgets count from the
# register that sign-off picks at that corner.
set view_corners [expr {[info exists ::env(CORNER)] ? [list $::env(CORNER)] : {SS TT FF}}]
define_corners {*}$view_corners
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach {corner view} {SS slow TT typical FF fast} {
    if {$corner ni $view_corners} { continue }
    foreach flavour {LVT RVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]] 0]
        }
    }
    foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
    foreach lib [split [string trim [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]]] {
        if {$lib ne ""} { read_liberty -corner $corner [regsub {_slow\.lib$} $lib _$view.lib] }
    }
}
