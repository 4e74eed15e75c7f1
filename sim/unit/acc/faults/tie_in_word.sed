# file: ght_peak_search.sv
s/return right.count > left.count ? right : left;/return right.count >= left.count ? right : left;/
