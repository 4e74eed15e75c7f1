# file: ght_refine_solve.sv
# bench: solve
s/if (step == (job_index < 5'd2 ? 7'd110 : 7'd109)) state <= PoseAdd;/if (1'b0) state <= PoseAdd;/
