# SYNTHESIS, LAYOUT, SIMULATION AND EQUIVALENCE
SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIMULATOR_TOOL := poppy
EQUIVALENCE_TOOL := eqcheck

# synthesis: $(SYNTH) top T platform DIR sdc FILE out FILE files LIST [defines LIST] [resets LIST] [stages DIR] [blackbox LIST] [macro_lib LIST]
SYNTH = $(SYNTH_TOOL) tools/synth.tcl threads $(THREADS)

# layout: $(LAYOUT) SCRIPT, with the stage's settings in the environment
LAYOUT = $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS)

# layout settings sourced by every stage from placement on, with the reason for each
LAYOUT_SETTINGS = tools/layout.tcl

# timer settings that make the layout tool time as sign-off does, sourced where a script reads TIMER_SETTINGS
TIMER_SETTINGS = tools/timer.tcl

# simulation: $(SIMULATE) -f FILE_LIST --top BENCH
SIMULATE = $(SIMULATOR_TOOL) sim

# equivalence of a level's netlist with its RTL: $(EQUIVALENCE) LEVEL NETLIST "CLOCKS" [BLACKBOX LIBERTY]
EQUIVALENCE = sh tools/eqcheck/run.sh

# the changed RTL against the frozen RTL at one level: $(EQUIVALENCE_RTL) LEVEL
EQUIVALENCE_RTL = sh tools/eqcheck/rtl_change.sh

# the two-lane RTL against release 1.1's (commit a675138): $(EQUIVALENCE_RELEASE)
EQUIVALENCE_RELEASE = sh tools/eqcheck/rtl_release.sh

# the RTL against release 1.4's (commit bec8003), the survivor memories' read enables apart: $(EQUIVALENCE_READ_END)
EQUIVALENCE_READ_END = sh tools/eqcheck/rtl_read_end.sh

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) --version; $(SIMULATOR_TOOL) --version; $(EQUIVALENCE_TOOL) --version
