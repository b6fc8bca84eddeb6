# STAGE CHECKS
# A placed stage fails on a gap in the timing constraints, an illegal placement or a supply that is
# not joined.
with_output_to_variable gaps {
    check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks
}
if {[string trim $gaps] ne ""} {
    puts $gaps
    error "the timing constraints leave gaps"
}

# An asynchronous input has no input delay and is bounded by set_max_delay instead.
with_output_to_variable missing { check_setup -verbose -no_input_delay }
foreach {line port} [regexp -all -inline -line {^\s+(\S+)$} $missing] {
    with_output_to_variable bound { report_checks -from [get_ports $port] -format end }
    if {![string match *max_delay* $bound]} {
        puts $missing
        error "input $port has neither an input delay nor a delay bound"
    }
}

check_placement -verbose

set unjoined {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unjoined "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unjoined]} {
    error "supply pins on no net: [lrange $unjoined 0 9]"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}
