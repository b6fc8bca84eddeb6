# FLOORPLAN
# Frozen at the RTL freeze from the partition's 73.14 x 61.31 um outline (specification, Floorplan).
set die_area {0 0 358.02 179.01}
set die_aspect 2.0                    ;# width over height
set core_margin 2.16
set channel 12.0                      ;# at most, between partitions
# The banks are 33.6 um tall. With a 38 um strip they left 2.4 um of rows and M2 to M4 under them,
# and the strip's east-west wiring overflowed over them by 3,700 tracks at global routing.
set strip_height 42.0                 ;# north strip, from the north row of partitions to the die edge
set keepout {30.0 30.0}               ;# north-east corner
set keepout_layers {M1 M2 M3 M4 M5}
set macro_halo {2.16 2.16}
set min_routing_layer M2
set max_routing_layer M7
set tap_distance 25

# STRIP MACROS
# West edge as a share of the die width, and orientation. The soft-bit banks stand at the centre with
# their pins facing each other across the adder tree, since both lanes read both banks in every step.
# Lane 0's survivor memory is at the west end and lane 1's east of the tree, and each faces its pins
# towards the centre.
set strip_macros {
    u_decoder.two_lanes.u_lane0.u_survivor_memory.u_macro {0.06 MY}
    u_decoder.u_softbit_store.u_bank0.u_macro {0.45 MY}
    u_decoder.u_softbit_store.u_bank1.u_macro {0.55 R0}
    u_decoder.two_lanes.u_lane1.u_survivor_memory.u_macro {0.70 R0}
}

# PINS
set pins_mac {mac_clk mac_rst_n s_axis_* m_axis_* scan_in[10] scan_out[10]}
set pins_core {core_rst_n scan_en scan_in[8] scan_out[8] scan_in[9] scan_out[9]}
set mac_pin_span {0.18 0.36}           ;# shares of the die width, north edge
set core_pin_span {0.38 0.46}
set clock_pin_span {0.49 0.51}
set pin_layers {M4 M5}

# POWER
set supply_pin_layer M9

# PLACEMENT
set place_density 0.70                 ;# at 0.60 the logic spread and lost 200 ps; 0.70 and 0.80 met
set max_fanout 24                     ;# flow only, for the scan enable and reset trees
set spare_radius 20                    ;# um at placement, five short of the reach rule, for cells that move later
set spare_top_up_radius 22             ;# um after the tree's repair, for the moves of routing and the ECO
# The scan output buffers at the north edge stand for the RTL's tie cells on scan_out, so they are spare
# targets at every top: in R42 (1 GHz top) and R58 (two-lane top) those of chains 8 and 9 lay 27.3 and
# 27.1 um from the nearest cluster.
set spare_scan_out_buffers 1

# SCAN
set scan_chains 11
set scan_order_band 6                 ;# ps of arrival summed over the fast and slow corners

# CLOCK TREE
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_wire_layer M5               ;# 19 ohm/um against the platform's 51
set clock_max_skew 30                 ;# ps
set clock_max_slew 60                 ;# ps at the slow corner; sign-off allows 60 at the typical one
set clock_register_file_buffer BUFx8_ASAP7_75t_L
set clock_register_file_gate ICGx8DC_ASAP7_75t_L ;# as fast as BUFx12f into a 25 fF clock pin
set clock_register_file_gate_levels 2   ;# tree buffers above the nearest leaf
set clock_routing_layers M4-M7
set partition_clock_buffer BUFx4_ASAP7_75t_L ;# in front of each partition's clock pin, balanced at FF
set partition_clock_max_buffers 6
set partition_clock_step 13           ;# ps at FF that one of them adds, from the tree stage's balance

# TIMING REPAIR
set setup_margin 15                   ;# ps
set hold_margin 5                     ;# ps

# ROUTING
set routing_adjustment 0.25
set detail_route_iterations 64

# FILL
# The fill of each threshold flavour in use, so that a gap next to an SLVT cell gets SLVT fill.
set fill_cells {}
foreach flavour {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
