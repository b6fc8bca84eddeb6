# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]

# MODE
# Functional mode holds the scan enable low, so the scan inputs of the flops carry no path.
set_case_analysis 0 [get_ports scan_en]

source constraints/pfc_antenna_1ghz_ports.sdc

# SCAN PORTS
set_input_delay {*}$core_arrival -max 600 [get_ports scan_in*]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_in*]
set_output_delay {*}$core_arrival -max 600 [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0 [get_ports scan_out*]
