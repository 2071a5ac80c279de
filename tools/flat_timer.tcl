# Timer setting for flat timing

# laypnr's timer adds a delay to an arc where other inputs of the gate carry
# the same signal and switch with it, and the sign-off timer (openroad) adds
# none. Time every input alone, so that flat timing reads the delays that
# sign-off reads.
set_joint_inputs 0
