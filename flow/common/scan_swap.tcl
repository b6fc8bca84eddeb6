# SCAN FLOP SWAP
# Every plain rising-edge flop becomes its SDFH twin (QN only, like the DFFHQN it replaces). The twin
# has two more pins, so the instance is made anew under the same name. The synchronizer stages keep
# their plain cells, so no chain can pass through or end on one.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name]} { continue }
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size flavour]} {
        continue
    }
    if {[regexp {(^|[./])stage[12]([$\[]|$)} $name]} {
        lappend kept $name
        continue
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops swapped, [llength $kept] synchronizer stages kept: [lsort $kept]"
