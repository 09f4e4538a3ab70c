# beat 2 takes the set of the entry that is not being sent
s/entry_set\[send_entry\]/entry_set[~send_entry]/
