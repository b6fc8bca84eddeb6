source flow/yass_pfc/settings.tcl

