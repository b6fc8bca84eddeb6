# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well before the registers.
# Their clock pins are therefore taken off before the tree is built and joined to the register tree
# of the same source afterwards.

proc detach_macro_clocks {} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal]} { continue }
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq "" || ![sta::is_clock $pin]} { continue }
            lappend detached [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
            $iterm disconnect
        }
    }
    puts "macro clock pins detached: [llength $detached]"
    return $detached
}

proc is_register {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master isSequential]}
}

# Nets below a source net through the tree's buffers and inverters that drive registers.
proc leaf_nets {source} {
    set leaves {}
    set queue [list $source]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} { continue }
        dict set seen [$net getName] 1
        set drives_registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                set drives_registers 1
            } elseif {[regexp {^(BUF|INV|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            }
        }
        if {$drives_registers} { lappend leaves $net }
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# Each macro gets a clock buffer of its own, fed from the net above the leaf buffer nearest to its
# pin. On a leaf net an estimate bank came 13 ps after the registers and needed more hold buffers,
# and hung on the net above, its 25 fF clock pin made that whole branch 15 ps late.
proc attach_macro_clocks {detached buffer_cell} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_cell]
    foreach entry $detached {
        lassign $entry inst_name pin_name net_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set best ""
        set best_distance 0
        foreach net [leaf_nets [$block findNet $net_name]] {
            set driver [net_driver $net]
            if {$driver eq "NULL"} { continue }
            lassign [$driver getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            $iterm connect [$block findNet $net_name]
            puts "macro clock $inst_name/$pin_name on $net_name, which has no tree"
            continue
        }
        foreach input [[net_driver $best] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set parent [$input getNet] }
        }
        set name macro_clock_[string map {. _} $inst_name]
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation $pin_x $pin_y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        puts "macro clock $inst_name/$pin_name on $name, fed from [$parent getName]"
    }
}
