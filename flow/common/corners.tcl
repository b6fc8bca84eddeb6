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
# Setup is repaired at the slow corner and hold at both. The macros have a typical view only, which
# serves both corners under the constraints' 10% derate.
define_corners slow fast
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach {corner kit_corner} {slow SS fast FF} {
    foreach flavour {LVT RVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${kit_corner}_nldm_2*.lib*]] 0]
        }
    }
    foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

# CELLS FOR TIMING REPAIR
# Timing repair alone may use SLVT. Freeing the flavour frees its scan flops, clock gates and small
# cells too, so these are barred again.
proc allow_slvt {} {
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DHL* DLL* SDF* ICG*}
}
