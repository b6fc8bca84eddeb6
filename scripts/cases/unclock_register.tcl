# Writes a copy of a database in which one register has its clock pin tied low, as the failing case of
# the clock report's registers without a clock. Beside it stand a free spare flop, a spare flop with its
# clock on another cluster's tie-low net, and a spare flop in use, linked into the chain in front of the
# next register on that register's clock and scan enable nets.
read_db $::env(DB)
set block [ord::get_db_block]
set flops [lsort [lmap inst [$block getInsts] {
    expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
set register [$block findInst [lindex $flops 99]]
set neighbour [$block findInst [lindex $flops 100]]
lassign [$register getLocation] x y

proc tie_low {name x y} {
    set block [ord::get_db_block]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] ${name}_tielo]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L] connect $net
    return $net
}

proc spare_flop {name x y pins} {
    set block [ord::get_db_block]
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] $name]
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    foreach {pin net} $pins {
        [$flop findITerm $pin] connect $net
    }
    return $flop
}

# REGISTER WITHOUT A CLOCK
set clock_pin [$register findITerm CLK]
$clock_pin disconnect
$clock_pin connect [tie_low unclocked $x $y]

# FREE AND MISCLOCKED SPARE FLOPS
set low_97 [tie_low spare_97 $x $y]
set low_98 [tie_low spare_98 $x $y]
spare_flop spare_97_flop $x $y [list CLK $low_97 D $low_97 SE $low_97 SI $low_97]
spare_flop spare_98_flop $x $y [list CLK $low_97 D $low_98 SE $low_98 SI $low_98]

# SPARE FLOP IN USE
set scan_in [[$neighbour findITerm SI] getNet]
set chain [odb::dbNet_create $block spare_96_chain]
spare_flop spare_96_flop $x $y [list CLK [[$neighbour findITerm CLK] getNet] D [tie_low spare_96 $x $y] \
    SE [[$neighbour findITerm SE] getNet] SI $scan_in QN $chain]
[$neighbour findITerm SI] disconnect
[$neighbour findITerm SI] connect $chain

puts "unclock_register: [$register getName] tied low, spare flops added, spare_96_flop in front of [$neighbour getName]"
write_db $::env(OUT)
