source flow/yass_pfc/settings.tcl

# FLOORPLAN
# The strip gives the one-lane netlist the share of free area that the two-lane netlist has in its
# 42 um strip. There, 40.08 um of rows over the 353.70 um core (14,177 um2), less the keep-out
# (775 um2) and the four macros with their halos (1,672 um2), leave 11,731 um2 for 3,240.8 um2 of
# synthesized cells (27.6%). The one-lane netlist has 2,937.6 um2 of cells beside the same four macros,
# so it needs 13,081 um2 of core, which a 2 : 1 die reaches at a height of 176.44 um.
# That rounds up to 654 rows, a 39.8 um strip and a 353.16 x 176.58 um die, still wider than the
# partition array needs (332.77 um).
set die_area {0 0 353.16 176.58}
set strip_height 39.8

# STRIP MACROS
# The banks keep the two-lane places and orientations, with their pins facing each other across the
# adder tree. The one lane stands east of them, between its two survivor memories, whose pins face
# each other across the lane's compare logic.
set strip_macros {
    u_decoder.u_softbit_store.u_bank0.u_macro {0.45 MY}
    u_decoder.u_softbit_store.u_bank1.u_macro {0.55 R0}
    u_decoder.one_lane.u_lane.u_survivor_memory0.u_macro {0.64 MY}
    u_decoder.one_lane.u_lane.u_survivor_memory1.u_macro {0.84 R0}
}

# TIMING REPAIR
# At 15 ps the repair left 78 ps at SS on the lane's adder path from the soft-bit store's lane select,
# whose register sits 70 ps later on the tree than the lane's (run R20b, release 1.3 record). At 60 ps
# the layout of the mended RTL kept 93.5 ps on the path metric update, whose registers' clock gate
# branch came out 82 ps ahead of the lane gate's branch that launches it (R46).
set setup_margin 110                  ;# ps
