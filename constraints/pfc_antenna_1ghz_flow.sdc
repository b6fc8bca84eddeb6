# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]

source constraints/pfc_antenna_1ghz_ports.sdc

# SCAN PORTS
# The scan enable is left free here, so that the layout repairs shift and capture paths together.
# Scan ports carry data in shift mode alone, so they are given the whole period.
set_input_delay {*}$core_arrival -max 0 [get_ports scan_in*]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_in*]
set_output_delay {*}$core_arrival -max 0 [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0 [get_ports scan_out*]
