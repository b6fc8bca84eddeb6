# NOISE CURES
# Repair on global routes buffered 4,891 nets into and over the partitions for sharper edges against
# switching neighbours (RSZ-9972 in the top's route log, 4,833 buffers at R12). No limit of the
# specification or of sign-off asks for these cures, so they are switched off.
set_signoff_parts -noise_cures 0

# JOINT INPUTS
# The steps time as sign-off does, without the correction for inputs that switch together, so that
# hold repair pads the paths that sign-off finds short and no others.
set_joint_inputs 0

# PORT BUFFERS
# Input buffers stand at their pins. A level's Liberty times each input from its pin without the
# driver, and placed anywhere, a buffer left a long wire on the pin's own net: in the top's context
# the partition's Liberty then read 6.5 ps off flat timing at fft7_i[10] (SS), over the 5 ps bar.
set_opt_config -keep_port_buffers 1

# HOLD REPAIR
# Without -hold_missed_only, hold repair also pads ends that already meet the hold margin, to keep
# slack in hand. In trial T20 of release 1.3 (R17's routed two-lane top, partition pins balanced,
# chains in tree order) that put 1,245 cells on 121 failing ends against 198 with the option, both ending
# at +5.0 ps or more in the flow. Every stage's hold repair takes these options.
set hold_repair_options {-hold_missed_only}
