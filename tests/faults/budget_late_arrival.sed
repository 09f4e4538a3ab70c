# one broadcast pin of the third stage arrives far later than any budget allows
s/^port u_stage3 cb_even\[5\] input [-0-9.]* /port u_stage3 cb_even[5] input 999.00 /
