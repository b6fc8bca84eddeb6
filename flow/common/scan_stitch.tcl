# SCAN STITCHING BY LOCATION
# The flops of a chain are taken in bands of scan_band microns, west to east and east to west in turn,
# starting from the band nearest the chain's scan input pin. Each SI loads the QN of the flop before it,
# so every stage inverts, which the shift test allows for.
set scan_band 2.16

proc location {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_order {flops start_y} {
    set band [ord::microns_to_dbu $::scan_band]
    set rows {}
    foreach flop $flops {
        lassign [location $flop] x y
        dict lappend rows [expr {int($y / $band)}] [list $x $flop]
    }
    set keys [lsort -integer [dict keys $rows]]
    if {abs($start_y - [lindex $keys end] * $band) < abs($start_y - [lindex $keys 0] * $band)} {
        set keys [lreverse $keys]
    }
    set order {}
    set eastward 1
    foreach key $keys {
        set sorted [lsort -integer -index 0 [dict get $rows $key]]
        if {!$eastward} { set sorted [lreverse $sorted] }
        foreach entry $sorted { lappend order [lindex $entry 1] }
        set eastward [expr {!$eastward}]
    }
    return $order
}

proc new_buffer {name location} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $buffer
}

# The net that a chain's first SI takes: the inner side of the port buffer, made here if the port has none.
proc scan_input_net {bterm} {
    set block [ord::get_db_block]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$bterm getName]]
        $bterm connect $net
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    set inner [odb::dbNet_create $block "[$bterm getName]_scan"]
    set buffer [new_buffer "[$bterm getName]_buffer" [location $bterm]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    return $inner
}

# Drives a scan output port from a chain's last QN through a buffer of its own, in place of the RTL's
# tie-low and any port buffer behind it.
proc drive_scan_output {bterm source} {
    set block [ord::get_db_block]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$bterm getName]]
        $bterm connect $net
    }
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
    while {[llength $drivers]} {
        set drivers [lassign $drivers inst]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set before [$iterm getNet]
                $iterm disconnect
                if {[llength [$before getITerms]] == 1 && [llength [$before getBTerms]] == 0} {
                    lappend drivers [[lindex [$before getITerms] 0] getInst]
                }
                if {[llength [$before getITerms]] == 0 && [llength [$before getBTerms]] == 0} {
                    odb::dbNet_destroy $before
                }
            }
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set after [$iterm getNet]
                $iterm disconnect
                if {$after ne $net && [llength [$after getITerms]] == 0 && [llength [$after getBTerms]] == 0} {
                    odb::dbNet_destroy $after
                }
            }
        }
        odb::dbInst_destroy $inst
    }
    set buffer [new_buffer "[$bterm getName]_buffer" [location $bterm]]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
}

proc stitch_chain {flops scan_in scan_out} {
    set block [ord::get_db_block]
    lassign [location $scan_in] pin_x pin_y
    set order [scan_order $flops $pin_y]
    set previous [scan_input_net $scan_in]
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $previous
        }
    }
    drive_scan_output $scan_out $previous
    puts "scan chain [$scan_in getName] -> [$scan_out getName]: [llength $order] flops"
    return $order
}
