# the set write replaced by itself, so the copy equals the patched packer
s/entry_set\[fill_entry\] <= current_set;/&/
