source flow/common/libraries.tcl
read_def $::env(DEF)

# The extraction that sign-off runs, here only to see that every changed net comes out as one tree.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
