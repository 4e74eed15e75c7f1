# file: ght_refine.sv
# bench: unit
/^            S_REPORT_START:$/{n;s/s_state <= S_REPORT_ROTATION;/begin s_state <= S_REPORT_ROTATION; done <= 1'b1; end/}
