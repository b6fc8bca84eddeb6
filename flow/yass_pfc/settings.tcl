# FLOORPLAN
set die_aspect 2.0                    ;# width over height
set core_margin 2.16
set channel 12.0                      ;# at most, between partitions
set strip_height 38.0                 ;# north strip, from the north row of partitions to the die edge
set keepout {30.0 30.0}               ;# north-east corner
set keepout_layers {M1 M2 M3 M4 M5}
set macro_halo {2.16 2.16}
set min_routing_layer M2
set max_routing_layer M7
set tap_distance 25

# PINS
set pins_north {core_clk mac_clk core_rst_n mac_rst_n s_axis_* m_axis_* scan_*}
set pin_layers {M4 M5}

# POWER
set supply_pin_layer M9

# PLACEMENT
set place_density 0.70                 ;# at 0.60 the logic spread and lost 200 ps; 0.70 and 0.80 met
set max_fanout 24                     ;# flow only, for the scan enable and reset trees

# SCAN
set scan_chains 11
