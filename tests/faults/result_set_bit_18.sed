# the set in bit 18, with bit 17 at 0
s/238'd0, entry_set\[send_entry\], entry_kv\[send_entry\]/237'd0, entry_set[send_entry], 1'b0, entry_kv[send_entry]/
