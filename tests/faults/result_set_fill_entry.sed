# beat 2 takes the set of the entry being filled
s/entry_set\[send_entry\]/entry_set[fill_entry]/
