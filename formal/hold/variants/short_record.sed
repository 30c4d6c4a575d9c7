# Records of 16 words, so that their last five words carry template samples
s/^\( *\)wire continuing = in_record & ~word_last;/\1wire continuing = in_record \& ~\&word_index[3:0];/
