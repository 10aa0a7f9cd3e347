# expect: ^abstract FAIL: line [0-9]+ differs in pin reg_addr\[0\]
# reg_addr[0] moved one track along the north edge
/^  PIN reg_addr\[0\]$/,/^  END reg_addr\[0\]$/s/RECT  140\.304 142\.746 140\.328 142\.83 ;/RECT  140.352 142.746 140.376 142.83 ;/
