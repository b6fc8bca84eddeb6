source flow/common/libraries.tcl
read_def $::env(DEF)
set block [ord::get_db_block]

# HELD WIRING
# Every net that the change does not touch becomes special wiring with its own shapes, so that the
# router takes it as fixed metal and routes only the changed nets. The router moves other regular
# nets and clock trunks even when they are marked fixed or dont_touch. Special wiring keeps no
# non-default rule, so the clock nets' wires are drawn wider here by the rule's extra spacing, which
# keeps the changed nets that far away. Only the changed nets' wiring leaves this session.
set changed {}
set in [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $in]] \n] { dict set changed $name 1 }
close $in
set held 0
set shapes 0
set widened 0
set iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]] || [$net isSpecial]} { continue }
    set wire [$net getWire]
    set growth [dict create]
    foreach layer [[ord::get_db_tech] getLayers] { dict set growth [$layer getName] 0 }
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        foreach layer_rule [$rule getLayerRules] {
            set layer [$layer_rule getLayer]
            dict set growth [$layer getName] [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
        }
        incr widened
    }
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                set box [$shape getBox]
                set layer [$shape getTechLayer]
                set grow [dict get $growth [$layer getName]]
                odb::dbSBox_create $swire $layer [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "held nets $held with $shapes shapes, $widened of them widened by their rule's spacing, changed nets [dict size $changed]"

# CHANGED NETS
set_routing_layers -signal $::env(ROUTING_LAYERS)
global_route
lassign [split $::env(ROUTING_LAYERS) -] bottom top
detailed_route -output_drc $::env(OUT_DIR)/route_changed_drc.rpt -droute_end_iter 64 \
    -bottom_routing_layer $bottom -top_routing_layer $top
write_def $::env(OUT_DIR)/routed_changed.def

# The router's closing check also reports the widened clock wires against their neighbours, which
# never leave this session, so only markers that name a changed net count.
set in [open $::env(OUT_DIR)/route_changed_drc.rpt]
set on_changed 0
foreach line [split [read $in] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} { continue }
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
        if {[dict exists $changed $name]} { incr on_changed; break }
    }
}
close $in
puts "routing violations on the changed nets: $on_changed"
if {$on_changed} { error "the changed nets are not routed clean" }
