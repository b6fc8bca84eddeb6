# Writes a copy of a database in which one register has its clock pin tied low, beside a spare flop
# tied as the spare cells are, as the failing case of the clock report's registers without a clock.
read_db $::env(DB)
set block [ord::get_db_block]
set flops [lsort [lmap inst [$block getInsts] {
    expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
set register [$block findInst [lindex $flops 99]]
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

set clock_pin [$register findITerm CLK]
$clock_pin disconnect
$clock_pin connect [tie_low unclocked $x $y]

set low [tie_low spare_97 $x $y]
set spare [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] spare_97_flop]
$spare setLocation $x $y
$spare setPlacementStatus PLACED
foreach pin {CLK D SE SI} {
    [$spare findITerm $pin] connect $low
}
puts "unclock_register: [$register getName] tied low, spare_97_flop added"
write_db $::env(OUT)
