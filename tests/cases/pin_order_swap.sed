# Grant lane 3's valid and ready change places in the south edge's order
s/,gnt_valid\[3\]$/,swapped/
s/,gnt_ready\[3\]$/,gnt_valid[3]/
s/,swapped$/,gnt_ready[3]/
