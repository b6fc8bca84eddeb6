# FLOORPLAN
set core_aspect 1.2                   ;# width over height
set core_utilization 54               ;# percent, cells and macros
set core_margin 1.08                  ;# four rows
set macro_halo {2.16 1.08}            ;# x and y, microns
set min_routing_layer M2
set max_routing_layer M6
set tap_distance 25

# PINS
set pins_south {core_clk core_rst_n fft_*}
set pins_north {prod_* noise_* cfg_enable scan_en scan_in* scan_out*}
set pin_layers {M4 M5}                ;# horizontal, vertical

# POWER
set supply_pin_layer M6

# PLACEMENT
set place_density 0.65
set max_fanout 24                      ;# flow only, for the scan enable and reset trees

# SCAN
set scan_chains 2
