# the set register never written
/entry_set\[fill_entry\] <= current_set;/d
