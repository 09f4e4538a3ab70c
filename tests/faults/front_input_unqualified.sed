# the input store's checks without the wait for the first reset
s/if (reset_seen \&\& reset_n \&\& store) begin/if (reset_n \&\& store) begin/
