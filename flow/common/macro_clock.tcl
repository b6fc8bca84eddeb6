# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well before the registers.
# Their clock pins are therefore taken off before the tree is built and joined to the register tree
# of the same source afterwards. A macro clock behind a memory wrapper's clock gate moves with its
# gate: the gate's clock pin is taken off, and the gate stays wired to the macro.

proc is_clock_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc detach_macro_clocks {} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal]} { continue }
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq "" || ![sta::is_clock $pin]} { continue }
            set driver [net_driver $net]
            if {$driver ne "NULL" && [is_clock_gate $driver]} {
                set gate_clock [$driver findITerm CLK]
                lappend detached [list [$driver getName] CLK [[$gate_clock getNet] getName] gate]
                $gate_clock disconnect
            } else {
                lappend detached [list [$inst getName] [[$iterm getMTerm] getName] [$net getName] macro]
                $iterm disconnect
            }
        }
    }
    puts "macro clock pins detached: [llength $detached]"
    return $detached
}

proc is_register {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master isSequential]}
}

proc is_tree_buffer {inst} {
    regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]
}

# Nets below a source net through the tree's buffers that drive registers.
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
            } elseif {[is_tree_buffer $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            }
        }
        if {$drives_registers} { lappend leaves $net }
    }
    return $leaves
}

# The net a number of tree buffers above the leaf nearest to a point. The climb stops below a net that
# no tree buffer drives (a clock gate's output or the clock port), so that a new load never hangs on
# a weak gate.
proc net_above_nearest_leaf {source x y levels} {
    set best ""
    set best_distance 0
    foreach net [leaf_nets $source] {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { continue }
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { return $source }
    for {set level 0} {$level < $levels} {incr level} {
        set driver [net_driver $best]
        if {$driver eq "NULL" || ![is_tree_buffer $driver]} { break }
        set above [[$driver findITerm A] getNet]
        set above_driver [net_driver $above]
        if {$above_driver eq "NULL" || ![is_tree_buffer $above_driver]} { break }
        set best $above
    }
    return $best
}

# A gated macro's gate is sized up to drive the macro pin like a tree buffer and joins the net some
# tree buffers above the leaf nearest to it. The macros need 50 ps of hold on every input, so they are
# clocked a little ahead of the registers that feed them, where the setup slack into them allows.
# Any other macro pin gets a clock buffer of its own one level above the leaf. On a leaf net an
# estimate bank came 13 ps after the registers, and hung on the net above, its 25 fF clock pin made
# that whole branch 15 ps late.
proc attach_macro_clocks {detached buffer_cell gate_cell gate_levels} {
    set block [ord::get_db_block]
    foreach entry $detached {
        lassign $entry inst_name pin_name net_name kind
        set inst [$block findInst $inst_name]
        set iterm [$inst findITerm $pin_name]
        if {$kind eq "gate"} {
            lassign [$inst getLocation] x y
            set parent [net_above_nearest_leaf [$block findNet $net_name] $x $y $gate_levels]
            $iterm connect $parent
            $inst swapMaster [[ord::get_db] findMaster $gate_cell]
            puts "macro clock gate $inst_name as $gate_cell, fed from [$parent getName]"
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set parent [net_above_nearest_leaf [$block findNet $net_name] $pin_x $pin_y 1]
        set name macro_clock_[string map {. _} $inst_name]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] $name]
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

# Registers that drive a macro's inputs through logic, by the leaf net that clocks them.
proc macro_launch_registers {inst pin_pattern} {
    set by_leaf {}
    set seen {}
    set queue {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [string match $pin_pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        set master [$driver getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
            if {![is_clock_gate $driver]} {
                dict lappend by_leaf [[[$driver findITerm CLK] getNet] getName] [$driver getName]
            }
            continue
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
        }
    }
    dict map {leaf names} $by_leaf { lsort -unique $names }
}

# The launch registers of some macros' inputs are clocked later than their leaf by a chain of
# buffers, one chain a leaf, so that data into the macros holds past their clock without hold cells
# on every bit. A register that feeds several of the macros gets one chain.
proc delay_macro_launch {inst_names pin_pattern buffer_cell count} {
    set block [ord::get_db_block]
    set by_leaf {}
    foreach inst_name $inst_names {
        dict for {leaf names} [macro_launch_registers [$block findInst $inst_name] $pin_pattern] {
            dict lappend by_leaf $leaf {*}$names
        }
    }
    set added 0
    dict for {leaf names} $by_leaf {
        set names [lsort -unique $names]
        set pins [lmap name $names { get_pins $name/CLK }]
        for {set stage 0} {$stage < $count} {incr stage} {
            set tag macro_launch_[incr added]
            insert_buffer -buffer_cell $buffer_cell -load_pins $pins -buffer_name $tag -net_name $tag
        }
        puts "macro launch: [llength $names] registers on $leaf behind $count $buffer_cell"
    }
}
