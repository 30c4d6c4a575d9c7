# Records of eight words, for the controls' bounded checks. Four would put a
# record's first read on the address of the previous record's first write.
s/word_before_last <= word_index_next == 11'd2046;/word_before_last <= word_index_next == 11'd6;/
