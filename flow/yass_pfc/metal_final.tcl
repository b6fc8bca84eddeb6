source flow/yass_pfc/corners.tcl
read_def $::env(DEF)
set block [ord::get_db_block]

# DONT TOUCH
# The DEF keeps no dont_touch, so every spare but the flops and every tie net gets it back, and no
# later repair can resize, buffer or remove them. A spare flop stays free of it as in the base, since
# the tree builder stops at a dont_touch flop.
set spares 0
set ties 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_flop [$inst getName]]} {
        $inst setDoNotTouch 1
        incr spares
    }
}
foreach net [$block getNets] {
    if {[regexp {^spare_\d+_(high|low)$} [$net getName]]} {
        $net setDoNotTouch 1
        incr ties
    }
}
puts "dont_touch on $spares spares and $ties tie nets"
write_db $::env(RESULTS_DIR)/final.odb
write_verilog $::env(RESULTS_DIR)/final.v

# EXTRACTED TIMING
set ::clock_tree_built 1
source flow/common/constraints.tcl
source $::env(LEVEL_SETTINGS)
source $::env(LAYOUT_SETTINGS)
source flow/common/report_stage.tcl
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/final.spef
read_spef $::env(RESULTS_DIR)/final.spef
report_stage final

# NEW PATHS
# The worst setup and hold path through each spare NOR in use, at each corner.
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_nor2$} [$inst getName]] || [[$inst findITerm Y] getNet] eq "NULL"} { continue }
    foreach corner {slow fast} {
        foreach delay {max min} {
            set path [lindex [find_timing_paths -through [get_pins [$inst getName]/Y] -path_delay $delay -corner $corner] 0]
            set slack [expr {[$path slack] * 1e12}]
            puts [format "new path %s %s %s slack %.1f ps to %s" [$inst getName] $corner \
                [expr {$delay eq "max" ? "setup" : "hold"}] $slack [get_full_name [$path pin]]]
            if {$slack < 0} { error "the new path through [$inst getName] misses at $corner" }
        }
    }
}
