source flow/common/corners.tcl

# PARTITION TIMING VIEWS
# Each corner takes the partition's own view of that corner, which lies beside the slow one.
foreach corner {slow fast} {
    read_liberty -corner $corner [regsub {_slow\.lib$} $::env(BLOCK_LIBS) _$corner.lib]
}
