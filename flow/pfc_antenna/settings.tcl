# FLOORPLAN
# The outline is fixed at the RTL freeze, so a netlist change no longer moves it. The floorplan check
# holds the frozen netlist's starting utilization at this core to 54% within one point.
set die_area {0 0 73.14 61.31}
set core_area {1.08 1.08 72.036 60.21}  ;# 1314 sites by 219 rows, four rows in from the die edge
set core_aspect 1.2                   ;# width over height
set core_utilization 54               ;# percent, cells and macros of the synthesized netlist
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
set spare_radius 20                    ;# um at placement, five short of the reach rule, for cells that move later
set spare_top_up_radius 22             ;# um after the tree's repair, for the moves of routing and the ECO

# SCAN
set scan_chains 2
set scan_order_band 6                 ;# ps of arrival summed over the fast and slow corners

# CLOCK TREE
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_gate ICGx8DC_ASAP7_75t_L   ;# as fast as BUFx12f into a bank's 25 fF clock pin
set macro_clock_gate_levels 2           ;# tree buffers above the nearest leaf
set macro_launch_buffer BUFx4_ASAP7_75t_L
set macro_launch_buffers 2              ;# in front of the registers that write the banks
set clock_wire_layer M5               ;# 19 ohm/um against the platform's 51
set clock_max_skew 20                 ;# ps
set clock_routing_layers M4-M6

# TIMING REPAIR
set setup_margin 15                   ;# ps
set hold_margin 5                     ;# ps, kept for flat timing at the top, which reads a few ps worse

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
