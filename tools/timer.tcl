# JOINT INPUTS
# laypnr times two inputs of a cell that sit on one net as switching together and takes up to 8.6 ps
# off the Liberty delay (OA33x2 A3 to Y at SS: 20.94 ps less 8.56 ps). Sign-off's timer and the
# Liberty time each input alone, so views and flat timing switch the correction off.
set_joint_inputs 0
