# MARGINS
set_clock_uncertainty -setup 35 [get_clocks {core_clk mac_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk mac_clk}]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# The partitions' estimate banks get their own constraints' derate where their cells are timed, as in
# flat timing. An empty list would derate every cell, so the line stands only where the bank is loaded.
set estimate_banks [get_lib_cells -quiet */fakeram_256x64]
if {[llength $estimate_banks]} {
    set_timing_derate -early -cell_delay 0.90 $estimate_banks
    set_timing_derate -late -cell_delay 1.10 $estimate_banks
}

# LOADS AND DRIVERS
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# REFERENCE REGISTERS
# The budgets count from the top register nearest the mean clock arrival. Flat timing reads both
# levels' registers, among which at_mean_arrival would rank the partitions' own, so it names in
# port_reference the top registers that sign-off picks at its corner.
source /opt/signoff/sdc.tcl
foreach clock {core_clk mac_clk} {
    if {[info exists ::port_reference($clock)]} {
        set port_arrival($clock) [list -clock $clock -reference_pin [get_pins $::port_reference($clock)]]
    } else {
        set port_arrival($clock) [at_mean_arrival $clock]
    }
}
set core_arrival $port_arrival(core_clk)
set mac_arrival $port_arrival(mac_clk)

# FFT STREAMS
set fft_inputs [get_ports {fft*}]
set_input_delay {*}$core_arrival -max 470 $fft_inputs
set_input_delay {*}$core_arrival -min 0 $fft_inputs

# SCAN ENABLE
# The scan enable is static in both modes, so it is given the whole period for its trees at this
# level and in the partitions.
set_input_delay {*}$core_arrival -max 0 [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]

# AXI4-STREAM
# Bits 31 to 16 and 63 to 48 of a configuration beat are ignored, so their ports drive nothing. A delay
# counted from a register's clock pin lists such a port as an unconstrained endpoint, so theirs
# counts from the clock alone. No path starts at them either way.
set read_bits {}
set unread_bits {}
for {set bit 0} {$bit < 64} {incr bit} {
    if {$bit % 32 < 16} {
        lappend read_bits "s_axis_tdata\[$bit\]"
    } else {
        lappend unread_bits "s_axis_tdata\[$bit\]"
    }
}
set unread_inputs [get_ports $unread_bits]
set_input_delay -clock mac_clk -max 1000 $unread_inputs
set_input_delay -clock mac_clk -min 0 $unread_inputs
set axis_inputs [get_ports [concat $read_bits {s_axis_tvalid s_axis_tlast m_axis_tready}]]
set axis_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast s_axis_tready}]
set_input_delay {*}$mac_arrival -max 1000 $axis_inputs
set_input_delay {*}$mac_arrival -min 0 $axis_inputs
set_output_delay {*}$mac_arrival -max 1000 $axis_outputs
set_output_delay {*}$mac_arrival -min 0 $axis_outputs

# SCAN CHAINS
# Chains 0 to 9 (the partitions and two of the top's own) run on core_clk, chain 10 on mac_clk.
set core_chains {0 1 2 3 4 5 6 7 8 9}
set core_scan_in [get_ports [lmap chain $core_chains { format {scan_in[%d]} $chain }]]
set core_scan_out [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]
set mac_scan_in [get_ports {scan_in[10]}]
set mac_scan_out [get_ports {scan_out[10]}]

# RESETS
# Both resets are asynchronous and enter through reset synchronizers, so each is bounded to one core
# period from its pin, and its hold check is dropped.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n mac_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n mac_rst_n}]

# CLOCK CROSSINGS
# The two clocks are asynchronous. Every path between them ends at a synchronizer or at data that a
# synchronized handshake holds still, so it is bounded to one core period and its hold check is dropped.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mac_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mac_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mac_clk]
set_false_path -hold -from [get_clocks mac_clk] -to [get_clocks core_clk]
