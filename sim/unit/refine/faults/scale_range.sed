# file: ght_refine.sv
# bench: unit
s/!at_least(report_scale, SCALE_HIGH + 16'd1)/!at_least(report_scale, 16'd18001)/
