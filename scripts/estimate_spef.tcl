source flow/common/libraries.tcl
read_db $::env(DB)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
