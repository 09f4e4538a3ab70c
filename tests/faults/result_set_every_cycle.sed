# the set register written on every cycle, so it follows current_set after the sixteenth subvector
/entry_set\[fill_entry\] <= current_set;/d
/^    if (valid_seen) begin$/i\
    entry_set[fill_entry] <= current_set;
