# SCAN CHAINS IN CLOCK-TREE ORDER
# The chains are stitched by location at placement, before the clock tree exists. Once the tree is
# built, a link from a flop to a later-clocked flop's scan input can miss hold by the difference of
# their arrivals. Here each chain group is stitched again in the order of the tree: flops are grouped
# by the leaf net that clocks them, and leaves are taken earliest first, in bands of scan_order_band
# ps of their arrival summed over the fast and slow corners, nearest first within a band. A link
# inside a leaf then has no skew, a link between leaves climbs by little more than a band, and the
# scan output leaves from the latest flops. One corner alone does not serve: some branches of the
# top's tree are early at the fast corner and late at the slow one. A chain starts on the leaf that is
# earliest against the mean at both corners, where its scan input's budget counts from.
# A group keeps its chain count, its ports and chains whose lengths differ by one flop at most: its
# leaves are cut west to east into equal shares, a leaf at a cut being split by location. Expects
# flow/common/scan_stitch.tcl to be sourced.

# The clock port behind a clock pin, through the tree's buffers and clock gates; empty if none.
proc scan_clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term; break }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$next eq "NULL"} { return "" }
        set net [$next getNet]
    }
    return ""
}

# The rising clock's arrival at a pin in ps, midway between early and late, at one scene.
proc scan_clock_arrival {pin_name clock scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 [get_pins $pin_name] }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "scan_reorder: no arrival of $clock at $pin_name in scene $scene"
    }
    return [expr {($early + $late) / 2.0}]
}

proc scan_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Items {key x y} in nearest-first order from a point; returns the keys and the last point.
proc scan_nearest_first {items point} {
    set order {}
    while {[llength $items]} {
        set best 0
        set best_distance -1
        set index 0
        foreach item $items {
            set distance [scan_distance [lrange $item 1 2] $point]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $items $best]
        set items [lreplace $items $best $best]
        lappend order [lindex $item 0]
        set point [lrange $item 1 2]
    }
    list $order $point
}

# Stitches the flops again in order from the scan input's port buffer to the scan output's buffer.
proc scan_restitch {order scan_in scan_out} {
    set block [ord::get_db_block]
    set previous [scan_input_net $scan_in]
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $previous
        }
    }
    set port_net [$scan_out getNet]
    set buffer ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "scan_reorder: [$scan_out getName] is not driven by a buffer"
    }
    set input [$buffer findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $previous
    return $old
}

# A net that drives nothing and is driven by a buffer or inverter: the cell goes, and so does its
# input net if that then drives nothing. Returns the number of cells removed.
proc scan_sweep {net} {
    set removed 0
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return $removed }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { return $removed }
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} { return $removed }
        set input [$driver findITerm A]
        set above [$input getNet]
        if {$above ne "NULL" && [llength [$above getBTerms]]} { return $removed }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $above
    }
    return $removed
}

