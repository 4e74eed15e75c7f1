# file: ght_bank_queue.sv
# The merge compares the word alone, so a vote for another field of the word is added to the newest entry's field
s/ \&\& newest_field == push_field//
