# file: ght_refine_solve.sv
# bench: solve
s/assign busy = state != Idle;/assign busy = state != Idle \&\& state != PoseClamp;/