# Reorders the flops of one group on the chains given as {scan_in scan_out} port names. A flop's
# arrival is the sum of its clock arrivals at the scenes given.
proc scan_reorder {name flops clock chains scenes} {
    set block [ord::get_db_block]
    set band $::scan_order_band
    # Flops by leaf net, with their places and arrivals.
    set leaves {}
    set scene_sum {}
    foreach scene $scenes { dict set scene_sum $scene 0.0 }
    foreach flop $flops {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        lassign [location $flop] x y
        set arrival 0.0
        set by_scene {}
        foreach scene $scenes {
            set at [scan_clock_arrival "[$flop getName]/CLK" $clock $scene]
            set arrival [expr {$arrival + $at}]
            lappend by_scene $at
            dict set scene_sum $scene [expr {[dict get $scene_sum $scene] + $at}]
        }
        dict lappend leaves $leaf [list $flop $x $y $arrival $by_scene]
    }
    set scene_mean [lmap scene $scenes { expr {[dict get $scene_sum $scene] / [llength $flops]} }]
    set earliest 1e9
    set latest -1e9
    set leaf_facts {}
    set lateness {}
    dict for {leaf members} $leaves {
        set arrival 0.0
        set sum_x 0.0
        set late -1e9
        foreach member $members {
            set arrival [expr {$arrival + [lindex $member 3]}]
            set sum_x [expr {$sum_x + [lindex $member 1]}]
            foreach at [lindex $member 4] mean $scene_mean {
                set late [expr {max($late, $at - $mean)}]
            }
        }
        dict set lateness $leaf $late
        set arrival [expr {$arrival / [llength $members]}]
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
        lappend leaf_facts [list $leaf [expr {$sum_x / [llength $members]}] $arrival]
    }
    # Equal shares, cut west to east by leaf; a leaf at a cut is split by the x of its flops.
    set count [llength $flops]
    set shares [llength $chains]
    set parts {}
    set part 0
    set taken 0
    foreach fact [lsort -real -index 1 $leaf_facts] {
        lassign $fact leaf -> arrival
        foreach member [lsort -real -index 1 [dict get $leaves $leaf]] {
            while {$taken >= ($part + 1) * $count / $shares} { incr part }
            dict lappend parts $part [list $leaf $arrival $member]
            incr taken
        }
    }
    set removed 0
    set old_nets {}
    for {set part 0} {$part < $shares} {incr part} {
        lassign [lindex $chains $part] scan_in_name scan_out_name
        set scan_in [$block findBTerm $scan_in_name]
        set scan_out [$block findBTerm $scan_out_name]
        # Bands of leaves, earliest first.
        set bands {}
        set members {}
        foreach entry [dict get $parts $part] {
            lassign $entry leaf arrival member
            dict lappend members $leaf $member
            dict set bands [expr {int(($arrival - $earliest) / $band)}] $leaf $arrival
        }
        # The chain starts on its leaf that is earliest against the mean at every scene, since
        # the scan input's budget counts from a register near the mean.
        set head ""
        foreach leaf [dict keys $members] {
            if {$head eq "" || [dict get $lateness $leaf] < [dict get $lateness $head]} { set head $leaf }
        }
        dict for {key entries} $bands {
            if {[dict exists $entries $head]} { dict set bands $key [dict remove $entries $head] }
        }
        set point [location $scan_in]
        set order [lmap member [dict get $members $head] { lindex $member 0 }]
        set leaf_count 1
        foreach key [lsort -integer [dict keys $bands]] {
            set items {}
            dict for {leaf arrival} [dict get $bands $key] {
                set sum_x 0.0
                set sum_y 0.0
                foreach member [dict get $members $leaf] {
                    set sum_x [expr {$sum_x + [lindex $member 1]}]
                    set sum_y [expr {$sum_y + [lindex $member 2]}]
                }
                set size [llength [dict get $members $leaf]]
                lappend items [list $leaf [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
            }
            lassign [scan_nearest_first $items $point] leaf_order point
            foreach leaf $leaf_order {
                set items [lmap member [dict get $members $leaf] { lrange $member 0 2 }]
                lassign [scan_nearest_first $items $point] flop_order point
                lappend order {*}$flop_order
                incr leaf_count
            }
        }
        foreach flop $order {
            set si [$flop findITerm SI]
            set net [$si getNet]
            if {$net ne "NULL"} {
                lappend old_nets [$net getName]
                $si disconnect
            }
        }
        set old [scan_restitch $order $scan_in $scan_out]
        if {$old ne "NULL"} { lappend old_nets [$old getName] }
        puts [format "scan chain %s -> %s (%s): %d flops on %d leaves, summed arrivals %.1f to %.1f ps at %s, head %+.1f ps from the mean" \
            $scan_in_name $scan_out_name $name [llength $order] $leaf_count $earliest $latest [join $scenes " and "] \
            [dict get $lateness $head]]
    }
    # Only once every chain of the group is stitched again, because a chain's old head can move to
    # another chain and leave its port buffer without loads for a moment. By name, since sweeping one
    # net can remove another of the list.
    foreach net_name [lsort -unique $old_nets] {
        incr removed [scan_sweep [$block findNet $net_name]]
    }
    puts "scan reorder $name: $removed buffers left without loads removed"
}
