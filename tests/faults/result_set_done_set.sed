# the set taken from done_set, which still holds the vector before
s/entry_set\[fill_entry\] <= current_set;/entry_set[fill_entry] <= done_set;/
