# Template read for every word of a record, as if it were 2,048 words long
s/^\( *\)wire reads_template = in_record & ~word_index\[10\] & ~word_index\[9\];/\1wire reads_template = in_record;/
