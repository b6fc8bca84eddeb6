# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name mac_clk -period 2000 [get_ports mac_clk]

# MODE
# Functional mode holds the scan enable low, so the scan inputs of the flops carry no path.
set_case_analysis 0 [get_ports scan_en]

source constraints/yass_pfc_1ghz_ports.sdc

# SCAN PORTS
# The flops' scan inputs keep their setup check with the enable low, so the scan inputs get a
# functional budget too. It is half the partition's, because the top's wire to a partition's
# scan pin crosses the die. The scan outputs carry no data in this mode, and their budget is the
# 850 MHz grade's share of the core period (600 ps of 1,176 ps), on the MAC chain's output too.
set_input_delay {*}$core_arrival -max 300 $core_scan_in
set_input_delay {*}$core_arrival -min 0 $core_scan_in
set_output_delay {*}$core_arrival -max 510 $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out
set_input_delay {*}$mac_arrival -max 300 $mac_scan_in
set_input_delay {*}$mac_arrival -min 0 $mac_scan_in
set_output_delay {*}$mac_arrival -max 510 $mac_scan_out
set_output_delay {*}$mac_arrival -min 0 $mac_scan_out
