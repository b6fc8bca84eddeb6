# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]

# MODE
# Shift mode holds the scan enable high, so every flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]

source constraints/pfc_antenna_1ghz_ports.sdc

# SCAN PORTS
set_input_delay {*}$core_arrival -max 4000 [get_ports scan_in*]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_in*]
set_output_delay {*}$core_arrival -max 4000 [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0 [get_ports scan_out*]
