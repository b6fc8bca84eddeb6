source flow/common/libraries.tcl
read_def $::env(DEF)
set block [ord::get_db_block]

# CHANGED NETS AGAINST THE RULES
# The spliced layout is checked around each changed net, whose kept branches and new wiring are one
# net only here. Every marker that names a changed net fails.
set changed {}
set in [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $in]] \n] { dict set changed $name 1 }
close $in
set margin 2000
set found 0
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "check_changed_nets: $name has no wiring" }
    set box [[$net getWire] getBBox]
    set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    set report $::env(OUT_DIR)/check_$name.rpt
    drt::check_drc -output_file $report -box $area
    set in [open $report]
    set markers 0
    foreach line [split [read $in] \n] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} { continue }
        foreach {- other} [regexp -all -inline {net:(\S+)} $sources] {
            if {[dict exists $changed $other]} { incr markers; break }
        }
    }
    close $in
    puts "checked $name in {$area}: $markers markers on changed nets"
    incr found $markers
}
puts "rule markers on the changed nets: $found"
if {$found} { error "the spliced layout breaks the rules on the changed nets" }
