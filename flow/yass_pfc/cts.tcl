source flow/yass_pfc/corners.tcl
read_db $::env(RESULTS_DIR)/place.odb
source flow/common/constraints.tcl
source $::env(LEVEL_SETTINGS)
source $::env(LAYOUT_SETTINGS)
source flow/common/macro_clock.tcl
source flow/common/report_stage.tcl
source flow/common/plain_names.tcl
set block [ord::get_db_block]
plain_names

# CLOCK TREE
# Only the register files leave the tree while it is built, and join the register tree afterwards.
# The partitions stay on it as sinks, so that their clock pins are balanced by the insertion delay in
# their timing views.
set_wire_rc -clock -layer $clock_wire_layer
set register_file_clocks {}
foreach entry [detach_macro_clocks] {
    lassign $entry inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {[[$inst getMaster] getName] eq "pfc_antenna"} {
        [$inst findITerm $pin_name] connect [$block findNet $net_name]
    } else {
        lappend register_file_clocks $entry
    }
}
set_max_transition $clock_max_slew -clock_path [all_clocks]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# REGISTER FILE CLOCKS
# Each register file clock pin sits behind its own clock gate, which joins the net that drives the
# nearest leaf buffer, so that the pin is clocked at about the leaves' level.
attach_macro_clocks $register_file_clocks $clock_register_file_buffer $clock_register_file_gate \
    $clock_register_file_gate_levels
estimate_parasitics -placement
detailed_placement
report_cts

# PORT BUDGETS ON THE BUILT TREE
# The port delays count from the registers' mean clock arrival, which exists only once the tree does,
# so the constraints are read again here.
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PARTITION CLOCK PINS
source flow/yass_pfc/partition_clocks.tcl
balance_partition_clocks core_clk core_clk [regsub {_slow\.lib$} $::env(BLOCK_LIBS) _fast.lib] fast \
    $partition_clock_buffer $partition_clock_max_buffers

# SCAN CHAINS IN TREE ORDER
# The partitions' chains are ordered inside them. The top's own core_clk flops keep chains 8 and 9,
# and its mac_clk flops chain 10.
source flow/common/scan_stitch.tcl
source flow/common/scan_reorder.tcl
source flow/common/spare_cells.tcl
set core_flops {}
set mac_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} continue
    switch [scan_clock_port [$inst findITerm CLK]] {
        core_clk { lappend core_flops $inst }
        mac_clk { lappend mac_flops $inst }
        default { error "scan flop [$inst getName] has no clock port behind it" }
    }
}
scan_reorder core $core_flops core_clk {{scan_in[8] scan_out[8]} {scan_in[9] scan_out[9]}} {fast slow}
scan_reorder mac $mac_flops mac_clk {{scan_in[10] scan_out[10]}} {fast slow}
plain_names
estimate_parasitics -placement

# SPARE CELLS
# The clusters go in after the tree and the chain order, so that the tree is built on the placement
# it had without them. Inserted after global placement, they moved sinks in legalization, and the
# one-lane top's tree came out with 148 BUFx12f against 52 and 0.26 mW more (run R26).
insert_spares $spare_radius $macro_halo
detailed_placement
estimate_parasitics -placement

# CLOCK REPORT
source flow/yass_pfc/clock_report.tcl

# TIMING REPAIR
# SLVT is freed only from here on, so that its share stays with the paths that need it. Hold is left
# to the ECO stage on extracted wires: repaired on this stage's estimates as well, it added 721 cells
# of the 1,611 that one layout carried, against 1,398 in all when left to the ECO stage.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DHL* DLL* SDF* ICG*}
repair_design
repair_timing -setup -setup_margin $setup_margin

# SPARE CELLS AGAIN
# Repair rebuilds some synthesized logic away from where global placement left it, into the channels
# too, so every synthesized cell that no cluster serves any more gets one of its own. A synthesized
# tie cell that repair replaced is measured by the reach check at the tie cells that took over its
# loads, so every tie cell outside the clusters is a target too.
set tie_targets 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]] && ![string match $::spare_prefix* [$inst getName]]
        && [odb::dbBoolProperty_find $inst spare_target] eq "NULL"} {
        odb::dbBoolProperty_create $inst spare_target 1
        incr tie_targets
    }
}
puts "spare targets among the tie cells that repair added: $tie_targets"
insert_spares $spare_top_up_radius $macro_halo
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_stage cts
source flow/yass_pfc/clock_report.tcl

write_db $::env(RESULTS_DIR)/cts.odb
write_def $::env(RESULTS_DIR)/cts.def
