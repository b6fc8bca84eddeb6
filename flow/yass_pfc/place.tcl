source flow/common/libraries.tcl
read_db $::env(RESULTS_DIR)/floorplan.odb
source flow/common/constraints.tcl
source $::env(LEVEL_SETTINGS)
source $::env(LAYOUT_SETTINGS)
source flow/common/scan_stitch.tcl
source flow/common/spare_cells.tcl

# GLOBAL PLACEMENT
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# SPARE CELL TARGETS
# The spares go in after the clock tree. The synthesized cells that they must serve are marked here,
# so that the tree stage finds them among the cells that repair adds.
puts "spare targets: [mark_spare_targets]"

# SCAN CHAINS
source flow/yass_pfc/scan.tcl
global_connect

# The stitch replaces the RTL's tie cells on the scan outputs with port buffers, which the reach check
# then measures in their place. Where the level's settings ask for it, the buffers are spare targets.
if {[info exists spare_scan_out_buffers] && $spare_scan_out_buffers} {
    set marked 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match {scan_out\[*\]_buffer} [$inst getName]]} {
            odb::dbBoolProperty_create $inst spare_target 1
            incr marked
        }
    }
    puts "spare targets at the scan outputs: $marked"
}

# DESIGN REPAIR
# The scan enable reaches every flop, and repair builds its buffer tree along with the other long nets.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design
detailed_placement
source flow/common/checks.tcl

# REPORTS
estimate_parasitics -placement
source flow/common/report_placed.tcl

write_db $::env(RESULTS_DIR)/place.odb
write_def $::env(RESULTS_DIR)/place.def
write_verilog $::env(RESULTS_DIR)/place.v
