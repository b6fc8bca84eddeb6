# SPARE CELLS
# Clusters of spare gates for metal-only fixes, placed after global placement where the synthesized
# logic lies, so that every register and gate has a complete cluster within reach. Every spare input
# is tied to its cluster's tie cells and every output is left open. The gates, ties and tie nets are
# dont_touch, so that no repair step sizes, buffers or removes them. The flop stays free, because the
# tree builder stops at a dont_touch flop, and its clock is tied low, so it is no sink of the tree.
# A spare counts as free by its connections, not by its name: a spare that a fix has wired in is an
# ordinary cell to every query.
set spare_prefix spare_
set spare_cluster {
    inv0  INVx2_ASAP7_75t_L   low
    inv1  INVx2_ASAP7_75t_L   low
    buf2  BUFx2_ASAP7_75t_L   low
    buf4  BUFx4_ASAP7_75t_L   low
    nand2 NAND2x1_ASAP7_75t_L high
    nor2  NOR2x1_ASAP7_75t_L  low
    aoi21 AOI21x1_ASAP7_75t_L low
    oai21 OAI21x1_ASAP7_75t_L high
    xor2  XOR2x2_ASAP7_75t_L  low
    xnor2 XNOR2x2_ASAP7_75t_L high
    ao22  AO22x1_ASAP7_75t_L  high
    flop  SDFHx1_ASAP7_75t_L  low
}

# A spare whose every input is on its own cluster's tie nets and whose outputs are open.
proc is_spare {inst} {
    if {![regexp "^$::spare_prefix\\d+_" [$inst getName] prefix]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { return 0 }
        } elseif {[$iterm isInputSignal]} {
            if {$net eq "NULL" || [$net getName] ni [list ${prefix}high ${prefix}low]} { return 0 }
        }
    }
    return 1
}

proc is_tie_of_spares {inst} {
    expr {[regexp "^$::spare_prefix\\d+_tie(hi|lo)$" [$inst getName]]}
}

# The synthesized netlist's cells, which the reach rule serves, are marked at placement so that a later
# stage finds them again after repair has added its own cells.
proc mark_spare_targets {} {
    set marked 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [string match $::spare_prefix* [$inst getName]]} { continue }
        odb::dbBoolProperty_create $inst spare_target 1
        incr marked
    }
    return $marked
}

proc spare_targets {} {
    set targets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[odb::dbBoolProperty_find $inst spare_target] ne "NULL"} {
            lappend targets [location $inst]
        }
    }
    return $targets
}

# Centres of the complete clusters of free spares.
proc spare_centres {} {
    set members {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^($::spare_prefix\\d+)_" [$inst getName] -> cluster] && ([is_spare $inst] || [is_tie_of_spares $inst])} {
            dict lappend members $cluster $inst
        }
    }
    set centres {}
    set complete [expr {[llength $::spare_cluster] / 3 + 2}]
    dict for {cluster cells} $members {
        if {[llength $cells] != $complete} { continue }
        set x 0
        set y 0
        foreach inst $cells {
            lassign [location $inst] cell_x cell_y
            set x [expr {$x + $cell_x}]
            set y [expr {$y + $cell_y}]
        }
        lappend centres [list [expr {$x / $complete}] [expr {$y / $complete}]]
    }
    return $centres
}

proc spare_cell {name master_name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# One cluster of two rows about a centre, ties at the west end of each row.
proc insert_spare_cluster {index x y} {
    set block [ord::get_db_block]
    set prefix [format "%s%02d_" $::spare_prefix $index]
    set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
    set high [odb::dbNet_create $block ${prefix}high]
    set low [odb::dbNet_create $block ${prefix}low]
    set tie_high [spare_cell ${prefix}tiehi TIEHIx1_ASAP7_75t_L [expr {$x - 1.8}] $y]
    set tie_low [spare_cell ${prefix}tielo TIELOx1_ASAP7_75t_L [expr {$x - 1.8}] [expr {$y - $row_height}]]
    [$tie_high findITerm H] connect $high
    [$tie_low findITerm L] connect $low
    set cells [list $tie_high $tie_low]
    set offset {0 0}
    set slot 0
    foreach {kind master_name tie} $::spare_cluster {
        set row [expr {$slot % 2}]
        set master [[ord::get_db] findMaster $master_name]
        set cell_x [expr {$x - 1.6 + 0.1 + [lindex $offset $row]}]
        set cell_y [expr {$y - $row * $row_height}]
        set inst [spare_cell $prefix$kind $master_name $cell_x $cell_y]
        lset offset $row [expr {[lindex $offset $row] + [ord::dbu_to_microns [$master getWidth]]}]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect [expr {$tie eq "high" ? $high : $low}]
            }
        }
        lappend cells $inst
        incr slot
    }
    foreach inst $cells {
        if {![string match *_flop [$inst getName]]} { $inst setDoNotTouch 1 }
    }
    $high setDoNotTouch 1
    $low setDoNotTouch 1
    return [llength $cells]
}

proc microns_box {x0 y0 x1 y1} {
    lmap value [list $x0 $y0 $x1 $y1] { format %.3f [ord::dbu_to_microns $value] }
}

# Macros and partitions with their halo, and hard placement blockages such as the keep-out. The
# channels' soft blockages are no obstacle: synthesized logic can sit there.
proc spare_obstacles {halo} {
    lassign $halo halo_x halo_y
    set grow_x [ord::microns_to_dbu $halo_x]
    set grow_y [ord::microns_to_dbu $halo_y]
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        set box [$inst getBBox]
        lappend boxes [microns_box [expr {[$box xMin] - $grow_x}] [expr {[$box yMin] - $grow_y}] \
            [expr {[$box xMax] + $grow_x}] [expr {[$box yMax] + $grow_y}]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} { continue }
        set box [$blockage getBBox]
        lappend boxes [microns_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc write_lines {path lines} {
    set out [open $path w]
    foreach line $lines { puts $out $line }
    close $out
}

proc dbu_lines {points} {
    lmap point $points { format "%.3f %.3f" [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]] }
}

# Clusters for every target that no complete cluster serves within the radius, numbered on from the
# clusters already placed.
proc insert_spares {radius halo} {
    set block [ord::get_db_block]
    set targets_file $::env(RESULTS_DIR)/spare_targets.txt
    set existing_file $::env(RESULTS_DIR)/spare_existing.txt
    set obstacles_file $::env(RESULTS_DIR)/spare_obstacles.txt
    set sites_file $::env(RESULTS_DIR)/spare_sites.txt
    set targets [spare_targets]
    write_lines $targets_file [dbu_lines $targets]
    write_lines $existing_file [dbu_lines [spare_centres]]
    write_lines $obstacles_file [spare_obstacles $halo]
    set core [$block getCoreArea]
    puts [exec python3 flow/common/spare_sites.py --targets $targets_file --existing $existing_file --radius $radius \
        --core {*}[microns_box [$core xMin] [$core yMin] [$core xMax] [$core yMax]] --obstacles $obstacles_file --out $sites_file]
    set index 0
    foreach inst [$block getInsts] {
        if {[regexp "^$::spare_prefix\(\\d+)_" [$inst getName] -> number]} {
            set index [expr {max($index, [scan $number %d] + 1)}]
        }
    }
    set first $index
    set cells 0
    set in [open $sites_file]
    foreach line [split [string trim [read $in]] \n] {
        if {$line eq ""} { continue }
        lassign $line x y
        incr cells [insert_spare_cluster $index $x $y]
        incr index
    }
    close $in
    puts "spare cells: [expr {$index - $first}] clusters added, $cells cells, for [llength $targets] cells within $radius um"
}
