# MARGINS
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# LOADS AND DRIVERS
# A timing view is written without the drivers, because the top drives each pin with its own cells.
set_load 10 [all_outputs]
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# FFT INPUTS
# The abutting FFT's 470 ps at the top's pins, the top's buffered crossing of a south-row partition
# and a channel to a north-row partition's pins, and the top's reference register, which is clocked
# after the partition's registers at SS.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set fft_inputs [get_ports fft_*]
set_input_delay {*}$core_arrival -max 670 $fft_inputs
set_input_delay {*}$core_arrival -min 0 $fft_inputs

# RESET AND CONFIGURATION
set control_inputs [get_ports {core_rst_n cfg_enable}]
set_input_delay {*}$core_arrival -max 400 $control_inputs
set_input_delay {*}$core_arrival -min 0 $control_inputs

# SCAN ENABLE
# The scan enable is static in both modes, so its tree is given the whole period.
set_input_delay {*}$core_arrival -max 0 [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]

# PRODUCT AND NOISE OUTPUTS
set outputs [get_ports {prod_* noise_*}]
set_output_delay {*}$core_arrival -max 300 $outputs
set_output_delay {*}$core_arrival -min 0 $outputs
