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
# The slow corner unless the stage names another (a partition's timing view is written one corner to
# a session). The macros have a typical view only.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach flavour {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]] 0]
    }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}
foreach lib [split [string trim [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]]] {
    if {$lib ne ""} { read_liberty $lib }
}
