array set option {files {} defines {} blackbox {} macro_lib {} resets {} stages {} threads 4}
array set option $argv
set lib_dir $option(platform)/lib/NLDM

# LIBRARIES
# LVT is the only threshold of the netlist. The RVT buffers are read for the port driver that the
# constraints name, and SLVT is left to the layout's repair.
foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
}
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*]
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
foreach lib $option(macro_lib) {
    read_liberty $lib
}

# CELLS
# DFFHQx4 has no scan twin, and falling-edge flops and latches have no place in this design. Scan flops
# are swapped in after the floorplan.
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DHL* DLL* SDF*}
set_tie_cells -per_port

# DESIGN
set_thread_count $option(threads)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[llength $option(resets)]} {
    set_reset_inputs $option(resets)
}
foreach module $option(blackbox) {
    read_rtl -blackbox $module
}
foreach name $option(defines) {
    read_rtl -define $name
}
read_rtl -top $option(top) {*}$option(files)
read_sdc -read_dir /opt/signoff $option(sdc)

# SYNTHESIS
# The netlist is built for 90% of the period. Placement lost up to 270 ps on the top's ripple adders
# when synthesis aimed at the full period.
set_layout_estimate -figures {aim 0.9}
if {$option(stages) ne ""} {
    synthesize -stages $option(stages)
} else {
    synthesize
}
report_results
report_cell_usage
write_netlist -flat $option(out)
