# file: ght_peak_search.sv
# A tie within a word goes to the higher cell index
s/return right.count > left.count ? right : left;/return right.count >= left.count ? right : left;/
