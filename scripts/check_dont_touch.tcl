source flow/common/spare_cells.tcl
set level $::env(LEVEL)
read_db $::env(DB)
set block [ord::get_db_block]

# SPARES
# Free spare flops must stay without dont_touch, because the tree builder stops at a dont_touch flop.
set free {}
set flops {}
set used {}
set ties {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_tie_of_spares $inst]} {
        lappend ties $inst
    } elseif {![regexp "^$spare_prefix\\d+_" $name]} {
        continue
    } elseif {![is_spare $inst]} {
        lappend used $name
    } elseif {[string match *_flop $name]} {
        lappend flops $inst
    } else {
        lappend free $inst
    }
}

# TIE NETS
set nets {}
foreach net [$block getNets] {
    if {[regexp "^$spare_prefix\\d+_(high|low)$" [$net getName]]} {
        lappend nets $net
    }
}

proc loose {objects} {
    set names {}
    foreach object $objects {
        if {![$object isDoNotTouch]} { lappend names [$object getName] }
    }
    return [lsort $names]
}

set loose_free [loose $free]
set loose_ties [loose $ties]
set loose_nets [loose $nets]
set flops_kept [expr {[llength $flops] - [llength [loose $flops]]}]
puts "free spares $level: [llength $free] and [llength $flops] flops, [expr {[llength $free] - [llength $loose_free]}] and $flops_kept of them dont_touch"
puts "used spares $level: [llength $used][expr {[llength $used] ? " ([join [lsort $used] {, }])" : ""}]"
puts "tie cells $level: [llength $ties], [expr {[llength $ties] - [llength $loose_ties]}] dont_touch"
puts "tie nets $level: [llength $nets], [expr {[llength $nets] - [llength $loose_nets]}] dont_touch"

# VERDICT
set failed 0
if {[llength $free] == 0 || [llength $nets] == 0} {
    puts "FAIL dont_touch $level: no free spare or no tie net in $::env(DB)"
    set failed 1
}
foreach {what names} [list "free spares" $loose_free "tie cells" $loose_ties "tie nets" $loose_nets] {
    if {[llength $names]} {
        puts "FAIL dont_touch $level: [llength $names] $what without dont_touch ([join $names {, }])"
        set failed 1
    }
}
if {$flops_kept} {
    set held [lsort [lmap flop $flops { expr {[$flop isDoNotTouch] ? [$flop getName] : [continue]} }]]
    puts "FAIL dont_touch $level: $flops_kept free spare flops with dont_touch ([join $held {, }])"
    set failed 1
}
if {$failed} {
    exit 1
}
puts "PASS dont_touch $level: [llength $free] free spares, [llength $ties] tie cells and [llength $nets] tie nets, all dont_touch, and [llength $flops] free spare flops without it"
