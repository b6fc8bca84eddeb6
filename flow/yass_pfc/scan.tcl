# SCAN CHAINS OF THE TOP
# Chain A (0 to 7) joins the two chains of partition u_antennaA. Chains 8 and 9 take the top's own
# core_clk flops, west and east, and chain 10 its mac_clk flops, so no chain crosses a clock domain.
set block [ord::get_db_block]

proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [lindex [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set next [$inst findITerm $input]
        if {$next eq "NULL"} { return "" }
        set net [$next getNet]
    }
    return ""
}

proc connect_block_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        set tie [[lindex [$old getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old
        }
    }
    $iterm connect $net
}

for {set antenna 0} {$antenna < 8} {incr antenna} {
    set partition [$block findInst u_antenna$antenna]
    connect_block_pin $partition {scan_in[0]} [scan_input_net [$block findBTerm "scan_in\[$antenna\]"]]
    set middle [[$partition findITerm {scan_out[0]}] getNet]
    if {$middle eq "NULL"} {
        set middle [odb::dbNet_create $block "u_antenna${antenna}_scan"]
        [$partition findITerm {scan_out[0]}] connect $middle
    }
    connect_block_pin $partition {scan_in[1]} $middle
    set last [[$partition findITerm {scan_out[1]}] getNet]
    if {$last eq "NULL"} {
        set last [odb::dbNet_create $block "u_antenna${antenna}_scan_out"]
        [$partition findITerm {scan_out[1]}] connect $last
    }
    drive_scan_output [$block findBTerm "scan_out\[$antenna\]"] $last
    puts "scan chain scan_in\[$antenna\] -> scan_out\[$antenna\]: both chains of u_antenna$antenna"
}

set core_flops {}
set mac_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} continue
    switch [clock_root [$inst findITerm CLK]] {
        core_clk { lappend core_flops [list [lindex [location $inst] 0] $inst] }
        mac_clk { lappend mac_flops $inst }
        default { error "scan flop [$inst getName] has no clock port behind it" }
    }
}
set core_flops [lmap entry [lsort -integer -index 0 $core_flops] { lindex $entry 1 }]
set half [expr {([llength $core_flops] + 1) / 2}]
stitch_chain [lrange $core_flops 0 $half-1] [$block findBTerm {scan_in[8]}] [$block findBTerm {scan_out[8]}]
stitch_chain [lrange $core_flops $half end] [$block findBTerm {scan_in[9]}] [$block findBTerm {scan_out[9]}]
stitch_chain $mac_flops [$block findBTerm {scan_in[10]}] [$block findBTerm {scan_out[10]}]
