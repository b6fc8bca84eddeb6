# PLAIN NAMES
# A name made in the database with bare brackets (scan_in[0]_buffer) comes back from extraction
# escaped, and the timer then leaves its nets without parasitics. Such instances and inner nets are
# renamed with underscores. Port nets keep the name of their port.
proc plain_names {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {(^|[^\\])[][]} $name]} {
            $inst rename [string map {[ _ ] _} $name]
            incr renamed
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findBTerm $name] ne "NULL"} { continue }
        if {[regexp {(^|[^\\])[][]} $name]} {
            $net rename [string map {[ _ ] _} $name]
            incr renamed
        }
    }
    puts "names with bare brackets renamed: $renamed"
}
