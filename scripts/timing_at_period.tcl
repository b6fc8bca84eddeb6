# A LEVEL ALONE AT SS
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# LIBRARIES
# At the top each copy of the partition is its slow Liberty view (BLOCK_LIB).
foreach flavour {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*]] 0]
    }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}
if {[info exists ::env(BLOCK_LIB)]} {
    read_liberty $::env(BLOCK_LIB)
}

# DESIGN AND WIRES
# The wires go in before the constraints, as sign-off reads them, since the register that the port
# budgets count from is picked on the clock arrivals.
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

source scripts/failing_paths.tcl
