# Read by the top's tree stage in place of the midpoint of the view's earliest and latest register
# latency: the offset from that midpoint to the mean latency of the registers that launch the
# product and noise outputs, both behind the clock port at the port's slew in a bare timing session
# of the hand-off views at one corner. The scan outputs are left out, because no top register
# captures from them in the functional mode.
source flow/yass_pfc/partition_clocks.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)
set views $::env(RESULTS_DIR)/views
set view [dict get {SS slow TT typical FF fast} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]] 0]
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_verilog $views/$level.v
link_design pfc_antenna
read_sdc $views/${level}_func_$corner.sdc
read_spef $views/${level}_$corner.spef

# Mean of the early and late rising arrival of core_clk at a pin, in ps.
proc clock_arrival {pin} {
    sta::redirect_string_begin
    report_arrival -digits 3 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "port_latency: no rising core_clk arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

# OUTPUT REGISTERS
set outputs [get_ports {prod_* noise_*}]
set launch {}
foreach cell [get_cells -of_objects [get_fanin -to $outputs -startpoints_only -flat]] {
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
        lappend launch [clock_arrival $pin]
    }
}
if {![llength $launch]} {
    puts "FAIL port_latency $level $corner: no register launches the product and noise outputs"
    exit 1
}
set mean [expr {[tcl::mathop::+ {*}$launch] / [llength $launch]}]

# THE VIEW'S MIDPOINT
# Both latencies count from the clock port, at the slew that the port has in this session. The
# port's arrival is read at the loads of its net, since the driver that the constraints put on the
# port delays every register behind it.
set port [get_ports core_clk]
set loads [get_pins -of_objects [get_nets core_clk] -filter "direction == input"]
if {[llength $loads] != 1} {
    puts "FAIL port_latency $level $corner: [llength $loads] loads on the clock port's net, 1 expected"
    exit 1
}
set port_arrival [clock_arrival $loads]
set slew [expr {[get_property $port slew_max] * 1.0}]
lassign [view_clock_tree_paths $views/${level}_$view.lib core_clk $slew] earliest latest
set latency [expr {$mean - $port_arrival}]
set offset [expr {$latency - ($earliest + $latest) / 2.0}]

set handle [open $::env(OUT) a]
puts $handle [format "core_clk %s %.1f" $view $offset]
close $handle
puts [format "port_latency %s %s: %d output registers %.1f ps behind the clock port at %.1f ps of slew, view %.1f to %.1f ps, offset %+.1f ps" \
    $level $corner [llength $launch] $latency $slew $earliest $latest $offset]
