source flow/common/libraries.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
source flow/common/constraints.tcl
source $::env(LEVEL_SETTINGS)

# CORE
initialize_floorplan -site asap7sc7p5t -die_area $die_area -core_area $core_area
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
puts [format "core %.3f x %.3f um" [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]

# ESTIMATE BANKS
# The macro pins lie on the west edge of the LEF. The west bank is mirrored so that both face the
# logic between them. Each bank sits at mid-height, on the M4 track grid (48 nm).
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend banks [$inst getName] }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 2} {
    error "expected two estimate banks, found [llength $banks]: $banks"
}
set master [[$block findInst [lindex $banks 0]] getMaster]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]
set macro_y [expr {0.048 * round(((($core_ly + $core_uy) - $macro_height) / 2) / 0.048)}]
place_macro -macro_name [lindex $banks 0] -location [list $core_lx $macro_y] -orientation MY -exact
place_macro -macro_name [lindex $banks 1] -location [list [expr {$core_ux - $macro_width}] $macro_y] -orientation R0 -exact
foreach name $banks {
    [$block findInst $name] setPlacementStatus FIRM
}

# ROWS AND TAPS
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# SCAN FLOPS
source flow/common/scan_swap.tcl

# POWER GRID
source flow/pfc_antenna/pdn.tcl

# PINS
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_io_pin_constraint -region bottom:* -pin_names [get_ports $pins_south]
set_io_pin_constraint -region top:* -pin_names [get_ports $pins_north]
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]

# PORT BUFFERS
buffer_ports
global_connect

write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
report_design_area
