# CONSTRAINTS
# A name in the constraints that matches nothing is an error here, not a warning.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::teeStringEnd]
if {[regexp {WARNING STA-[0-9]+\] [^\n]* not found} $sdc_messages unmatched]} {
    error "the constraints name what the design lacks: $unmatched"
}
source $::env(PLATFORM_DIR)/setRC.tcl

# CELLS
# LVT is the main threshold. SLVT stays barred until timing repair, which alone may use it.
set_dont_use {*_ASAP7_75t_R *_ASAP7_75t_SL *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DHL* DLL* SDF* ICG*}
