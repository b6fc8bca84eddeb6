# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 follow the rails; M5 and M6 straps on a 5.4 um pitch, which is also the supply pin layer
# that the top joins.
# The M5 pairs stand 2.4 um or more from the banks' pin edges (x = 17.80 and 55.316 um). At an offset
# of 0.3 um a strap lay over bank1's pin edge, and its via to the bank's VSS rail stood 39 nm from the
# end of the wire on rd_out[16] (M4.S.2 wants 40 nm), seen by the one-lane top's DRC.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.000
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ESTIMATE BANKS
# Their supply pins are horizontal M4 bars, reached from the M5 straps above them.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x64 \
    -halo [concat $macro_halo $macro_halo]
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
