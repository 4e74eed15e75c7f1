# file: ght_refine.sv
# bench: unit
s/ \&\& at_least(report_scale, SCALE_LOW) \&\& !at_least(report_scale, SCALE_HIGH + 16'd1);/;/
