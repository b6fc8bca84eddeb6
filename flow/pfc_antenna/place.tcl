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
# Chains of equal length, cut from the flops in order from west to east.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![is_spare $inst]} {
        lappend flops [list [lindex [location $inst] 0] $inst]
    }
}
set flops [lmap entry [lsort -integer -index 0 $flops] { lindex $entry 1 }]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * [llength $flops] / $scan_chains}]
    set last [expr {($chain + 1) * [llength $flops] / $scan_chains - 1}]
    stitch_chain [lrange $flops $first $last] [$block findBTerm "scan_in\[$chain\]"] [$block findBTerm "scan_out\[$chain\]"]
}
global_connect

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
