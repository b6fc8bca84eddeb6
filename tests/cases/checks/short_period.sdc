# Hand-written: the functional constraints with core_clk at 900 ps in place of 1,176 ps, which the
# top's slowest paths can't meet. flat_timing.tcl must fail it at the slow corner.
source constraints/yass_pfc.sdc
create_clock -name core_clk -period 900 [get_ports core_clk]
