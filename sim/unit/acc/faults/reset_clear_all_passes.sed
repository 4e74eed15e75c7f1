# file: ght_peak_search.sv
# expect: outside the clearing pass
# After reset the search runs all four passes instead of the fourth alone
s/pass       <= clearing ? 2'd3 : 2'd0;/pass       <= 2'd0;/
