# Writes a copy of a database with the buffers of its clock tree taken out, every sink moved back to the
# net that fed its buffer, as the failing case of the clock report.
read_db $::env(DB)
set block [ord::get_db_block]
set removed 0
set nets [list [[$block findBTerm core_clk] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend nets [[$inst findITerm GCLK] getNet]
        }
        if {![string match BUF* $master]} continue
        set output [[$inst findITerm Y] getNet]
        foreach load [$output getITerms] {
            if {[$load getInst] eq $inst} continue
            $load disconnect
            $load connect $net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        lappend nets $net
    }
}
puts "strip_clock_tree: $removed clock buffers removed"
write_db $::env(OUT)
