source flow/pfc_antenna/settings.tcl

# CLOCK TREE
# One buffer in front of the registers that write the banks, not two: at 1.0 ns the port skew bar is
# 50 ps, and two put held_data1 55.6 ps after the mean arrival at SS (run R40).
set macro_launch_buffers 1
