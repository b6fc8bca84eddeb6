source flow/yass_pfc/settings.tcl

# SPARE CELLS
# The scan output buffers at the north edge are spare targets too: in R42 those of chains 8 and 9,
# which stand for the RTL's tie cells there, were 27.3 um from the nearest cluster.
set spare_scan_out_buffers 1
