source flow/common/spare_cells.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set name $::env(CLEAR)

# A free spare other than a flop, or a tie net, loses its dont_touch, and a free spare flop gets it.
set inst [$block findInst $name]
set net [$block findNet $name]
if {$inst ne "NULL" && [is_spare $inst] && [string match *_flop $name] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    puts "$::env(OUT): dont_touch set on the free spare flop $name"
} elseif {$inst ne "NULL" && [is_spare $inst] && ![string match *_flop $name] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    puts "$::env(OUT): dont_touch cleared on the free spare $name"
} elseif {$inst eq "NULL" && $net ne "NULL" && [regexp "^$spare_prefix\\d+_(high|low)$" $name] && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    puts "$::env(OUT): dont_touch cleared on the tie net $name"
} else {
    puts "clear_dont_touch: $name is no dont_touch free spare or tie net in $::env(DB)"
    exit 1
}
write_db $::env(OUT)
