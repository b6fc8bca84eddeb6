# PORT BUDGET REFERENCE REGISTERS
# The top is read as sign-off reads it at one corner: its final netlist on the hand-off SPEF, the
# partitions by their view of that corner, the wires before the constraints. The register that
# at_mean_arrival then picks for each clock is written to REFERENCE_FILE, so that flat timing counts
# its port budgets from the same register as sign-off at that corner.
set corner $::env(CORNER)
set view [dict get {SS slow TT typical FF fast} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir $::env(PLATFORM_DIR)/lef

# LIBRARIES
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $lef_dir/$macro.lef
    read_liberty $lib_dir/$macro.lib
}
read_lef $::env(PARTITION_LEF)
foreach flavour {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]] 0]
    }
}
read_liberty [regsub {_slow\.lib$} $::env(PARTITION_LIB) _$view.lib]

# DESIGN AND WIRES
read_verilog $::env(TOP_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(TOP_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set sdc [file rootname $::env(REFERENCE_FILE)].sdc
write_sdc $sdc
set handle [open $sdc]
set text [read $handle]
close $handle
set out [open $::env(REFERENCE_FILE) w]
foreach clock {core_clk mac_clk} {
    set pattern [string map [list CLOCK $clock] \
        {set_input_delay [^\n]*-clock \[get_clocks \{CLOCK\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]}]
    if {![regexp $pattern $text -> pin]} {
        puts "FAIL reference_pins $corner: no reference register of $clock in the constraints as read"
        exit 1
    }
    puts $out "$clock $pin"
    puts "reference register of $clock at $corner: $pin"
}
close $out
