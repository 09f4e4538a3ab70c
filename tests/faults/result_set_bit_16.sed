# the set in bit 16 and the half in bit 17
s/entry_set\[send_entry\], entry_kv\[send_entry\]/entry_kv[send_entry], entry_set[send_entry]/
