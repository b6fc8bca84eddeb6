# STAGE CHECKS
# A placed stage fails on a gap in the timing constraints, an illegal placement or a supply that is
# not joined.
with_output_to_variable gaps {
    check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks
}

# Only a spare flop may stand with no clock, and only with its clock pin on its cluster's tie net.
set block [ord::get_db_block]
set tied_spares 0
set kept {}
foreach line [split $gaps \n] {
    if {[regexp {^\s+((spare_\d+_)flop)/CLK$} $line -> name prefix]} {
        set clock_net [[[$block findInst $name] findITerm CLK] getNet]
        if {$clock_net ne "NULL" && [$clock_net getName] eq "${prefix}low"} {
            incr tied_spares
            continue
        }
    }
    lappend kept $line
}
set gaps [join $kept \n]
if {$tied_spares} {
    regsub {Warning: There are \d+ unclocked register/latch pins\.\s*(\n\s*\n|$)} $gaps {} gaps
    puts "spare flops with their clock tied low: $tied_spares"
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
