# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The rails and the M5 and M6 straps serve the top's own cells and stop at the partitions, which
# block M1 to M6. M7 runs over everything, and M8 and M9 carry the supply to the pins on M9.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
# M8 and M9 carry no signals, so their straps are as wide as the deck allows (2 um) and at a 12.5 um
# pitch. The strip's north edge is fed from bumps 25 um away, and 1.6 um straps at 25 um dropped 3.7%.
add_pdn_stripe -grid core -layer M8 -width 1.9 -spacing 1.0 -pitch 12.5 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.9 -spacing 1.0 -pitch 12.5 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7, and between M8 and M9, stand closer than the spacing
# rules allow, so their cut pitch is set here.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# Their supply pins are the M6 straps, joined from the M7 straps above.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells pfc_antenna
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# STRIP MACROS
define_pdn_grid -name register_files -voltage_domains CORE -macro \
    -cells {fakeregfile_64x64} -halo [concat $macro_halo $macro_halo]
add_pdn_connect -grid register_files -layers {M4 M5}

# SOFT-BIT BANKS
# Each bank draws about 7 mW through its M4 rails, and the core grid's 5.4 um M5 pitch crosses an
# 8.4 um bank only once, so nearly all of it went through the few vias of that one strap up to M6.
# Three M5 pairs of the bank's own grid cross it instead, kept 1.5 um clear of its pin edge.
dict for {bank offset} {u_decoder.u_softbit_store.u_bank0.u_macro 0.6 u_decoder.u_softbit_store.u_bank1.u_macro -0.132} {
    set grid [lindex [split $bank .] 2]
    define_pdn_grid -name $grid -voltage_domains CORE -macro -instances $bank -halo [concat $macro_halo $macro_halo]
    add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch [dict get {0.6 2.5 -0.132 3.0} $offset] \
        -offset $offset -number_of_straps 3
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
}

pdngen
