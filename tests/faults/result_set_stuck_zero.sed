# bit 17 of beat 2 tied to 0
s/238'd0, entry_set\[send_entry\],/238'd0, 1'b0,/
