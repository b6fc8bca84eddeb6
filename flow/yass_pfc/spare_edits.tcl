source flow/common/libraries.tcl
read_db $::env(BASE_DB)
set block [ord::get_db_block]

# SPARE CONNECTIONS
# Each edit moves one pin of a spare or of a load onto a net. The spares and their tie nets are
# dont_touch, which is cleared for the edit.
set changed {}
set edits 0
set in [open $::env(EDITS)]
foreach line [split [read $in] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} { continue }
    lassign $line verb inst_name pin_name net_name
    if {$verb ne "connect"} { error "spare_edits: cannot read '$line'" }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "spare_edits: no instance $inst_name" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { error "spare_edits: no pin $inst_name/$pin_name" }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        puts "net $net_name made"
    }
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
        dict set changed [$old getName] 1
    }
    $iterm connect $net
    dict set changed $net_name 1
    incr edits
}
close $in
puts "edits $edits, nets changed [dict size $changed]"

# The spares in use and the tie nets keep dont_touch, so that no later repair resizes or buffers them.
# A spare flop stays free of it, as in the base.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_flop [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[regexp {^spare_\d+_(high|low)$} [$net getName]]} { $net setDoNotTouch 1 }
}

# The changed nets lose their wires here. What of them still serves comes back from the base's DEF
# (scripts/eco_branches.py).
set out [open $::env(CHANGED_NETS) w]
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $out $name
}
close $out

write_db $::env(OUT_DIR)/patched.odb
write_def $::env(OUT_DIR)/patched_unrouted.def
write_verilog $::env(OUT_DIR)/patched.v
