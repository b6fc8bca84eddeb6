source flow/common/libraries.tcl
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# KEPT PIECES
# Each changed net keeps the branches of its old wiring that still serve it (scripts/eco_branches.py).
# Here a kept piece becomes a pin of its net, drawn on the routing layers, so that the router joins
# only the pins and pieces that are still apart. A piece is reached on one run of its wires (the
# router wires one pin a port), and its other shapes are held as special wiring, on a net of its own
# with the pins that the pieces already reach.
lassign [split $::env(ROUTING_LAYERS) -] bottom top
set bottom_level [[$tech findLayer $bottom] getRoutingLevel]
set top_level [[$tech findLayer $top] getRoutingLevel]
set routed {}
set pins {}
set in [open $::env(SHAPES)]
foreach line [split [read $in] \n] {
    set words [split [string trim $line]]
    switch -- [lindex $words 0] {
        "" { continue }
        net {
            lassign $words - name action
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "route_connections: no net $name" }
            dict set routed $name $action
            if {$action eq "hold"} {
                $net setSpecial
                set swire($name) [odb::dbSWire_create $net ROUTED]
            } else {
                set held_net($name) [odb::dbNet_create $block eco_held_$name]
                $held_net($name) setSpecial
                set swire($name) [odb::dbSWire_create $held_net($name) ROUTED]
            }
        }
        shape {
            lassign $words - name index kind layer_name x1 y1 x2 y2
            set layer [$tech findLayer $layer_name]
            set level [$layer getRoutingLevel]
            if {[dict get $routed $name] eq "hold"} {
                odb::dbSBox_create $swire($name) $layer $x1 $y1 $x2 $y2 NONE
            } elseif {$kind eq "attach"} {
                set key $name/$index
                if {![dict exists $pins $key]} {
                    set bterm [odb::dbBTerm_create [$block findNet $name] ${name}__piece_$index]
                    set bpin [odb::dbBPin_create $bterm]
                    $bpin setPlacementStatus FIRM
                    dict set pins $key $bpin
                }
                odb::dbBox_create [dict get $pins $key] $layer $x1 $y1 $x2 $y2
            } else {
                odb::dbSBox_create $swire($name) $layer $x1 $y1 $x2 $y2 NONE
            }
        }
        covers {
            lassign $words - name index cell pin
            if {[dict get $routed $name] eq "hold"} { continue }
            set iterm [[$block findInst $cell] findITerm $pin]
            if {[[$iterm getNet] getName] ne $name} { error "route_connections: $cell/$pin is not on $name" }
            $iterm disconnect
            $iterm connect $held_net($name)
        }
        default { error "route_connections: cannot read '$line'" }
    }
}
close $in
puts "kept pieces as pins [dict size $pins], nets routed [llength [lsearch -all [dict values $routed] route]], held [llength [lsearch -all [dict values $routed] hold]]"

# HELD WIRING
# Every other net becomes special wiring with its own shapes, so that the router takes it as fixed
# metal. Special wiring keeps no non-default rule, so the clock nets' wires and vias are drawn wider
# by the rule's extra spacing, which keeps the new connections that far away.
set held 0
set widened 0
set iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
    if {[dict exists $routed [$net getName]] || [$net isSpecial]} { continue }
    set growth [dict create]
    foreach layer [$tech getLayers] { dict set growth [$layer getName] 0 }
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        foreach layer_rule [$rule getLayerRules] {
            set layer [$layer_rule getLayer]
            dict set growth [$layer getName] [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
        }
        incr widened
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire_held [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                if {$rule eq "NULL"} {
                    odb::dbSBox_create $swire_held $via $x $y NONE
                } else {
                    foreach box [$via getBoxes] {
                        set layer [$box getTechLayer]
                        set grow [dict get $growth [$layer getName]]
                        odb::dbSBox_create $swire_held $layer [expr {$x + [$box xMin] - $grow}] [expr {$y + [$box yMin] - $grow}] \
                            [expr {$x + [$box xMax] + $grow}] [expr {$y + [$box yMax] + $grow}] NONE
                    }
                }
            } else {
                set box [$shape getBox]
                set layer [$shape getTechLayer]
                set grow [dict get $growth [$layer getName]]
                odb::dbSBox_create $swire_held $layer [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "held nets $held, $widened of them widened by their rule's spacing"

# NEW CONNECTIONS
set_routing_layers -signal $::env(ROUTING_LAYERS)
global_route
detailed_route -output_drc $::env(OUT_DIR)/route_connections_drc.rpt -droute_end_iter 64 \
    -bottom_routing_layer $bottom -top_routing_layer $top
write_def $::env(OUT_DIR)/routed_connections.def

# The router's closing check also reports the widened clock wires against their neighbours, and each
# net's reached piece against its own held shapes, which are one net after the splice. Neither leaves
# this session, so only the other markers that name a routed net count here, and the spliced layout
# is checked again as a whole (flow/common/check_changed_nets.tcl).
set in [open $::env(OUT_DIR)/route_connections_drc.rpt]
set on_routed 0
foreach line [split [read $in] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} { continue }
    set names [lsort -unique [lmap {- name} [regexp -all -inline {net:(\S+)} $sources] { regsub {^eco_held_} $name {} }]]
    if {[llength $names] == 1 && [regexp {net:eco_held_} $sources]} { continue }
    foreach name $names {
        if {[dict exists $routed $name]} { incr on_routed; break }
    }
}
close $in
puts "routing violations on the routed nets: $on_routed"
if {$on_routed} { error "the new connections are not routed clean" }
