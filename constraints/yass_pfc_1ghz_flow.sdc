# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name mac_clk -period 2000 [get_ports mac_clk]

source constraints/yass_pfc_1ghz_ports.sdc

# SCAN PORTS
# The scan enable is left free here, so that the layout repairs shift and capture paths together.
# Scan ports carry data in shift mode alone, so they are given the whole period.
set_input_delay {*}$core_arrival -max 0 $core_scan_in
set_input_delay {*}$core_arrival -min 0 $core_scan_in
set_output_delay {*}$core_arrival -max 0 $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out
set_input_delay {*}$mac_arrival -max 0 $mac_scan_in
set_input_delay {*}$mac_arrival -min 0 $mac_scan_in
set_output_delay {*}$mac_arrival -max 0 $mac_scan_out
set_output_delay {*}$mac_arrival -min 0 $mac_scan_out
